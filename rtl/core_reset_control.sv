// Core reset sequencing: request at stage 2, domain reset at stage 5 in one copy per group of units

module core_reset_control #(
  parameter int COPIES = 9
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic              core_reset_request_n,
  output logic [COPIES-1:0] core_rst_n
);

  logic              sync_stage;
  logic [2:0]        delay_stage;
  logic [COPIES-1:0] domain_stage;

  // Assertion is sampled as well, so the domain reset only moves on clock edges
  always_ff @(posedge clk) begin
    sync_stage  <= rst_n;
    delay_stage <= {delay_stage[1:0], sync_stage};
  end

  // The last stage is copied so that every group of units gets a reset net of its own, which placement can put
  // beside it. The copies are equal on purpose, and keep on the process stops synthesis from merging them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      domain_stage[copy] <= delay_stage[2];
    end
  end

  // Scan bypass
  assign core_reset_request_n = test_mode ? rst_n : delay_stage[0];
  assign core_rst_n           = test_mode ? {COPIES{rst_n}} : domain_stage;

endmodule
