// Two fitters between a router and a merger modelled as registers

module hyacinth_cf_pair (
  input  wire clk,
  input  wire axi_clk,
  input  wire top_rst_n,
  input  wire stimulus,
  input  wire axi_stimulus,
  output reg  observed,
  output reg  axi_observed
);

  // Router side: every core-clock input of a block comes from a register
  localparam CORE_INPUTS = 1 + 32 + 1 + 7 + 2 + 1;
  localparam AXI_INPUTS = 1 + 16 + 1 + 32 + 4 + 1 + 1 + 16 + 1 + 1 + 1;
  localparam CORE_OUTPUTS = 1 + 1 + 96 + 7;
  localparam AXI_OUTPUTS = 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1;

  reg [2*CORE_INPUTS-1:0] router;
  reg [2*AXI_INPUTS-1:0] master;
  reg [2*CORE_OUTPUTS-1:0] merger;
  reg [2*AXI_OUTPUTS-1:0] monitor;
  wire [2*CORE_OUTPUTS-1:0] core_out;
  wire [2*AXI_OUTPUTS-1:0] axi_out;

  always @(posedge clk or negedge top_rst_n)
    if (!top_rst_n)
      router <= 0;
    else
      router <= {router[2*CORE_INPUTS-2:0], stimulus};

  always @(posedge axi_clk or negedge top_rst_n)
    if (!top_rst_n)
      master <= 0;
    else
      master <= {master[2*AXI_INPUTS-2:0], axi_stimulus};

  // Merger side: every output of a block goes into a register
  always @(posedge clk or negedge top_rst_n)
    if (!top_rst_n) begin
      merger <= 0;
      observed <= 0;
    end else begin
      merger <= core_out;
      observed <= ^merger;
    end

  always @(posedge axi_clk or negedge top_rst_n)
    if (!top_rst_n) begin
      monitor <= 0;
      axi_observed <= 0;
    end else begin
      monitor <= axi_out;
      axi_observed <= ^monitor;
    end

  genvar block;
  generate
    for (block = 0; block < 2; block = block + 1) begin : g_block
      wire [CORE_INPUTS-1:0] core_in = router[block*CORE_INPUTS +: CORE_INPUTS];
      wire [AXI_INPUTS-1:0] axi_in = master[block*AXI_INPUTS +: AXI_INPUTS];

      hyacinth_cf u_fitter (
        .clk(clk),
        .axi_clk(axi_clk),
        .rst_n(core_in[0]),
        .axi_rst_n(axi_in[0]),
        .hit_valid(core_in[1]),
        .hit_ready(core_out[block*CORE_OUTPUTS]),
        .hit_data(core_in[33:2]),
        .res_valid(core_out[block*CORE_OUTPUTS+1]),
        .res_ready(core_in[34]),
        .res_data(core_out[block*CORE_OUTPUTS+97:block*CORE_OUTPUTS+2]),
        .s_axi_awvalid(axi_in[1]),
        .s_axi_awready(axi_out[block*AXI_OUTPUTS]),
        .s_axi_awaddr(axi_in[17:2]),
        .s_axi_wvalid(axi_in[18]),
        .s_axi_wready(axi_out[block*AXI_OUTPUTS+1]),
        .s_axi_wdata(axi_in[50:19]),
        .s_axi_wstrb(axi_in[54:51]),
        .s_axi_bvalid(axi_out[block*AXI_OUTPUTS+2]),
        .s_axi_bready(axi_in[55]),
        .s_axi_bresp(axi_out[block*AXI_OUTPUTS+4:block*AXI_OUTPUTS+3]),
        .s_axi_arvalid(axi_in[56]),
        .s_axi_arready(axi_out[block*AXI_OUTPUTS+5]),
        .s_axi_araddr(axi_in[72:57]),
        .s_axi_rvalid(axi_out[block*AXI_OUTPUTS+6]),
        .s_axi_rready(axi_in[73]),
        .s_axi_rdata(axi_out[block*AXI_OUTPUTS+38:block*AXI_OUTPUTS+7]),
        .s_axi_rresp(axi_out[block*AXI_OUTPUTS+40:block*AXI_OUTPUTS+39]),
        .scan_en(core_in[35]),
        .test_mode(core_in[36]),
        .scan_in({axi_in[74], core_in[43:37]}),
        .scan_out({axi_out[block*AXI_OUTPUTS+41], core_out[block*CORE_OUTPUTS+104:block*CORE_OUTPUTS+98]})
      );
    end
  endgenerate

endmodule
