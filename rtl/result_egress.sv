// Result link output slice
module result_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid_in,
  input  logic [95:0] result_data_in,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data,

  output logic        result_accepted
);

  logic        res_valid_q;
  logic [95:0] res_data_q;

  // Acceptance pulse
  // Combinational from res_ready, in the cycle of the handshake. Readers far from the east edge flop it first.
  assign result_accepted = res_valid_q && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (result_valid_in) begin
      res_valid_q <= 1'b1;
    end else if (result_accepted) begin
      res_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_q <= '0;
    end else if (result_valid_in) begin
      res_data_q <= result_data_in;
    end
  end

  // The sequencer hands over a result only while the slice is empty.
  always @(posedge clk) begin
    assert (!(result_valid_in && res_valid_q));
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

endmodule
