// AXI domain reset sequencing: request at stage 2, domain reset at stage 3

module axi_reset_control (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_reset_request_n,
  output logic axi_domain_rst_n
);

  logic       sync_stage;
  logic [1:0] delay_stage;

  // Assertion is sampled as well, so the domain reset only moves on clock edges
  always_ff @(posedge axi_clk) begin
    sync_stage  <= axi_rst_n;
    delay_stage <= {delay_stage[0], sync_stage};
  end

  // Scan bypass
  assign axi_reset_request_n = test_mode ? axi_rst_n : delay_stage[0];
  assign axi_domain_rst_n    = test_mode ? axi_rst_n : delay_stage[1];

endmodule
