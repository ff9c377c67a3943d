// 256-word single-port table SRAM with registered inputs and an output register beside the macro
module table_sram #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             core_reset_request_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             memory_enable,
  input  logic             write_enable,
  input  logic             read_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] bit_mask,
  output logic [WIDTH-1:0] read_data
);

  logic             memory_enable_q;
  logic             write_enable_q;
  logic             read_enable_q;
  logic [7:0]       address_q;
  logic [WIDTH-1:0] write_data_q;
  logic [WIDTH-1:0] bit_mask_q;
  logic             macro_enable;
  logic [WIDTH-1:0] macro_data;
  logic [WIDTH-1:0] read_data_q;
  logic             read_pending_q;
  logic             request_clock;
  logic             write_clock;
  logic             output_clock;

  // Input clock gates
  // The enables also clock while core_reset_request_n is low, so that the synchronous clear below still happens on
  // the first edge of the request. Write data and mask are only used by a write, so they clock on writes alone.
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (memory_enable || memory_enable_q || !core_reset_request_n),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  // Enables clear synchronously, so the macro never sees them change between clock edges.
  always_ff @(posedge request_clock) begin
    if (!core_reset_request_n) begin
      memory_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      memory_enable_q <= memory_enable;
      write_enable_q <= write_enable;
      read_enable_q <= read_enable;
    end
  end

  always_ff @(posedge request_clock) begin
    address_q <= address;
  end

  always_ff @(posedge write_clock) begin
    write_data_q <= write_data;
    bit_mask_q <= bit_mask;
  end

  // Scan shift leaves random enables behind, so the macro stays disabled in test mode.
  assign macro_enable = memory_enable_q && !test_mode;

  if (WIDTH == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        (bit_mask_q),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (48'd0),
      .A_BIST_BM   (48'd0)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        (bit_mask_q),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0)
    );
  end

  // Output register
  // The macro clock-to-output is 5.3 ns at the slow corner, so A_DOUT goes straight into these flops. A_DOUT only
  // changes on a read, so the register clocks once, on the edge after the macro's read edge.
  always_ff @(posedge clk) begin
    read_pending_q <= macro_enable && read_enable_q;
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data_q <= macro_data;
  end

  assign read_data = read_data_q;

endmodule
