// Moves a track between z = 0 and the reference plane z0. Direction 0 takes the seeds to the reference plane
// and direction 1 takes the fitted track back to z = 0, which is the same transform at -z0, so both directions
// share one datapath. Three pipelined multipliers form the c*z0, b*z0 and c*z0^2 terms side by side, with the
// slope and offset folded in as addends, while a fourth keeps z0^2 ready. convert_done is asserted four cycles
// after convert_start.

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

  logic [2:0]         step_q;

  logic [22:0]        plane_square;
  logic [22:0]        plane_square_q;
  logic signed [20:0] negated_plane_q;

  logic signed [23:0] offset_q;
  logic signed [23:0] slope_q;
  logic signed [19:0] curvature_q;
  logic signed [20:0] plane_q;
  logic signed [20:0] offset_plane_q;

  logic signed [24:0] slope_sum;
  logic signed [27:0] offset_partial;
  logic signed [22:0] curvature_square;
  logic signed [27:0] offset_partial_q;
  logic signed [22:0] curvature_square_q;
  logic signed [28:0] offset_sum;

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

  // Plane terms
  // z_reference is taken with seed a, at least three cycles before candidate_start, and holds until the result
  // has left. We square it all the time, so plane_square_q has settled before the first conversion uses it.
  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (20),
    .B_SIGNED     (1'b1),
    .SHIFT        (16),
    .RESULT_WIDTH (23),
    .PIPELINED    (1'b1)
  ) u_square_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (z_reference),
    .b      (z_reference),
    .addend ('0),
    .result (plane_square)
  );

  always_ff @(posedge clk) begin
    plane_square_q <= plane_square;
    negated_plane_q <= -21'(z_reference);
  end

  // Inputs
  // The plane and the curvature each feed two multipliers, so we register a copy per multiplier to halve the
  // fanout. Keep stops Yosys from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (convert_start) begin
      offset_q <= in_a;
      slope_q <= in_b;
      out_c <= in_c;
      curvature_q <= in_c;
      plane_q <= direction ? negated_plane_q : 21'(z_reference);
      offset_plane_q <= direction ? negated_plane_q : 21'(z_reference);
    end
  end

  // Products
  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (21),
    .B_SIGNED     (1'b1),
    .SHIFT        (18),
    .RESULT_WIDTH (25),
    .HAS_ADDEND   (1'b1),
    .ADDEND_WIDTH (24),
    .PIPELINED    (1'b1)
  ) u_slope_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (out_c),
    .b      (plane_q),
    .addend (slope_q),
    .result (slope_sum)
  );

  rounding_multiplier #(
    .A_WIDTH      (24),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (21),
    .B_SIGNED     (1'b1),
    .SHIFT        (17),
    .RESULT_WIDTH (28),
    .HAS_ADDEND   (1'b1),
    .ADDEND_WIDTH (24),
    .PIPELINED    (1'b1)
  ) u_offset_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (slope_q),
    .b      (offset_plane_q),
    .addend (offset_q),
    .result (offset_partial)
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (23),
    .B_SIGNED     (1'b0),
    .SHIFT        (20),
    .RESULT_WIDTH (23),
    .PIPELINED    (1'b1)
  ) u_curvature_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (curvature_q),
    .b      (plane_square_q),
    .addend ('0),
    .result (curvature_square)
  );

  // Saturated sums
  assign offset_sum = 29'(offset_partial_q) + 29'(curvature_square_q);

  always_ff @(posedge clk) begin
    if (step_q[1]) begin
      out_b <= (slope_sum[24] == slope_sum[23]) ? slope_sum[23:0] : {slope_sum[24], {23{~slope_sum[24]}}};
      offset_partial_q <= offset_partial;
      curvature_square_q <= curvature_square;
    end
    if (step_q[2]) begin
      out_a <= (offset_sum[28:23] == '0 || offset_sum[28:23] == '1)
             ? offset_sum[23:0]
             : {offset_sum[28], {23{~offset_sum[28]}}};
    end
  end

endmodule
