// Two-stage signed 24 x 18 multiplier of the solver, with a fused subtract for back substitution

module solver_multiplier (
  input  logic               clk,
  input  logic signed [23:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic               fused,
  input  logic signed [27:0] addend,
  output logic signed [43:0] product,
  output logic signed [23:0] difference
);

  // A product issued in cycle c is in `product` from cycle c+2. With `fused` set in the issue cycle, `addend` is
  // taken in cycle c+1 and `difference` holds sat(addend - rna(a * b, 14), 24) from cycle c+2 instead.

  logic signed [32:0] high_q;
  logic signed [33:0] low_q;
  logic               fused_q;
  logic               negative_q;

  logic signed [43:0] base;
  logic signed [43:0] high_term;
  logic signed [43:0] low_term;
  logic signed [43:0] sum;
  logic signed [29:0] shifted;

  // Partial products
  always_ff @(posedge clk) begin
    high_q <= operand_a * $signed(operand_b[17:9]);
    low_q <= operand_a * $signed({1'b0, operand_b[8:0]});
    fused_q <= fused;
    negative_q <= operand_a != 0 && operand_b != 0 && (operand_a[23] ^ operand_b[17]);
  end

  // Sum of the halves
  // For the fused form, addend - rna(p, 14) = floor((addend * 2^14 - p + 2^13 - 1 + [p < 0]) / 2^14). We negate p
  // by inverting both halves and adding 2 to that constant, so stage 2 stays one three-input adder.
  assign base = fused_q ? {{2{addend[27]}}, addend, 14'(16'd8193 + 16'(negative_q))} : '0;
  assign high_term = {{2{high_q[32]}}, high_q, 9'd0} ^ {44{fused_q}};
  assign low_term = {{10{low_q[33]}}, low_q} ^ {44{fused_q}};
  assign sum = base + high_term + low_term;
  assign shifted = sum[43:14];

  always_ff @(posedge clk) begin
    product <= sum;
    if (shifted > 30'sd8388607) begin
      difference <= 24'sh7FFFFF;
    end else if (shifted < -30'sd8388608) begin
      difference <= 24'sh800000;
    end else begin
      difference <= shifted[23:0];
    end
  end

endmodule
