// Core reset sequencing: request at stage 2, domain reset at stage 5

module core_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset_request_n,
  output logic core_rst_n
);

  logic       sync_stage;
  logic [3:0] delay_stage;

  // Assertion is sampled as well, so the domain reset only moves on clock edges
  always_ff @(posedge clk) begin
    sync_stage  <= rst_n;
    delay_stage <= {delay_stage[2:0], sync_stage};
  end

  // Scan bypass
  assign core_reset_request_n = test_mode ? rst_n : delay_stage[0];
  assign core_rst_n           = test_mode ? rst_n : delay_stage[3];

endmodule
