// Two-stage signed 24 x 18 multiplier of the solver, with rounding shift and a fused subtract for back substitution

module solver_multiplier (
  input  logic               clk,
  input  logic signed [23:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic [4:0]         shift,
  input  logic               fused,
  input  logic signed [27:0] addend,
  output logic signed [43:0] product,
  output logic signed [23:0] difference
);

  // A product issued in cycle c is in `product` as rna(a * b, shift) from cycle c+2. With `fused` set in the issue
  // cycle, `addend` is taken in cycle c+1 and `difference` holds sat(addend - rna(a * b, 14), 24) from cycle c+2.
  // Stage 1 ends in a sum and a carry row, and stage 2 holds the only carry-propagate add.

  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 2;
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
  logic [20:0]        round_row;
  logic               negative;

  logic [43:0]        sum_q;
  logic [43:0]        carry_q;
  logic [4:0]         shift_q;
  logic               fused_q;
  logic               negative_q;

  logic [43:0]        fused_row;
  logic [43:0]        sum_term;
  logic [43:0]        carry_term;
  logic [43:0]        third_term;
  logic [43:0]        merged_sum;
  logic [43:0]        merged_carry;
  logic signed [43:0] total;

  // Booth rows
  assign b_window = {operand_b, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic        one;
    logic        two;
    logic        negate;
    logic [43:0] selected;

    assign one = b_window[2*k+1] ^ b_window[2*k];
    assign two = (b_window[2*k+2] && !b_window[2*k+1] && !b_window[2*k])
              || (!b_window[2*k+2] && b_window[2*k+1] && b_window[2*k]);
    assign negate = b_window[2*k+2];
    assign selected = ({44{one}} & 44'(operand_a)) | ({44{two}} & (44'(operand_a) << 1));
    assign node[k] = (selected ^ {44{negate}}) << (2 * k);
  end

  always_comb begin
    negation_row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      negation_row[2*k] = b_window[2*k+2];
    end
  end

  // Rounding constant
  // rna(p, s) = floor((p + 2^(s-1) - [p < 0]) / 2^s) for s > 0, so the constant goes into the tree and stage 2
  // only truncates. The sign of the product is known from the operands.
  assign negative = operand_a != '0 && operand_b != '0 && (operand_a[23] ^ operand_b[17]);

  always_comb begin
    round_row = '0;
    if (shift != '0) begin
      round_row = (21'd1 << (shift - 5'd1)) - 21'(negative);
    end
  end

  assign node[DIGITS] = negation_row;
  assign node[DIGITS+1] = fused ? '0 : 44'(round_row);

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

  always_ff @(posedge clk) begin
    sum_q <= node[NODES-2];
    carry_q <= node[NODES-1];
    shift_q <= fused ? 5'd0 : shift;
    fused_q <= fused;
    negative_q <= negative;
  end

  // Fused subtract
  // addend - rna(p, 14) = floor((addend * 2^14 - p + 2^13 - 1 + [p < 0]) / 2^14). We negate p by inverting both
  // rows and adding 2 to that constant.
  assign fused_row = {{2{addend[27]}}, addend, 14'(16'd8193 + 16'(negative_q))};
  assign sum_term = sum_q ^ {44{fused_q}};
  assign carry_term = carry_q ^ {44{fused_q}};
  assign third_term = fused_q ? fused_row : '0;
  assign merged_sum = sum_term ^ carry_term ^ third_term;
  assign merged_carry = ((sum_term & carry_term) | (sum_term & third_term) | (carry_term & third_term)) << 1;
  assign total = $signed(prefix_add(merged_sum, merged_carry));

  always_ff @(posedge clk) begin
    product <= total >>> shift_q;
    if (!total[43] && total[42:37] != '0) begin
      difference <= 24'sh7FFFFF;
    end else if (total[43] && total[42:37] != '1) begin
      difference <= 24'sh800000;
    end else begin
      difference <= total[37:14];
    end
  end

endmodule
