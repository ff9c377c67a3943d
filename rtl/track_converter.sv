// Moves a track between z = 0 and the reference plane z0. Direction 0 takes the seeds to the reference plane
// and direction 1 takes the fitted track back to z = 0. Going back is the same transform at -z0, so we negate z0
// once and share one datapath. A single two-stage multiplier forms z0^2, c*z0, b*z0 and c*z0^2 in turn, and
// convert_done is asserted six cycles after convert_start.

module track_converter (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               convert_start,
  input  logic               direction,
  input  logic signed [23:0] in_a,
  input  logic signed [23:0] in_b,
  input  logic signed [19:0] in_c,
  input  logic signed [19:0] z_reference,

  output logic               convert_done,
  output logic signed [23:0] out_a,
  output logic signed [23:0] out_b,
  output logic signed [19:0] out_c
);

  // Round to nearest, ties away from zero
  function automatic logic signed [44:0] round_shift(input logic signed [44:0] value, input logic [4:0] shift);
    logic [45:0] extended;
    logic [45:0] below;
    logic        round_bit;
    extended = {value, 1'b0};
    below = extended & ((46'd1 << shift) - 46'd1);
    round_bit = extended[{1'b0, shift}] && (!value[44] || below != '0);
    return (value >>> shift) + 45'($signed({1'b0, round_bit}));
  endfunction

  function automatic logic signed [44:0] clamp(input logic signed [44:0] value, input int bits);
    logic signed [44:0] high;
    high = (45'sd1 <<< (bits - 1)) - 45'sd1;
    if (value > high) begin
      return high;
    end else if (value < -high - 45'sd1) begin
      return -high - 45'sd1;
    end
    return value;
  endfunction

  logic [4:0]         step_q;

  logic signed [23:0] offset_q;
  logic signed [23:0] slope_q;
  logic signed [20:0] plane_q;
  logic [22:0]        plane_square_q;
  logic signed [27:0] partial_q;

  logic signed [23:0] operand_a;
  logic signed [20:0] operand_b;
  logic signed [34:0] high_q;
  logic signed [35:0] low_q;
  logic signed [44:0] product_q;

  // Step pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      convert_done <= 1'b0;
    end else begin
      step_q <= {step_q[3:0], convert_start};
      convert_done <= step_q[4];
    end
  end

  // Inputs
  always_ff @(posedge clk) begin
    if (convert_start) begin
      offset_q <= in_a;
      slope_q <= in_b;
      out_c <= in_c;
      plane_q <= direction ? -21'(z_reference) : 21'(z_reference);
    end
  end

  // Multiplier operands
  always_comb begin
    if (convert_start) begin
      operand_a = 24'(z_reference);
      operand_b = 21'(z_reference);
    end else if (step_q[0]) begin
      operand_a = 24'(out_c);
      operand_b = plane_q;
    end else if (step_q[1]) begin
      operand_a = slope_q;
      operand_b = plane_q;
    end else begin
      operand_a = $signed({1'b0, plane_square_q});
      operand_b = 21'(out_c);
    end
  end

  // Two-stage multiplier
  always_ff @(posedge clk) begin
    high_q <= operand_a * $signed(operand_b[20:11]);
    low_q <= operand_a * $signed({1'b0, operand_b[10:0]});
    product_q <= 45'({high_q, 11'd0}) + 45'(low_q);
  end

  // Rounded terms
  always_ff @(posedge clk) begin
    if (step_q[1]) begin
      plane_square_q <= 23'(round_shift(product_q, 5'd16));
    end
    if (step_q[2]) begin
      out_b <= 24'(clamp(45'(slope_q) + round_shift(product_q, 5'd18), 24));
    end
    if (step_q[3]) begin
      partial_q <= 28'(45'(offset_q) + round_shift(product_q, 5'd17));
    end
    if (step_q[4]) begin
      out_a <= 24'(clamp(45'(partial_q) + round_shift(product_q, 5'd20), 24));
    end
  end

endmodule
