// Moves a track between z = 0 and the reference plane z0. Direction 0 takes the seeds to the reference plane
// and direction 1 takes the fitted track back to z = 0, which is the same transform at -z0, so both directions
// share one datapath. Two pipelined multipliers do all the work: the offset multiplier forms a + b*z0 in the
// cycle after convert_start and squares z0 in all other cycles, while the curvature multiplier forms c*z0^2 and
// then b + c*z0. convert_done is asserted four cycles after convert_start. The inputs must hold still from
// convert_start until convert_done.

module track_converter (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst_n,
  input  logic               scan_en,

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

  logic [2:0]         step_q;

  logic signed [19:0] plane_q;
  logic signed [23:0] in_a_q;
  logic signed [23:0] in_b_q;
  logic               operand_select_q;
  logic               addend_select_q;
  logic               offset_negate_q;
  logic signed [23:0] offset_operand;
  logic signed [23:0] offset_addend;
  logic [27:0]        offset_high_sum;
  logic [27:0]        offset_high_carry;
  logic               offset_low_carry;
  logic signed [27:0] offset_product;

  logic signed [23:0] curvature_operand_q;
  logic signed [23:0] slope_addend_q;
  logic               slope_negate_q;
  logic [24:0]        curvature_high_sum;
  logic [24:0]        curvature_high_carry;
  logic               curvature_low_carry;
  logic signed [24:0] curvature_product;

  logic signed [27:0] offset_partial_q;
  logic signed [22:0] curvature_square_q;
  logic signed [28:0] offset_sum;

  logic               partial_clock;
  logic               result_clock;

  // Step pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      convert_done <= 1'b0;
    end else begin
      step_q <= {step_q[1:0], convert_start};
      convert_done <= step_q[2];
    end
  end

  // Inputs
  // z_reference comes from the ingress on the far side of the block, and convert_start and the track come late
  // from the sequencer, which takes the solver's track in the cycle of solve_done. So every input only loads a
  // flop here, in every cycle and with nothing in front of it, and the operands are chosen after the flops.
  always_ff @(posedge clk) begin
    plane_q <= z_reference;
    in_a_q <= in_a;
    in_b_q <= in_b;
    out_c <= in_c;
  end

  // Offset multiplier operands
  // The square takes 2 z0 with the 17-bit rounding, because rna(2 v, 17) = rna(v, 16) for v >= 0, and both of
  // its operands come from plane_q. The operand and the addend each get their own copy of the first step flag,
  // so that neither select drives more than 24 loads in front of the tree. The negation reaches every Booth row,
  // so it comes straight from a flop.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_select_q <= 1'b0;
    end else begin
      operand_select_q <= convert_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_select_q <= 1'b0;
    end else begin
      addend_select_q <= convert_start;
    end
  end

  assign offset_operand = operand_select_q ? in_b_q : 24'(plane_q) <<< 1;
  assign offset_addend = addend_select_q ? in_a_q : '0;

  always_ff @(posedge clk) begin
    offset_negate_q <= convert_start && direction;
  end

  rounding_multiplier #(
    .A_WIDTH      (24),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (20),
    .B_SIGNED     (1'b1),
    .SHIFT        (17),
    .RESULT_WIDTH (28),
    .HAS_ADDEND   (1'b1),
    .ADDEND_WIDTH (24),
    .FINAL_ADD    (1'b0)
  ) u_offset_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .a             (offset_operand),
    .b             (plane_q),
    .negate        (offset_negate_q),
    .addend        (offset_addend),
    .result        (),
    .sum_high      (offset_high_sum),
    .carry_high    (offset_high_carry),
    .low_carry     (offset_low_carry)
  );

  // Both multipliers hand over their registered rows, and their final adds are made here. Inside the
  // multiplier, synthesis maps an add as slowly as the tree beside it allows, and the saturation below then
  // comes on top of that.
  assign offset_product = offset_high_sum + offset_high_carry + 28'(offset_low_carry);

  // Curvature multiplier operands
  // The multiplier takes z0^2 straight from the offset multiplier in the convert_start cycle, then 4 z0 with the
  // slope as addend. rna(4 v, 20) = rna(v, 18) for every v, so one rounding serves both products. The square
  // is right only if z_reference already held its value two cycles before convert_start. The ingress sets it
  // with seed a, and seeds b and c follow, so it always does.
  always_ff @(posedge clk) begin
    if (step_q[0]) begin
      curvature_operand_q <= 24'(plane_q) <<< 2;
      slope_addend_q <= in_b_q;
    end else begin
      curvature_operand_q <= offset_product[23:0];
      slope_addend_q <= '0;
    end
    slope_negate_q <= offset_negate_q;
  end

  rounding_multiplier #(
    .A_WIDTH      (24),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (20),
    .B_SIGNED     (1'b1),
    .SHIFT        (20),
    .RESULT_WIDTH (25),
    .HAS_ADDEND   (1'b1),
    .ADDEND_WIDTH (24),
    .FINAL_ADD    (1'b0)
  ) u_curvature_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .a             (curvature_operand_q),
    .b             (out_c),
    .negate        (slope_negate_q),
    .addend        (slope_addend_q),
    .result        (),
    .sum_high      (curvature_high_sum),
    .carry_high    (curvature_high_carry),
    .low_carry     (curvature_low_carry)
  );

  assign curvature_product = curvature_high_sum + curvature_high_carry + 25'(curvature_low_carry);

  // Saturated sums
  assign offset_sum = 29'(offset_partial_q) + 29'(curvature_square_q);

  // Step clocks
  // clk is already gated by the sequencer, and a gate below it would add a gate delay and a tree level to the
  // clock path, so these gates take the free clock. step_q changes only while the sequencer's gate is open, and
  // that gate stays open through every conversion. Every gate here also opens while rst_n is low. A simulation
  // that starts with the reset already low sees no falling edge, and would clear a flop behind a closed gate only
  // on a clock edge.
  clock_gate u_partial_gate (
    .clk       (free_clk),
    .enable    (step_q[1] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clock)
  );

  clock_gate u_result_gate (
    .clk       (free_clk),
    .enable    (step_q[2] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge partial_clock) begin
    offset_partial_q <= offset_product;
    curvature_square_q <= curvature_product[22:0];
  end

  always_ff @(posedge result_clock) begin
    out_b <= (curvature_product[24] == curvature_product[23])
           ? curvature_product[23:0]
           : {curvature_product[24], {23{~curvature_product[24]}}};
    out_a <= (offset_sum[28:23] == '0 || offset_sum[28:23] == '1)
           ? offset_sum[23:0]
           : {offset_sum[28], {23{~offset_sum[28]}}};
  end

  // Checks
  // The multipliers are shared between steps, so a conversion must finish before the next one starts, the
  // square it uses was formed two cycles before convert_start, and the inputs hold still while it runs.
  logic signed [19:0] plane_before_q;

  always_ff @(posedge clk) begin
    plane_before_q <= plane_q;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(convert_start && step_q != '0));
      assert (!convert_start || (z_reference == plane_q && plane_q == plane_before_q));
      assert (step_q == '0 || z_reference == plane_q);
      assert (step_q == '0 || (in_a == in_a_q && in_b == in_b_q && in_c == out_c));
    end
  end

endmodule
