// Result link output slice
module result_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid_in,
  input  logic [95:0] result_data_in,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data,

  output logic        result_accepted
);

  logic        res_valid_q;
  logic [95:0] res_data_q;
  logic        handshake;
  logic        result_accepted_q;
  logic        data_clock;

  // Handshake
  // res_ready arrives late from outside, so it only clears the valid flop here and sets the acceptance flop. The
  // pulse to the rest of the block comes one cycle after the handshake, while res_data still holds the result.
  assign handshake = res_valid_q && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (result_valid_in) begin
      res_valid_q <= 1'b1;
    end else if (handshake) begin
      res_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_accepted_q <= 1'b0;
    end else begin
      result_accepted_q <= handshake;
    end
  end

  // Data
  // The gate opens on result_valid_in alone. res_ready comes too late in the cycle for a gate enable.
  // It also opens while rst_n is low, since a simulation that starts with the reset already low sees no falling
  // edge and would clear a flop behind a closed gate only on a clock edge.
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (result_valid_in || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      res_data_q <= '0;
    end else begin
      res_data_q <= result_data_in;
    end
  end

  // The sequencer hands over a result only while the slice is empty.
  always @(posedge clk) begin
    assert (!(result_valid_in && res_valid_q));
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign result_accepted = result_accepted_q;

endmodule
