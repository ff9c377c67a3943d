// Residual lane. Every cycle it can take one register-file entry, predict the track at the tube, and form the
// signed residual to the drift circle and the entry's normal-matrix products. The pipeline never stalls: the
// residual and sign leave 8 cycles after the issue cycle for the register file, and the products 10 cycles after
// it. An entry that is not kept is given weight 0, which makes every one of its products exactly zero.
module residual_lane
  import hyacinth_cf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic signed [23:0]             track_offset,
  input  logic signed [23:0]             track_slope,
  input  logic signed [19:0]             track_curvature,
  input  logic signed [19:0]             z_reference,

  input  logic                           issue_valid,
  input  logic                           issue_kept,
  input  logic [INDEX_BITS-1:0]          issue_index,
  // The tube flag is covered by issue_kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_HIT_BITS-1:0]      rf_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                           lane_write,
  output logic [INDEX_BITS-1:0]          lane_index,
  output logic [ENTRY_RESIDUAL_BITS-1:0] lane_residual,
  output logic                           lane_sign,

  output logic                           product_valid,
  output logic        [16:0]             p0,
  output logic signed [18:0]             p1,
  output logic        [18:0]             p2,
  output logic signed [20:0]             p3,
  output logic        [20:0]             p4,
  output logic signed [23:0]             q0,
  output logic signed [24:0]             q1,
  output logic signed [25:0]             q2
);

  // A name ending in _k is a register that holds its value in the k-th cycle after the issue cycle.

  // Clock gates
  // Each gate clocks the registers of two cycles (_1 and _2, _3 and _4, and so on) and is open while a valid issue
  // holds the cycle before them or either of them. The last term loads the bubble behind the last issue, so the
  // pair is left holding a bubble's zero weight and the products are back to zero when the product gate closes.
  logic                           valid_line  [1:9] /*verilator split_var*/;
  logic                           operand_clock;
  logic                           slope_clock;
  logic                           prediction_clock;
  logic                           residual_clock;
  logic                           product_clock;

  // Stage clock gates
  // Every gate here also opens while rst_n is low. A simulation that starts with the reset already low sees
  // no falling edge, and would clear a flop behind a closed gate only on a clock edge.
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_valid || valid_line[1] || valid_line[2] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (operand_clock)
  );

  clock_gate u_slope_gate (
    .clk       (clk),
    .enable    (valid_line[2] || valid_line[3] || valid_line[4] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (slope_clock)
  );

  clock_gate u_prediction_gate (
    .clk       (clk),
    .enable    (valid_line[4] || valid_line[5] || valid_line[6] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (prediction_clock)
  );

  clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (valid_line[6] || valid_line[7] || valid_line[8] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (residual_clock)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (valid_line[8] || valid_line[9] || product_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  // Delay lines
  logic [INDEX_BITS-1:0]          index_line  [1:7] /*verilator split_var*/;
  logic [ENTRY_RADIUS_BITS-1:0]   radius_line [1:6] /*verilator split_var*/;
  logic signed [ENTRY_Y_BITS-1:0] y_1;
  logic signed [ENTRY_Y_BITS-1:0] y_2;
  logic signed [ENTRY_Y_BITS-1:0] y_3;

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_line[1] <= 1'b0;
      valid_line[2] <= 1'b0;
      index_line[1] <= '0;
      index_line[2] <= '0;
      radius_line[1] <= '0;
      radius_line[2] <= '0;
      y_1 <= '0;
      y_2 <= '0;
    end else begin
      valid_line[1] <= issue_valid;
      valid_line[2] <= valid_line[1];
      index_line[1] <= issue_index;
      index_line[2] <= index_line[1];
      radius_line[1] <= rf_read_data[ENTRY_RADIUS_LSB +: ENTRY_RADIUS_BITS];
      radius_line[2] <= radius_line[1];
      y_1 <= rf_read_data[ENTRY_Y_LSB +: ENTRY_Y_BITS];
      y_2 <= y_1;
    end
  end

  always_ff @(posedge slope_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_line[3] <= 1'b0;
      valid_line[4] <= 1'b0;
      index_line[3] <= '0;
      index_line[4] <= '0;
      radius_line[3] <= '0;
      radius_line[4] <= '0;
      y_3 <= '0;
    end else begin
      valid_line[3] <= valid_line[2];
      valid_line[4] <= valid_line[3];
      index_line[3] <= index_line[2];
      index_line[4] <= index_line[3];
      radius_line[3] <= radius_line[2];
      radius_line[4] <= radius_line[3];
      y_3 <= y_2;
    end
  end

  always_ff @(posedge prediction_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_line[5] <= 1'b0;
      valid_line[6] <= 1'b0;
      index_line[5] <= '0;
      index_line[6] <= '0;
      radius_line[5] <= '0;
      radius_line[6] <= '0;
    end else begin
      valid_line[5] <= valid_line[4];
      valid_line[6] <= valid_line[5];
      index_line[5] <= index_line[4];
      index_line[6] <= index_line[5];
      radius_line[5] <= radius_line[4];
      radius_line[6] <= radius_line[5];
    end
  end

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_line[7] <= 1'b0;
      valid_line[8] <= 1'b0;
      index_line[7] <= '0;
    end else begin
      valid_line[7] <= valid_line[6];
      valid_line[8] <= valid_line[7];
      index_line[7] <= index_line[6];
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_line[9] <= 1'b0;
    end else begin
      valid_line[9] <= valid_line[8];
    end
  end

  // Operand register
  // Nothing but the capture may follow the register-file read in the issue cycle, so the weight is cleared for
  // an unkept entry one cycle later.
  logic                   kept_1;
  logic signed [19:0]     z_1;
  logic [7:0]             weight_1;

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      kept_1 <= 1'b0;
      z_1 <= '0;
      weight_1 <= '0;
    end else begin
      kept_1 <= issue_kept;
      z_1 <= rf_read_data[ENTRY_Z_LSB +: ENTRY_Z_BITS];
      weight_1 <= rf_read_data[ENTRY_WEIGHT_LSB +: ENTRY_WEIGHT_BITS];
    end
  end

  // Track and plane copies
  // The track comes from the sequencer and z0 from the ingress, both far from the lane, so each is copied into a
  // local register and the lane computes only from the copies. A copy lags by one cycle, which is safe because
  // both hold still from the cycle before an issue until the lane has drained (checked below). The copies load on
  // the operand clock, which runs from the issue cycle through cycle 2, one cycle ahead of every read (z0 in
  // cycle 1, the curvature in cycle 2, the slope and offset in cycle 3).
  logic signed [23:0] offset_copy;
  logic signed [23:0] slope_copy;
  logic signed [19:0] curvature_copy;
  logic signed [19:0] plane_copy;

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset_copy <= '0;
      slope_copy <= '0;
      curvature_copy <= '0;
      plane_copy <= '0;
    end else begin
      offset_copy <= track_offset;
      slope_copy <= track_slope;
      curvature_copy <= track_curvature;
      plane_copy <= z_reference;
    end
  end

  // Cycle 1: distance from the reference plane and scaled z
  // We round z - z0 by 8 bits straight from the difference, with both roundings added in parallel, because
  // u = sat(rna(dz, 8), 12) gives the same value whether or not dz was saturated to 20 bits first.
  logic signed [20:0] dz_wide;
  logic signed [19:0] dz;
  logic [21:0]        plane_inverted;
  logic [21:0]        round_up_sum;
  logic [21:0]        round_up_carry;
  logic [21:0]        round_down_sum;
  logic [21:0]        round_down_carry;
  logic signed [21:0] round_up;
  logic signed [21:0] round_down;
  logic signed [13:0] rounded_dz;
  logic signed [19:0] dz_2;
  logic signed [19:0] dz_3;
  logic signed [19:0] dz_4;
  logic signed [11:0] u_2;
  logic [7:0]         weight_2;
  logic [7:0]         weight_3;
  logic [7:0]         weight_4;
  logic [7:0]         weight_5;
  logic [7:0]         weight_6;

  assign dz_wide = z_1 - plane_copy;
  assign dz = (dz_wide[20] == dz_wide[19]) ? dz_wide[19:0] : {dz_wide[20], {19{~dz_wide[20]}}};

  // z - z0 + 128 and z - z0 + 127 as z + ~z0 + 129 and z + ~z0 + 128
  assign plane_inverted = ~22'(plane_copy);
  assign round_up_sum = 22'(z_1) ^ plane_inverted ^ 22'd129;
  assign round_up_carry = ((22'(z_1) & plane_inverted) | ((22'(z_1) ^ plane_inverted) & 22'd129)) << 1;
  assign round_down_sum = 22'(z_1) ^ plane_inverted ^ 22'd128;
  assign round_down_carry = ((22'(z_1) & plane_inverted) | ((22'(z_1) ^ plane_inverted) & 22'd128)) << 1;
  assign round_up = round_up_sum + round_up_carry;
  assign round_down = round_down_sum + round_down_carry;
  assign rounded_dz = dz_wide[20] ? 14'(round_down >>> 8) : 14'(round_up >>> 8);

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      dz_2 <= '0;
      u_2 <= '0;
      weight_2 <= '0;
    end else begin
      dz_2 <= dz;
      u_2 <= (rounded_dz[13:11] == '0 || rounded_dz[13:11] == '1) ? rounded_dz[11:0] : {rounded_dz[13], {11{~rounded_dz[13]}}};
      weight_2 <= (valid_line[1] && kept_1) ? weight_1 : 8'd0;
    end
  end

  always_ff @(posedge slope_clock or negedge rst_n) begin
    if (!rst_n) begin
      dz_3 <= '0;
      dz_4 <= '0;
      weight_3 <= '0;
      weight_4 <= '0;
    end else begin
      dz_3 <= dz_2;
      dz_4 <= dz_3;
      weight_3 <= weight_2;
      weight_4 <= weight_3;
    end
  end

  always_ff @(posedge prediction_clock or negedge rst_n) begin
    if (!rst_n) begin
      weight_5 <= '0;
      weight_6 <= '0;
    end else begin
      weight_5 <= weight_4;
      weight_6 <= weight_5;
    end
  end

  // Cycles 2 and 3: half bend, slope at the middle, u^2, weight * u and the y offset
  logic [24:0]        bend_sum;
  logic [24:0]        bend_carry;
  logic               bend_low_carry;
  logic [24:0]        slope_row;
  logic [24:0]        mid_sum;
  logic [24:0]        mid_carry;
  logic [24:0]        half_bend_total;
  logic signed [24:0] mid_slope_wide;
  logic signed [23:0] mid_slope;
  logic signed [20:0] half_bend_4;
  logic signed [23:0] mid_slope_4;
  logic [12:0]        u_square;
  logic signed [19:0] weighted_u;
  logic [12:0]        u_square_4;
  logic signed [19:0] weighted_u_4;
  logic signed [24:0] y_offset_4;

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (20),
    .B_SIGNED     (1'b1),
    .SHIFT        (19),
    .RESULT_WIDTH (25),
    .FINAL_ADD    (1'b0)
  ) u_bend_multiplier (
    .clk           (slope_clock),
    .rst_n         (rst_n),
    .a             (curvature_copy),
    .b             (dz_2),
    .addend        ('0),
    .result        (),
    .sum_high      (bend_sum),
    .carry_high    (bend_carry),
    .low_carry     (bend_low_carry)
  );

  // The slope joins the two rows in one 3:2 level, so the half bend and the middle slope take one add each.
  assign slope_row = 25'(slope_copy);
  assign mid_sum = bend_sum ^ bend_carry ^ slope_row;
  assign mid_carry = ((bend_sum & bend_carry) | (bend_sum & slope_row) | (bend_carry & slope_row)) << 1;
  assign half_bend_total = bend_sum + bend_carry + 25'(bend_low_carry);
  assign mid_slope_wide = mid_sum + mid_carry + 25'(bend_low_carry);
  assign mid_slope = (mid_slope_wide[24] == mid_slope_wide[23])
                   ? mid_slope_wide[23:0]
                   : {mid_slope_wide[24], {23{~mid_slope_wide[24]}}};

  rounding_multiplier #(
    .A_WIDTH      (12),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (12),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (13)
  ) u_square_multiplier (
    .clk           (slope_clock),
    .rst_n         (rst_n),
    .a             (u_2),
    .b             (u_2),
    .addend        ('0),
    .result        (u_square),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  // The exact products below use the rounding multiplier on twice the weight with a shift of 1, which rounds
  // nothing away but splits the work across two cycles.
  rounding_multiplier #(
    .A_WIDTH      (12),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (9),
    .B_SIGNED     (1'b0),
    .SHIFT        (1),
    .RESULT_WIDTH (20)
  ) u_weighted_u_multiplier (
    .clk           (slope_clock),
    .rst_n         (rst_n),
    .a             (u_2),
    .b             ({weight_2, 1'b0}),
    .addend        ('0),
    .result        (weighted_u),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  always_ff @(posedge slope_clock or negedge rst_n) begin
    if (!rst_n) begin
      half_bend_4 <= '0;
      mid_slope_4 <= '0;
      u_square_4 <= '0;
      weighted_u_4 <= '0;
      y_offset_4 <= '0;
    end else begin
      half_bend_4 <= half_bend_total[20:0];
      mid_slope_4 <= mid_slope;
      u_square_4 <= u_square;
      weighted_u_4 <= weighted_u;
      y_offset_4 <= 25'(signed'({y_3, 4'b0000})) - 25'(offset_copy);
    end
  end

  // Cycle 4: local slope and weight * u^2
  logic signed [24:0] local_slope_wide;
  logic [19:0]        weighted_square;
  logic signed [23:0] local_slope_5;
  logic signed [19:0] weighted_u_5;
  logic [12:0]        u_square_5;

  assign local_slope_wide = mid_slope_4 + 25'(half_bend_4);

  rounding_multiplier #(
    .A_WIDTH      (13),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (9),
    .B_SIGNED     (1'b0),
    .SHIFT        (1),
    .RESULT_WIDTH (20)
  ) u_weighted_square_multiplier (
    .clk           (prediction_clock),
    .rst_n         (rst_n),
    .a             (u_square_4),
    .b             ({weight_4, 1'b0}),
    .addend        ('0),
    .result        (weighted_square),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  always_ff @(posedge prediction_clock or negedge rst_n) begin
    if (!rst_n) begin
      local_slope_5 <= '0;
      weighted_u_5 <= '0;
      u_square_5 <= '0;
    end else begin
      local_slope_5 <= (local_slope_wide[24] == local_slope_wide[23])
                     ? local_slope_wide[23:0]
                     : {local_slope_wide[24], {23{~local_slope_wide[24]}}};
      weighted_u_5 <= weighted_u_4;
      u_square_5 <= u_square_4;
    end
  end

  // Cycles 4 and 5: offset of the tube from the predicted y
  // The prediction is negated in the Booth rows and 16 y - offset enters as the addend, so the multiplier
  // yields 16 y - predicted directly, because rna(-v, s) = -rna(v, s). Its final add is made here, next to the
  // saturation, and not inside the multiplier where synthesis would stretch it to the depth of the tree.
  logic [27:0]        prediction_sum;
  logic [27:0]        prediction_carry;
  logic               prediction_low_carry;
  logic signed [27:0] dy_wide;
  logic [7:0]         slope_magnitude;
  logic [6:0]         slope_bin;
  logic [9:0]         kcos;
  logic [8:0]         cos2;
  logic signed [20:0] dy_6;
  logic [9:0]         kcos_6;
  logic [9:0]         kcos_factor_6;
  logic [8:0]         cos2_6;
  logic [19:0]        weighted_square_6;
  logic signed [19:0] weighted_u_6;
  logic [12:0]        u_square_6;

  rounding_multiplier #(
    .A_WIDTH      (24),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (20),
    .B_SIGNED     (1'b1),
    .SHIFT        (17),
    .RESULT_WIDTH (28),
    .HAS_ADDEND   (1'b1),
    .ADDEND_WIDTH (25),
    .FINAL_ADD    (1'b0)
  ) u_prediction_multiplier (
    .clk           (prediction_clock),
    .rst_n         (rst_n),
    .a             (mid_slope_4),
    .b             (dz_4),
    .negate        (1'b1),
    .addend        (y_offset_4),
    .result        (),
    .sum_high      (prediction_sum),
    .carry_high    (prediction_carry),
    .low_carry     (prediction_low_carry)
  );

  assign dy_wide = prediction_sum + prediction_carry + 28'(prediction_low_carry);

  assign slope_magnitude = 8'((local_slope_5[23] ? -local_slope_5 : local_slope_5) >> 16);
  assign slope_bin = slope_magnitude[7] ? 7'd127 : slope_magnitude[6:0];

  slope_table u_slope_table (
    .index (slope_bin),
    .kcos  (kcos),
    .cos2  (cos2)
  );

  // The distance multiplier and the right-hand-side factors each get their own kcos register.
  (* keep *)
  always_ff @(posedge prediction_clock or negedge rst_n) begin
    if (!rst_n) begin
      dy_6 <= '0;
      kcos_6 <= '0;
      kcos_factor_6 <= '0;
      cos2_6 <= '0;
      weighted_square_6 <= '0;
      weighted_u_6 <= '0;
      u_square_6 <= '0;
    end else begin
      dy_6 <= (dy_wide[27:20] == '0 || dy_wide[27:20] == '1) ? dy_wide[20:0] : {dy_wide[27], {20{~dy_wide[27]}}};
      kcos_6 <= kcos;
      kcos_factor_6 <= kcos;
      cos2_6 <= cos2;
      weighted_square_6 <= weighted_square;
      weighted_u_6 <= weighted_u_5;
      u_square_6 <= u_square_5;
    end
  end

  // Cycles 6 and 7: distance to the tube centre, residual and side
  // The distance multiplier takes |dy| by negating a negative product, so the radius can join its rows. The side
  // is negative only when the rounded distance is not zero.
  logic [20:0]        distance_sum;
  logic [20:0]        distance_carry;
  logic               distance_low_carry;
  logic [20:0]        radius_row;
  logic [20:0]        residual_sum;
  logic [20:0]        residual_carry;
  logic [20:0]        distance;
  logic signed [20:0] residual_wide;
  logic signed [15:0] residual;
  logic signed [14:0] radius_negated_7;
  logic               dy_negative_7;
  logic               distance_negative;

  rounding_multiplier #(
    .A_WIDTH      (21),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (10),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (21),
    .FINAL_ADD    (1'b0)
  ) u_distance_multiplier (
    .clk           (residual_clock),
    .rst_n         (rst_n),
    .a             (dy_6),
    .b             (kcos_6),
    .negate        (dy_6[20]),
    .addend        ('0),
    .result        (),
    .sum_high      (distance_sum),
    .carry_high    (distance_carry),
    .low_carry     (distance_low_carry)
  );

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      radius_negated_7 <= '0;
      dy_negative_7 <= 1'b0;
    end else begin
      radius_negated_7 <= -15'(radius_line[6]);
      dy_negative_7 <= dy_6[20];
    end
  end

  assign radius_row = 21'(radius_negated_7);
  assign residual_sum = distance_sum ^ distance_carry ^ radius_row;
  assign residual_carry = ((distance_sum & distance_carry) | (distance_sum & radius_row)
                        | (distance_carry & radius_row)) << 1;
  assign residual_wide = residual_sum + residual_carry + 21'(distance_low_carry);
  assign residual = (residual_wide[20:15] == '0 || residual_wide[20:15] == '1)
                  ? residual_wide[15:0]
                  : {residual_wide[20], {15{~residual_wide[20]}}};

  assign distance = distance_sum + distance_carry + 21'(distance_low_carry);
  assign distance_negative = dy_negative_7 && distance != '0;

  // Cycles 6 and 7: normal-matrix and right-hand-side factors
  logic signed [18:0] p1_term;
  logic [18:0]        p2_term;
  logic signed [19:0] v1;
  logic [19:0]        v2;
  logic [16:0]        g;
  logic [17:0]        v0;
  logic [12:0]        u_square_7;

  rounding_multiplier #(
    .A_WIDTH      (9),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (9),
    .B_SIGNED     (1'b0),
    .SHIFT        (1),
    .RESULT_WIDTH (17)
  ) u_g_multiplier (
    .clk           (residual_clock),
    .rst_n         (rst_n),
    .a             (cos2_6),
    .b             ({weight_6, 1'b0}),
    .addend        ('0),
    .result        (g),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (10),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (9),
    .B_SIGNED     (1'b0),
    .SHIFT        (1),
    .RESULT_WIDTH (18)
  ) u_v0_multiplier (
    .clk           (residual_clock),
    .rst_n         (rst_n),
    .a             (kcos_factor_6),
    .b             ({weight_6, 1'b0}),
    .addend        ('0),
    .result        (v0),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (9),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (19)
  ) u_p1_multiplier (
    .clk           (residual_clock),
    .rst_n         (rst_n),
    .a             (weighted_u_6),
    .b             (cos2_6),
    .addend        ('0),
    .result        (p1_term),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (9),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (19)
  ) u_p2_multiplier (
    .clk           (residual_clock),
    .rst_n         (rst_n),
    .a             (weighted_square_6),
    .b             (cos2_6),
    .addend        ('0),
    .result        (p2_term),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (10),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (20)
  ) u_v1_multiplier (
    .clk           (residual_clock),
    .rst_n         (rst_n),
    .a             (weighted_u_6),
    .b             (kcos_factor_6),
    .addend        ('0),
    .result        (v1),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (10),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (20)
  ) u_v2_multiplier (
    .clk           (residual_clock),
    .rst_n         (rst_n),
    .a             (weighted_square_6),
    .b             (kcos_factor_6),
    .addend        ('0),
    .result        (v2),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      u_square_7 <= '0;
    end else begin
      u_square_7 <= u_square_6;
    end
  end

  // Write-back and the operands of cycle 8
  // The residual is kept twice so the write port and the Booth rows of the right-hand-side products load
  // separate registers.
  logic signed [15:0] residual_8;
  logic               negative_8;
  logic signed [18:0] p1_8;
  logic [18:0]        p2_8;
  logic [16:0]        g_8;
  logic [17:0]        v0_8;
  logic signed [19:0] v1_8;
  logic [19:0]        v2_8;
  logic [12:0]        u_square_8;

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_write <= 1'b0;
      lane_index <= '0;
      lane_residual <= '0;
      lane_sign <= 1'b0;
    end else begin
      lane_write <= valid_line[7];
      lane_index <= index_line[7];
      lane_residual <= residual;
      lane_sign <= distance_negative;
    end
  end

  (* keep *)
  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      residual_8 <= '0;
      negative_8 <= 1'b0;
    end else begin
      residual_8 <= residual;
      negative_8 <= distance_negative;
    end
  end

  always_ff @(posedge residual_clock or negedge rst_n) begin
    if (!rst_n) begin
      p1_8 <= '0;
      p2_8 <= '0;
      g_8 <= '0;
      v0_8 <= '0;
      v1_8 <= '0;
      v2_8 <= '0;
      u_square_8 <= '0;
    end else begin
      p1_8 <= p1_term;
      p2_8 <= p2_term;
      g_8 <= g;
      v0_8 <= v0;
      v1_8 <= v1;
      v2_8 <= v2;
      u_square_8 <= u_square_7;
    end
  end

  // Cycles 8 and 9: the products
  // The side negates the right-hand-side products in their Booth rows.
  logic [16:0]        g_9;
  logic signed [18:0] p1_9;
  logic [18:0]        p2_9;
  logic signed [20:0] p3_term;
  logic [20:0]        p4_term;
  logic signed [23:0] q0_term;
  logic signed [24:0] q1_term;
  logic signed [25:0] q2_term;

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      g_9 <= '0;
      p1_9 <= '0;
      p2_9 <= '0;
    end else begin
      g_9 <= g_8;
      p1_9 <= p1_8;
      p2_9 <= p2_8;
    end
  end

  rounding_multiplier #(
    .A_WIDTH      (19),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (13),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (21)
  ) u_p3_multiplier (
    .clk           (product_clock),
    .rst_n         (rst_n),
    .a             (p1_8),
    .b             (u_square_8),
    .addend        ('0),
    .result        (p3_term),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (19),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (13),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (21)
  ) u_p4_multiplier (
    .clk           (product_clock),
    .rst_n         (rst_n),
    .a             (p2_8),
    .b             (u_square_8),
    .addend        ('0),
    .result        (p4_term),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (18),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (24)
  ) u_q0_multiplier (
    .clk           (product_clock),
    .rst_n         (rst_n),
    .a             (v0_8),
    .b             (residual_8),
    .negate        (negative_8),
    .addend        ('0),
    .result        (q0_term),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (25)
  ) u_q1_multiplier (
    .clk           (product_clock),
    .rst_n         (rst_n),
    .a             (v1_8),
    .b             (residual_8),
    .negate        (negative_8),
    .addend        ('0),
    .result        (q1_term),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (26)
  ) u_q2_multiplier (
    .clk           (product_clock),
    .rst_n         (rst_n),
    .a             (v2_8),
    .b             (residual_8),
    .negate        (negative_8),
    .addend        ('0),
    .result        (q2_term),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  // Products
  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      p0 <= '0;
      p1 <= '0;
      p2 <= '0;
      p3 <= '0;
      p4 <= '0;
      q0 <= '0;
      q1 <= '0;
      q2 <= '0;
    end else begin
      product_valid <= valid_line[9];
      p0 <= g_9;
      p1 <= p1_9;
      p2 <= p2_9;
      p3 <= p3_term;
      p4 <= p4_term;
      q0 <= q0_term;
      q1 <= q1_term;
      q2 <= q2_term;
    end
  end

  // Checks
  // Each copy must equal its input in the cycle that uses it.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!valid_line[1] || plane_copy == z_reference);
      assert (!valid_line[2] || curvature_copy == track_curvature);
      assert (!valid_line[3] || (slope_copy == track_slope && offset_copy == track_offset));
    end
  end

endmodule
