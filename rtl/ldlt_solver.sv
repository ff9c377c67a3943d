// Solver of the 3x3 normal equations and the track update of one iteration. We scale the sums up or down to
// 17 bits in block floating point, so that the largest of S0, S2 and S4 has 15 significant bits (T likewise),
// factor the matrix as L D L^T with a table-seeded reciprocal per pivot, substitute back and add the scaled
// corrections to the track. Two pipelined multipliers issue from a fixed schedule, and every product goes
// through a post stage (shift by the pivot exponent, round, subtract, saturate) before it is used.
// The sums and the track at the inputs must stay unchanged from solve_start until solve_done.
//
// Schedule, by cycle after solve_start (the reciprocal starts at 2, 9, 16 and its result is ready at 6, 13, 20):
//
//   step  multiplier 0        multiplier 1   post 0    post 1   other
//    0                                                          shift amounts
//    1                                                          normalize s0, s1, s2
//    2    s1*s1               s1*s2                             reciprocal(s0), empty test, normalize t0, s3, s4
//    3    s2*s2               s1*t0                             normalize t1, t2
//    4    s2*t0                              c11       c12
//    5                                       c22       c1t
//    6    c11*r0              c12*r0         c2t
//    7    c1t*r0              c22*r0
//    8    c2t*r0              s1*r0          d1        e12
//    9    e12*e12             s2*r0          y1        f22      reciprocal(d1), pivot 1 test
//   10    y1*e12              t0*r0          y2a       l10
//   11                                       cee       l20
//   12                                       cey       z0
//   13    cee*r1              e12*r1
//   14    cey*r1              y1*r1
//   15                                       d2        l21
//   16                                       y2        z1       reciprocal(d2), pivot 2 test
//   20    y2*r2
//   22                                       x2                 prepare curvature update
//   23    x2*l21, fused z1    x2*l20                            update curvature
//   24    (x1 ready)                                            prepare slope update
//   25    x1*l10, fused w                              w        update slope
//   26    (x0 ready)                                            prepare offset update
//   27                                                          update offset
//   28                                                          solve_done

