// Two-stage signed 24 x 18 multiply-add of the solver with a rounding shift

module solver_multiplier #(
  parameter bit SATURATED_OUTPUT = 1'b1
) (
  input  logic               clk,
  input  logic signed [23:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic               negate,
  input  logic [4:0]         shift,
  input  logic signed [43:0] addend,
  output logic signed [43:0] product,
  output logic signed [23:0] difference
);

  // A product issued in cycle c gives `product` = rna(addend + p, shift) in cycle c+2, where p is a * b, or -a * b
  // with `negate`. The addend is read in cycle c+1, already shifted left by `shift` so that the sum rounds as one
  // value, and must be zero for a plain product. `difference` holds the same result for a
  // shift of 14, saturated to 24 bits, from cycle c+2 on a register. Stage 1 ends in a sum and a carry row, stage
  // 2 in the one carry-propagate add, and the final shift follows the last register.

  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 1;
  localparam int NODES = 3 * ROWS - 4;

  // Kogge-Stone adder
  function automatic logic [43:0] prefix_add(input logic [43:0] x, input logic [43:0] y);
    logic [43:0] generate_bits;
    logic [43:0] propagate_bits;
    logic [43:0] half_sum;
    half_sum = x ^ y;
    generate_bits = x & y;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 44; distance *= 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << distance));
      propagate_bits = propagate_bits & ((propagate_bits << distance) | ((44'd1 << distance) - 44'd1));
    end
    return half_sum ^ (generate_bits << 1);
  endfunction

  logic [43:0]        node [NODES];
  logic [18:0]        b_window;
  logic [43:0]        negation_row;
  logic               negative;
  logic [20:0]        round_row;

  logic [43:0]        sum_q;
  logic [43:0]        carry_q;
  logic [20:0]        round_q;
  logic [4:0]         shift_q;

  logic [43:0]        third_row;
  logic [43:0]        merged_sum;
  logic [43:0]        merged_carry;
  logic signed [43:0] total;
  logic signed [43:0] total_q;
  logic [4:0]         total_shift_q;

  // Booth rows
  // Negation flips every digit, which is exact for a two's-complement multiplier, so a subtraction costs the
  // multiply nothing.
  assign b_window = {operand_b, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic        one;
    logic        two;
    logic        minus;
    logic [43:0] selected;

    assign one = b_window[2*k+1] ^ b_window[2*k];
    assign two = (b_window[2*k+2] && !b_window[2*k+1] && !b_window[2*k])
              || (!b_window[2*k+2] && b_window[2*k+1] && b_window[2*k]);
    assign minus = b_window[2*k+2] ^ negate;
    assign selected = ({44{one}} & 44'(operand_a)) | ({44{two}} & (44'(operand_a) << 1));
    assign node[k] = (selected ^ {44{minus}}) << (2 * k);
    assign negation_row[2*k] = minus;
    assign negation_row[2*k+1] = 1'b0;
  end

  assign negation_row[43:2*DIGITS] = '0;
  assign node[DIGITS] = negation_row;

  // Wallace tree
  for (genvar j = 0; j < ROWS - 2; j++) begin : g_compressor
    logic [43:0] x;
    logic [43:0] y;
    logic [43:0] z;

    assign x = node[3*j];
    assign y = node[3*j+1];
    assign z = node[3*j+2];
    assign node[ROWS+2*j] = x ^ y ^ z;
    assign node[ROWS+2*j+1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  // Rounding constant
  // rna(v, s) = floor((v + 2^(s-1) - [v < 0]) / 2^s) for s > 0. The sign of v is that of the product, because
  // the addend is a multiple of 2^s, and the constant fills only bits the aligned addend leaves at zero.
  assign negative = operand_a != '0 && operand_b != '0 && (operand_a[23] ^ operand_b[17] ^ negate);

  always_comb begin
    for (int i = 0; i < 21; i++) begin
      round_row[i] = negative ? (5'(i + 1) < shift) : (5'(i + 1) == shift);
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= node[NODES-2];
    carry_q <= node[NODES-1];
    round_q <= round_row;
    shift_q <= shift;
  end

  // Add
  assign third_row = addend | 44'(round_q);
  assign merged_sum = sum_q ^ carry_q ^ third_row;
  assign merged_carry = ((sum_q & carry_q) | (sum_q & third_row) | (carry_q & third_row)) << 1;
  assign total = $signed(prefix_add(merged_sum, merged_carry));

  always_ff @(posedge clk) begin
    total_q <= total;
    total_shift_q <= shift_q;
  end

  assign product = total_q >>> total_shift_q;

  if (SATURATED_OUTPUT) begin : g_difference
    always_ff @(posedge clk) begin
      if (!total[43] && total[42:37] != '0) begin
        difference <= 24'sh7FFFFF;
      end else if (total[43] && total[42:37] != '1) begin
        difference <= 24'sh800000;
      end else begin
        difference <= total[37:14];
      end
    end
  end else begin : g_no_difference
    assign difference = '0;
  end

endmodule
