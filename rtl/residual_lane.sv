// Residual lane. Every cycle it can take one register-file entry, predict the track at the tube, and form the
// signed residual to the drift circle and the entry's normal-matrix products. The pipeline never stalls: the
// residual and sign leave 8 cycles after the issue cycle for the register file, and the products 10 cycles after
// it. An entry that is not kept is given weight 0, which makes every one of its products exactly zero.
module residual_lane
  import hyacinth_cf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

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

  // Delay lines
  logic                           valid_line  [1:9];
  logic [INDEX_BITS-1:0]          index_line  [1:7];
  logic [ENTRY_RADIUS_BITS-1:0]   radius_line [1:7];
  logic signed [ENTRY_Y_BITS-1:0] y_line      [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '{default: '0};
      index_line <= '{default: '0};
      radius_line <= '{default: '0};
      y_line <= '{default: '0};
    end else begin
      valid_line[1] <= issue_valid;
      index_line[1] <= issue_index;
      radius_line[1] <= rf_read_data[ENTRY_RADIUS_LSB +: ENTRY_RADIUS_BITS];
      y_line[1] <= rf_read_data[ENTRY_Y_LSB +: ENTRY_Y_BITS];
      for (int k = 2; k <= 9; k++) begin
        valid_line[k] <= valid_line[k-1];
      end
      for (int k = 2; k <= 7; k++) begin
        index_line[k] <= index_line[k-1];
      end
      for (int k = 2; k <= 7; k++) begin
        radius_line[k] <= radius_line[k-1];
      end
      for (int k = 2; k <= 5; k++) begin
        y_line[k] <= y_line[k-1];
      end
    end
  end

  // Operand register
  // Nothing but the capture may follow the register-file read in the issue cycle, so the weight is cleared for
  // an unkept entry one cycle later.
  logic                   kept_1;
  logic signed [19:0]     z_1;
  logic [7:0]             weight_1;

  always_ff @(posedge clk or negedge rst_n) begin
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

  // Cycle 1: distance from the reference plane
  logic signed [20:0] dz_wide;
  logic signed [19:0] dz;
  logic signed [19:0] dz_2;
  logic signed [19:0] dz_3;
  logic signed [19:0] dz_4;
  logic [7:0]         weight_2;
  logic [7:0]         weight_3;
  logic [7:0]         weight_4;
  logic [7:0]         weight_5;
  logic [7:0]         weight_6;
  logic [7:0]         weight_7;

  assign dz_wide = z_1 - z_reference;
  assign dz = (dz_wide[20] == dz_wide[19]) ? dz_wide[19:0] : {dz_wide[20], {19{~dz_wide[20]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dz_2 <= '0;
      dz_3 <= '0;
      dz_4 <= '0;
      weight_2 <= '0;
      weight_3 <= '0;
      weight_4 <= '0;
      weight_5 <= '0;
      weight_6 <= '0;
      weight_7 <= '0;
    end else begin
      dz_2 <= dz;
      dz_3 <= dz_2;
      dz_4 <= dz_3;
      weight_2 <= (valid_line[1] && kept_1) ? weight_1 : 8'd0;
      weight_3 <= weight_2;
      weight_4 <= weight_3;
      weight_5 <= weight_4;
      weight_6 <= weight_5;
      weight_7 <= weight_6;
    end
  end

  // Cycles 2 and 3: half bend and slope at the middle
  logic signed [20:0] half_bend;
  logic signed [24:0] mid_slope_wide;
  logic signed [23:0] mid_slope;
  logic signed [20:0] half_bend_4;
  logic signed [23:0] mid_slope_4;

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (20),
    .B_SIGNED     (1'b1),
    .SHIFT        (19),
    .RESULT_WIDTH (21),
    .PIPELINED    (1'b1)
  ) u_bend_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (track_curvature),
    .b      (dz_2),
    .addend ('0),
    .result (half_bend)
  );

  assign mid_slope_wide = track_slope + 25'(half_bend);
  assign mid_slope = (mid_slope_wide[24] == mid_slope_wide[23])
                   ? mid_slope_wide[23:0]
                   : {mid_slope_wide[24], {23{~mid_slope_wide[24]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_bend_4 <= '0;
      mid_slope_4 <= '0;
    end else begin
      half_bend_4 <= half_bend;
      mid_slope_4 <= mid_slope;
    end
  end

  // Cycle 4: local slope bin and scaled z
  logic signed [24:0] local_slope_wide;
  logic signed [23:0] local_slope;
  logic [7:0]         slope_magnitude;
  logic signed [20:0] biased_dz;
  logic signed [12:0] rounded_dz;
  logic [6:0]         slope_bin_5;
  logic signed [11:0] u_5;

  assign local_slope_wide = mid_slope_4 + 25'(half_bend_4);
  assign local_slope = (local_slope_wide[24] == local_slope_wide[23])
                     ? local_slope_wide[23:0]
                     : {local_slope_wide[24], {23{~local_slope_wide[24]}}};
  assign slope_magnitude = 8'((local_slope[23] ? -local_slope : local_slope) >> 16);

  // rna(dz, 8), saturated to 12 bits
  assign biased_dz = 21'(dz_4) + 21'sd128 - 21'(dz_4[19]);
  assign rounded_dz = 13'(biased_dz >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_bin_5 <= '0;
      u_5 <= '0;
    end else begin
      slope_bin_5 <= slope_magnitude[7] ? 7'd127 : slope_magnitude[6:0];
      u_5 <= (rounded_dz[12] == rounded_dz[11]) ? rounded_dz[11:0] : {rounded_dz[12], {11{~rounded_dz[12]}}};
    end
  end

  // Cycles 4 and 5: predicted y and its offset from the tube
  logic signed [26:0] predicted;
  logic signed [23:0] y_scaled;
  logic signed [27:0] dy_wide;
  logic [9:0]         kcos;
  logic [8:0]         cos2;
  logic signed [20:0] dy_6;
  logic [9:0]         kcos_6;
  logic [8:0]         cos2_6;
  logic signed [11:0] u_6;

  rounding_multiplier #(
    .A_WIDTH      (24),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (20),
    .B_SIGNED     (1'b1),
    .SHIFT        (17),
    .RESULT_WIDTH (27),
    .HAS_ADDEND   (1'b1),
    .ADDEND_WIDTH (24),
    .PIPELINED    (1'b1)
  ) u_prediction_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (mid_slope_4),
    .b      (dz_4),
    .addend (track_offset),
    .result (predicted)
  );

  assign y_scaled = {y_line[5], 4'b0000};
  assign dy_wide = 28'(y_scaled) - predicted;

  slope_table u_slope_table (
    .index (slope_bin_5),
    .kcos  (kcos),
    .cos2  (cos2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dy_6 <= '0;
      kcos_6 <= '0;
      cos2_6 <= '0;
      u_6 <= '0;
    end else begin
      dy_6 <= (dy_wide[27:20] == '0 || dy_wide[27:20] == '1) ? dy_wide[20:0] : {dy_wide[27], {20{~dy_wide[27]}}};
      kcos_6 <= kcos;
      cos2_6 <= cos2;
      u_6 <= u_5;
    end
  end

  // Cycle 6: distance to the tube centre
  logic signed [20:0] distance;
  logic [17:0]        v0;
  logic [12:0]        u_square;
  logic signed [20:0] distance_7;
  logic [17:0]        v0_7;
  logic [8:0]         cos2_7;
  logic signed [11:0] u_7;
  logic [12:0]        u_square_7;

  rounding_multiplier #(
    .A_WIDTH      (21),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (10),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (21)
  ) u_distance_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (dy_6),
    .b      (kcos_6),
    .addend ('0),
    .result (distance)
  );

  rounding_multiplier #(
    .A_WIDTH      (12),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (12),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (13)
  ) u_square_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (u_6),
    .b      (u_6),
    .addend ('0),
    .result (u_square)
  );

  assign v0 = weight_6 * kcos_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_7 <= '0;
      v0_7 <= '0;
      cos2_7 <= '0;
      u_7 <= '0;
      u_square_7 <= '0;
    end else begin
      distance_7 <= distance;
      v0_7 <= v0;
      cos2_7 <= cos2_6;
      u_7 <= u_6;
      u_square_7 <= u_square;
    end
  end

  // Cycle 7: residual, side and the right-hand-side factors
  logic [19:0]        distance_magnitude;
  logic signed [20:0] residual_wide;
  logic signed [15:0] residual;
  logic signed [19:0] v1;
  logic [19:0]        v2;
  logic [16:0]        g;
  logic signed [15:0] signed_residual_8;
  logic [17:0]        v0_8;
  logic signed [19:0] v1_8;
  logic [19:0]        v2_8;
  logic [16:0]        g_8;
  logic signed [11:0] u_8;
  logic [12:0]        u_square_8;

  assign distance_magnitude = distance_7[20] ? 20'(-distance_7) : distance_7[19:0];
  assign residual_wide = 21'(distance_magnitude) - 21'(radius_line[7]);
  assign residual = (residual_wide[20:15] == '0 || residual_wide[20:15] == '1)
                  ? residual_wide[15:0]
                  : {residual_wide[20], {15{~residual_wide[20]}}};

  rounding_multiplier #(
    .A_WIDTH      (18),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (12),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (20)
  ) u_v1_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (v0_7),
    .b      (u_7),
    .addend ('0),
    .result (v1)
  );

  rounding_multiplier #(
    .A_WIDTH      (18),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (13),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (20)
  ) u_v2_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (v0_7),
    .b      (u_square_7),
    .addend ('0),
    .result (v2)
  );

  assign g = weight_7 * cos2_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write <= 1'b0;
      lane_index <= '0;
      lane_residual <= '0;
      lane_sign <= 1'b0;
      signed_residual_8 <= '0;
      v0_8 <= '0;
      v1_8 <= '0;
      v2_8 <= '0;
      g_8 <= '0;
      u_8 <= '0;
      u_square_8 <= '0;
    end else begin
      lane_write <= valid_line[7];
      lane_index <= index_line[7];
      lane_residual <= residual;
      lane_sign <= distance_7[20];
      signed_residual_8 <= distance_7[20] ? -residual : residual;
      v0_8 <= v0_7;
      v1_8 <= v1;
      v2_8 <= v2;
      g_8 <= g;
      u_8 <= u_7;
      u_square_8 <= u_square_7;
    end
  end

  // Cycles 8 and 9: normal-matrix and right-hand-side products
  logic signed [18:0] p1_term;
  logic [18:0]        p2_term;
  logic signed [18:0] p1_9;
  logic [18:0]        p2_9;
  logic [16:0]        g_9;
  logic [12:0]        u_square_9;
  logic signed [20:0] p3_term;
  logic [20:0]        p4_term;
  logic signed [23:0] q0_term;
  logic signed [24:0] q1_term;
  logic signed [25:0] q2_term;

  rounding_multiplier #(
    .A_WIDTH      (17),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (12),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (19)
  ) u_p1_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (g_8),
    .b      (u_8),
    .addend ('0),
    .result (p1_term)
  );

  rounding_multiplier #(
    .A_WIDTH      (17),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (13),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (19)
  ) u_p2_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (g_8),
    .b      (u_square_8),
    .addend ('0),
    .result (p2_term)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_9 <= '0;
      p2_9 <= '0;
      g_9 <= '0;
      u_square_9 <= '0;
    end else begin
      p1_9 <= p1_term;
      p2_9 <= p2_term;
      g_9 <= g_8;
      u_square_9 <= u_square_8;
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
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (p1_9),
    .b      (u_square_9),
    .addend ('0),
    .result (p3_term)
  );

  rounding_multiplier #(
    .A_WIDTH      (19),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (13),
    .B_SIGNED     (1'b0),
    .SHIFT        (10),
    .RESULT_WIDTH (21)
  ) u_p4_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (p2_9),
    .b      (u_square_9),
    .addend ('0),
    .result (p4_term)
  );

  rounding_multiplier #(
    .A_WIDTH      (18),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (24),
    .PIPELINED    (1'b1)
  ) u_q0_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (v0_8),
    .b      (signed_residual_8),
    .addend ('0),
    .result (q0_term)
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (25),
    .PIPELINED    (1'b1)
  ) u_q1_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (v1_8),
    .b      (signed_residual_8),
    .addend ('0),
    .result (q1_term)
  );

  rounding_multiplier #(
    .A_WIDTH      (20),
    .A_SIGNED     (1'b0),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .SHIFT        (10),
    .RESULT_WIDTH (26),
    .PIPELINED    (1'b1)
  ) u_q2_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (v2_8),
    .b      (signed_residual_8),
    .addend ('0),
    .result (q2_term)
  );

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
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

endmodule