module ldlt_solver (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               solve_start,
  input  logic signed [27:0] s0,
  input  logic signed [27:0] s1,
  input  logic signed [27:0] s2,
  input  logic signed [27:0] s3,
  input  logic signed [27:0] s4,
  input  logic signed [31:0] t0,
  input  logic signed [31:0] t1,
  input  logic signed [31:0] t2,
  input  logic signed [23:0] track_offset,
  input  logic signed [23:0] track_slope,
  input  logic signed [19:0] track_curvature,

  output logic               solve_done,
  output logic               solve_ok,
  output logic signed [23:0] updated_offset,
  output logic signed [23:0] updated_slope,
  output logic signed [19:0] updated_curvature
);

  typedef enum logic [1:0] {
    LIMIT_NONE,
    LIMIT_18,
    LIMIT_24
  } limit_t;

  localparam logic [4:0] LAST_STEP = 5'd27;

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

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    return value[31] ? 32'(-value) : 32'(value);
  endfunction

  logic [4:0]         step;
  logic               running;
  logic               failed;

  logic [5:0]         sums_length;
  logic [5:0]         rhs_length;
  logic [5:0]         sums_shift;
  logic [5:0]         rhs_shift;
  logic signed [6:0]  scale;

  logic [2:0]         normal_phase;
  logic signed [31:0] normal_input [3];
  logic [5:0]         normal_shift [3];
  logic signed [16:0] normal_output [3];
  logic signed [16:0] s_normal [5];
  logic signed [16:0] t_normal [3];

  logic signed [20:0] c11, c12, c22, c1t, c2t, cee, cey;
  logic signed [17:0] l10, l20, l21;
  logic signed [17:0] pivot, e12, f22, y1, y2;
  logic signed [23:0] z0, z1, x2;
  logic signed [27:0] x0_partial;

  logic               reciprocal_start;
  logic [16:0]        reciprocal_value;
  logic [15:0]        r;
  logic [4:0]         e;

  logic signed [23:0] issue_a [2];
  logic signed [17:0] issue_b [2];
  logic               fused;
  logic signed [27:0] fused_addend;
  logic signed [43:0] product [2];
  logic signed [23:0] difference [2];

  logic [4:0]         post_shift_next [2];
  logic signed [23:0] post_addend_next [2];
  logic               post_subtract_next [2];
  limit_t             post_limit_next [2];
  logic [4:0]         post_shift [2];
  logic signed [23:0] post_addend [2];
  logic               post_subtract [2];
  limit_t             post_limit [2];
  logic signed [27:0] post_result [2];

  logic signed [6:0]  update_place;
  logic               update_from_x2;
  logic [5:0]         update_shift;
  logic signed [23:0] update_track;
  logic signed [23:0] update_source;
  logic signed [51:0] update_scaled;
  logic [52:0]        update_extended;
  logic [52:0]        update_below;
  logic               update_round;
  logic signed [51:0] update_shifted;
  logic               update_overflow;
  logic signed [26:0] update_sum;
  logic signed [23:0] update_wide;
  logic signed [19:0] update_narrow;

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      running <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      solve_done <= running && step == LAST_STEP;
      if (solve_start) begin
        step <= 5'd1;
        running <= 1'b1;
      end else if (running && step == LAST_STEP) begin
        step <= '0;
        running <= 1'b0;
      end else if (running) begin
        step <= step + 5'd1;
      end
    end
  end

  // Shift amounts
  // The model shifts by bit length - 15, to the left for small sums. We shift v * 2^15 to the right by the bit
  // length instead, which gives the same rounded value for both directions with one shifter.
  assign sums_length = bit_length(magnitude(32'(s0)) | magnitude(32'(s2)) | magnitude(32'(s4)));
  assign rhs_length = bit_length(magnitude(t0) | magnitude(t1) | magnitude(t2));

  always_ff @(posedge clk) begin
    if (solve_start) begin
      sums_shift <= sums_length;
      rhs_shift <= rhs_length;
    end
  end

  // Normalized sums
  // Three rounding shifters serve the eight sums over steps 1 to 3, in the order the schedule first reads them.
  // The phase flags mark steps 1 to 3 straight from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_phase <= '0;
    end else begin
      normal_phase <= {normal_phase[1:0], solve_start};
    end
  end

  always_comb begin
    normal_input = '{32'(s0), 32'(s1), 32'(s2)};
    normal_shift = '{sums_shift, sums_shift, sums_shift};
    if (normal_phase[1]) begin
      normal_input = '{t0, 32'(s3), 32'(s4)};
      normal_shift[0] = rhs_shift;
    end else if (normal_phase[2]) begin
      normal_input = '{t1, t2, 32'(s4)};
      normal_shift[0] = rhs_shift;
      normal_shift[1] = rhs_shift;
    end
  end

  // Round to nearest, ties away from zero, and saturate to 17 bits
  // The rounding bit is the last bit shifted out, and a negative value rounds up only when a lower bit is set.
  // Saturation is decided on the shifted value, so the increment stays 17 bits wide.
  for (genvar k = 0; k < 3; k++) begin : g_normalize
    logic signed [46:0] scaled;
    logic [47:0]        extended;
    logic [47:0]        below;
    logic               round_bit;
    logic signed [46:0] shifted;

    assign scaled = {normal_input[k], 15'd0};
    assign extended = {scaled, 1'b0};
    assign below = extended & ((48'd1 << normal_shift[k]) - 48'd1);
    assign round_bit = extended[normal_shift[k]] && (!scaled[46] || below != '0);
    assign shifted = scaled >>> normal_shift[k];

    always_comb begin
      if (!shifted[46] && (shifted[45:16] != '0 || &shifted[15:0])) begin
        normal_output[k] = 17'sh0FFFF;
      end else if (shifted[46] && !(&shifted[45:16])) begin
        normal_output[k] = 17'sh10000;
      end else begin
        normal_output[k] = shifted[16:0] + 17'(round_bit);
      end
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      5'd1: begin
        s_normal[0] <= normal_output[0];
        s_normal[1] <= normal_output[1];
        s_normal[2] <= normal_output[2];
        scale <= $signed({1'b0, sums_shift}) - $signed({1'b0, rhs_shift});
      end
      5'd2: begin
        t_normal[0] <= normal_output[0];
        s_normal[3] <= normal_output[1];
        s_normal[4] <= normal_output[2];
      end
      5'd3: begin
        t_normal[1] <= normal_output[0];
        t_normal[2] <= normal_output[1];
      end
      default: begin
      end
    endcase
  end

  // Reciprocal
  assign reciprocal_start = step == 5'd2 || step == 5'd9 || step == 5'd16;
  assign reciprocal_value = step == 5'd2 ? 17'(s_normal[0]) : 17'(pivot);

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (reciprocal_start),
    .value    (reciprocal_value),
    .mantissa (r),
    .exponent (e)
  );

  // Empty and pivot tests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
    end else if (solve_start) begin
      failed <= 1'b0;
    end else if (step == 5'd2 && s_normal[0] < 17'sd1) begin
      failed <= 1'b1;
    end else if (step == 5'd9 && (pivot < 18'sd1 || (24'(pivot) <<< 6) < 24'(s_normal[2]))) begin
      failed <= 1'b1;
    end else if (step == 5'd16 && (pivot < 18'sd1 || (24'(pivot) <<< 6) < 24'(s_normal[4]))) begin
      failed <= 1'b1;
    end
  end

  // Multiplier operands
  always_comb begin
    issue_a = '{default: '0};
    issue_b = '{default: '0};
    fused = 1'b0;
    case (step)
      5'd2: begin
        issue_a[0] = 24'(s_normal[1]);
        issue_b[0] = 18'(s_normal[1]);
        issue_a[1] = 24'(s_normal[1]);
        issue_b[1] = 18'(s_normal[2]);
      end
      5'd3: begin
        issue_a[0] = 24'(s_normal[2]);
        issue_b[0] = 18'(s_normal[2]);
        issue_a[1] = 24'(s_normal[1]);
        issue_b[1] = 18'(t_normal[0]);
      end
      5'd4: begin
        issue_a[0] = 24'(s_normal[2]);
        issue_b[0] = 18'(t_normal[0]);
      end
      5'd6: begin
        issue_a[0] = 24'(c11);
        issue_b[0] = $signed({2'b00, r});
        issue_a[1] = 24'(c12);
        issue_b[1] = $signed({2'b00, r});
      end
      5'd7: begin
        issue_a[0] = 24'(c1t);
        issue_b[0] = $signed({2'b00, r});
        issue_a[1] = 24'(c22);
        issue_b[1] = $signed({2'b00, r});
      end
      5'd8: begin
        issue_a[0] = 24'(c2t);
        issue_b[0] = $signed({2'b00, r});
        issue_a[1] = 24'(s_normal[1]);
        issue_b[1] = $signed({2'b00, r});
      end
      5'd9: begin
        issue_a[0] = 24'(e12);
        issue_b[0] = e12;
        issue_a[1] = 24'(s_normal[2]);
        issue_b[1] = $signed({2'b00, r});
      end
      5'd10: begin
        issue_a[0] = 24'(y1);
        issue_b[0] = e12;
        issue_a[1] = 24'(t_normal[0]);
        issue_b[1] = $signed({2'b00, r});
      end
      5'd13: begin
        issue_a[0] = 24'(cee);
        issue_b[0] = $signed({2'b00, r});
        issue_a[1] = 24'(e12);
        issue_b[1] = $signed({2'b00, r});
      end
      5'd14: begin
        issue_a[0] = 24'(cey);
        issue_b[0] = $signed({2'b00, r});
        issue_a[1] = 24'(y1);
        issue_b[1] = $signed({2'b00, r});
      end
      5'd20: begin
        issue_a[0] = 24'(y2);
        issue_b[0] = $signed({2'b00, r});
      end
      5'd23: begin
        issue_a[0] = x2;
        issue_b[0] = l21;
        fused = 1'b1;
        issue_a[1] = x2;
        issue_b[1] = l20;
      end
      5'd25: begin
        issue_a[0] = difference[0];
        issue_b[0] = l10;
        fused = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The fused addend is due one cycle after the issue.
  assign fused_addend = step == 5'd24 ? 28'(z1) : x0_partial;

  for (genvar k = 0; k < 2; k++) begin : g_multiplier
    solver_multiplier u_multiplier (
      .clk        (clk),
      .operand_a  (issue_a[k]),
      .operand_b  (issue_b[k]),
      .fused      (k == 0 ? fused : 1'b0),
      .addend     (fused_addend),
      .product    (product[k]),
      .difference (difference[k])
    );
  end

  // Post stage controls
  // Decoded one step early and registered, so the shifter select comes straight from flops.
  always_comb begin
    post_shift_next = '{default: '0};
    post_addend_next = '{default: '0};
    post_subtract_next = '{default: 1'b0};
    post_limit_next = '{default: LIMIT_NONE};
    case (step)
      5'd3, 5'd4, 5'd5: begin
        post_shift_next = '{default: 5'd15};
      end
      5'd7: begin
        post_shift_next = '{default: e};
        post_subtract_next = '{default: 1'b1};
        post_limit_next = '{default: LIMIT_18};
        post_addend_next[0] = 24'(s_normal[2]);
        post_addend_next[1] = 24'(s_normal[3]);
      end
      5'd8: begin
        post_shift_next = '{default: e};
        post_subtract_next = '{default: 1'b1};
        post_limit_next = '{default: LIMIT_18};
        post_addend_next[0] = 24'(t_normal[1]);
        post_addend_next[1] = 24'(s_normal[4]);
      end
      5'd9: begin
        post_shift_next[0] = e;
        post_subtract_next[0] = 1'b1;
        post_limit_next[0] = LIMIT_18;
        post_addend_next[0] = 24'(t_normal[2]);
        post_shift_next[1] = e + 5'd1;
        post_limit_next[1] = LIMIT_18;
      end
      5'd10: begin
        post_shift_next = '{5'd15, e + 5'd1};
        post_limit_next[1] = LIMIT_18;
      end
      5'd11: begin
        post_shift_next = '{5'd15, e + 5'd3};
        post_limit_next[1] = LIMIT_24;
      end
      5'd14: begin
        post_shift_next = '{e, e + 5'd1};
        post_subtract_next[0] = 1'b1;
        post_limit_next = '{default: LIMIT_18};
        post_addend_next[0] = 24'(f22);
      end
      5'd15: begin
        post_shift_next = '{e, e + 5'd3};
        post_subtract_next[0] = 1'b1;
        post_limit_next = '{LIMIT_18, LIMIT_24};
        post_addend_next[0] = 24'(y2);
      end
      5'd21: begin
        post_shift_next[0] = e + 5'd3;
        post_limit_next[0] = LIMIT_24;
      end
      5'd24: begin
        post_shift_next[1] = 5'd14;
        post_subtract_next[1] = 1'b1;
        post_addend_next[1] = z0;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    post_shift <= post_shift_next;
    post_addend <= post_addend_next;
    post_subtract <= post_subtract_next;
    post_limit <= post_limit_next;
  end

  // Post stage
  // To subtract base + round_bit we add the complement of base with a carry in of 1 - round_bit, so the shifter
  // is followed by a single adder.
  for (genvar k = 0; k < 2; k++) begin : g_post
    logic [44:0]        extended;
    logic [44:0]        below;
    logic               round_bit;
    logic signed [44:0] base;
    logic signed [44:0] term;
    logic signed [44:0] total;

    assign extended = {product[k], 1'b0};
    assign below = extended & ((45'd1 << post_shift[k]) - 45'd1);
    assign round_bit = extended[{1'b0, post_shift[k]}] && (!product[k][43] || below != '0);
    assign base = 45'(product[k] >>> post_shift[k]);
    assign term = base ^ {45{post_subtract[k]}};
    assign total = 45'(post_addend[k]) + term + 45'(round_bit ^ post_subtract[k]);

    always_comb begin
      case (post_limit[k])
        LIMIT_18: post_result[k] = 28'(clamp(total, 18));
        LIMIT_24: post_result[k] = 28'(clamp(total, 24));
        default:  post_result[k] = 28'(total);
      endcase
    end
  end

  // Post stage results
  always_ff @(posedge clk) begin
    case (step)
      5'd4: begin
        c11 <= 21'(post_result[0]);
        c12 <= 21'(post_result[1]);
      end
      5'd5: begin
        c22 <= 21'(post_result[0]);
        c1t <= 21'(post_result[1]);
      end
      5'd6: begin
        c2t <= 21'(post_result[0]);
      end
      5'd8: begin
        pivot <= 18'(post_result[0]);
        e12 <= 18'(post_result[1]);
      end
      5'd9: begin
        y1 <= 18'(post_result[0]);
        f22 <= 18'(post_result[1]);
      end
      5'd10: begin
        y2 <= 18'(post_result[0]);
        l10 <= 18'(post_result[1]);
      end
      5'd11: begin
        cee <= 21'(post_result[0]);
        l20 <= 18'(post_result[1]);
      end
      5'd12: begin
        cey <= 21'(post_result[0]);
        z0 <= 24'(post_result[1]);
      end
      5'd15: begin
        pivot <= 18'(post_result[0]);
        l21 <= 18'(post_result[1]);
      end
      5'd16: begin
        y2 <= 18'(post_result[0]);
        z1 <= 24'(post_result[1]);
      end
      5'd22: begin
        x2 <= 24'(post_result[0]);
      end
      5'd25: begin
        x0_partial <= post_result[1];
      end
      default: begin
      end
    endcase
  end

  // Track update controls
  // Each update is prepared one step early. The model shifts a correction right by 2 + scale (3 + scale for the
  // slope), which ranges from -30 to 31. We shift x * 2^26 right by that amount plus 26 and limit it to 0..51,
  // because a left shift of 26 already saturates any nonzero correction and a right shift of 25 leaves zero.
  assign update_place = scale + (step == 5'd24 ? 7'sd29 : 7'sd28);

  always_ff @(posedge clk) begin
    update_from_x2 <= step == 5'd22;
    if (update_place < 7'sd0) begin
      update_shift <= '0;
    end else if (update_place > 7'sd51) begin
      update_shift <= 6'd51;
    end else begin
      update_shift <= 6'(update_place);
    end
    case (step)
      5'd22:   update_track <= 24'(track_curvature);
      5'd24:   update_track <= track_slope;
      default: update_track <= track_offset;
    endcase
  end

  // Track update
  // The model saturates each correction to 32 bits before the add. A correction outside 26 bits saturates the
  // track in its own direction anyway, so we flag that case and add only the low 26 bits with the rounding bit.
  assign update_source = update_from_x2 ? x2 : difference[0];
  assign update_scaled = {{2{update_source[23]}}, update_source, 26'd0};
  assign update_extended = {update_scaled, 1'b0};
  assign update_below = update_extended & ((53'd1 << update_shift) - 53'd1);
  assign update_round = update_extended[update_shift] && (!update_source[23] || update_below != '0);
  assign update_shifted = update_scaled >>> update_shift;
  assign update_overflow = update_shifted[51:25] != '0 && update_shifted[51:25] != '1;
  assign update_sum = 27'(update_track) + 27'($signed(update_shifted[25:0])) + 27'($signed({1'b0, update_round}));

  always_comb begin
    if (update_overflow) begin
      update_wide = update_source[23] ? 24'sh800000 : 24'sh7FFFFF;
      update_narrow = update_source[23] ? 20'sh80000 : 20'sh7FFFF;
    end else begin
      update_wide = 24'(clamp(45'(update_sum), 24));
      update_narrow = 20'(clamp(45'(update_sum), 20));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_ok <= 1'b0;
      updated_offset <= '0;
      updated_slope <= '0;
      updated_curvature <= '0;
    end else begin
      if (step == 5'd23) begin
        updated_curvature <= failed ? track_curvature : update_narrow;
      end
      if (step == 5'd25) begin
        updated_slope <= failed ? track_slope : update_wide;
      end
      if (step == LAST_STEP) begin
        updated_offset <= failed ? track_offset : update_wide;
        solve_ok <= !failed;
      end
    end
  end

endmodule
