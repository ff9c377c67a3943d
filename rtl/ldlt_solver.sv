// Solver of the 3x3 normal equations and the track update of one iteration. We scale the sums up or down to
// 17 bits in block floating point, so that the largest of S0, S2 and S4 has 15 significant bits (T likewise),
// factor the matrix as L D L^T with a table-seeded reciprocal per pivot, substitute back and add the scaled
// corrections to the track. Two pipelined multipliers issue from a fixed schedule. Each subtracts the rounded
// product from an addend inside its own adder, and a post stage only saturates the result before it is used.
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
//    9                        s2*r0          y1        f22      reciprocal(d1), pivot 1 test
//   10    e12*e12             t0*r0          y2a       l10
//   11    y1*e12                                       l20
//   12                                       cee       z0
//   13    cee*r1              e12*r1         cey
//   14    cey*r1              y1*r1
//   15                                       d2        l21
//   16                                       y2        z1       reciprocal(d2), pivot 2 test
//   20    y2*r2
//   22                                       x2                 prepare curvature update
//   23    z1 - x2*l21         z0 - x2*l20                       scale curvature correction
//   24    (x1 ready)                                            update curvature, prepare slope update
//   25    w - x1*l10                                   w        scale slope correction
//   26    (x0 ready)                                            update slope, prepare offset update
//   27                                                          scale offset correction
//   28                                                          update offset
//   29                                                          solve_done

module ldlt_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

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

  localparam int LAST_STEP = 28;

  // Steps in which a register group loads, each behind a gate of its own
  localparam logic [LAST_STEP:0] LOADING_STEPS = (LAST_STEP + 1)'((1 << 1) | (1 << 2) | (1 << 3) | (1 << 4) | (1 << 5)
                                                                 | (1 << 6) | (1 << 8) | (1 << 9) | (1 << 10)
                                                                 | (1 << 11) | (1 << 12) | (1 << 13) | (1 << 15)
                                                                 | (1 << 16) | (1 << 22) | (1 << 24) | (1 << 26)
                                                                 | (1 << 28));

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

  // Bit i is set when |value| >= 2^i. A negative value misses 2^i only when all bits from i up are ones and some
  // bit below i is set, so no negation is needed.
  function automatic logic [31:0] reached_powers(input logic signed [31:0] value);
    logic [31:0] reached;
    logic [31:0] upper;
    for (int i = 0; i < 32; i++) begin
      upper = 32'hFFFF_FFFF << i;
      if (value[31]) begin
        reached[i] = (value | ~upper) != '1 || (value & ~upper) == '0;
      end else begin
        reached[i] = (value & upper) != '0;
      end
    end
    return reached;
  endfunction

  // Bit length from the reached powers, which form a thermometer code
  function automatic logic [5:0] thermometer_count(input logic [31:0] reached);
    logic [5:0] count;
    int         low;
    int         high;
    for (int b = 0; b < 6; b++) begin
      count[b] = 1'b0;
      for (int m = 0; m < 32; m++) begin
        low = m * (2 << b) + (1 << b) - 1;
        high = (m + 1) * (2 << b) - 1;
        if (low < 32) begin
          count[b] = count[b] | (reached[low] && (high >= 32 || !reached[high]));
        end
      end
    end
    return count;
  endfunction

  logic [LAST_STEP:1] at;
  logic               failed;

  logic               solve_clock_enable;
  logic               solve_clock;
  logic               update_clock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LAST_STEP:1] step_clock;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               pivot_clock;
  logic               y2_clock;

  logic [5:0]         sums_length;
  logic [5:0]         rhs_length;
  logic [5:0]         sums_shift;
  logic [5:0]         rhs_shift;
  logic signed [6:0]  scale;

  logic [2:0]         normal_phase;
  logic [2:0]         normal_select [3][2];
  logic signed [31:0] normal_input [3];
  logic [5:0]         normal_shift [3];
  logic signed [16:0] normal_output [3];
  logic signed [16:0] s_normal [5];
  logic signed [16:0] t_normal [3];
  logic signed [16:0] s_normal_0;
  logic signed [16:0] s_normal_1;
  logic signed [16:0] s_normal_2;
  logic signed [16:0] s_normal_3;
  logic signed [16:0] s_normal_4;
  logic signed [16:0] t_normal_0;
  logic signed [16:0] t_normal_1;
  logic signed [16:0] t_normal_2;

  logic signed [20:0] c11, c12, c22, c1t, c2t, cee, cey;
  logic signed [17:0] l10, l20, l21;
  logic signed [17:0] pivot, e12, f22, y1, y2;
  logic signed [23:0] z0, z1, x2;

  logic               reciprocal_start;
  logic [16:0]        reciprocal_value;
  logic [15:0]        r;
  logic [4:0]         e;

  logic [4:0]         late_a0;
  logic [1:0]         late_a1;
  logic [6:0]         early_a0;
  logic [6:0]         early_a1;
  logic signed [23:0] early_operand_a [2];
  logic [1:0]         late_b0;
  logic [2:0]         late_b1;
  logic [4:0]         early_b0;
  logic               early_b1;
  logic signed [17:0] early_operand_b [2];
  logic [4:0]         select_shift [2];
  logic [4:0]         e_plus_1;
  logic [4:0]         e_plus_3;
  logic signed [23:0] issue_a [2];
  logic signed [17:0] issue_b [2];
  logic [4:0]         issue_shift [2];
  logic               subtract [2];
  logic [4:0]         addend_select0;
  logic [1:0]         addend_select1;
  logic signed [17:0] addend_source [2];
  logic signed [43:0] addend [2];
  logic signed [43:0] product [2];
  logic signed [23:0] difference [2];

  logic               limit_18 [2];
  logic               limit_24 [2];
  logic signed [27:0] post_result [2];

  logic signed [6:0]  update_place;
  logic [5:0]         update_shift;
  logic signed [23:0] update_track;
  logic signed [23:0] update_source;
  logic signed [51:0] update_scaled;
  logic [52:0]        update_extended;
  logic [52:0]        update_below;
  logic               update_round;
  logic signed [51:0] update_shifted;
  logic signed [25:0] update_correction;
  logic               update_carry;
  logic               update_overflow;
  logic               update_negative;
  logic signed [26:0] update_sum;
  logic signed [23:0] update_wide;
  logic signed [19:0] update_narrow;

  // Step flags
  // One flag per step instead of a counter, so every enable and select below starts at a flop without a decoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at <= '0;
      solve_done <= 1'b0;
    end else begin
      solve_done <= at[LAST_STEP];
      if (solve_start) begin
        at <= LAST_STEP'(1);
      end else begin
        at <= {at[LAST_STEP-1:1], 1'b0};
      end
    end
  end

  // Clock gates
  // The solve clock runs in steps 1 to 26 on a flag registered beside the step flags, which takes the last issue
  // (step 25) into the difference register. The flag is set in reset as well, because the operand selects have no
  // reset and must hold their idle zeros when the next solve starts. The track update runs in steps 22 to 27.
  // Every other group loads in one step of the schedule (two for the pivot and y2) and has a gate that opens only
  // then.
  // Every gate also opens while rst_n is low, since a simulation that starts with the reset already low sees no
  // falling edge and would clear a flop behind a closed gate only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_clock_enable <= 1'b1;
    end else begin
      solve_clock_enable <= solve_start || at[25:1] != '0;
    end
  end

  clock_gate u_solve_gate (
    .clk       (clk),
    .enable    (solve_clock_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (solve_clock)
  );

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (at[22] || at[23] || at[24] || at[25] || at[26] || at[27] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (update_clock)
  );

  for (genvar k = 1; k <= LAST_STEP; k++) begin : g_step_gate
    if (LOADING_STEPS[k]) begin : g_gate
      clock_gate u_gate (
        .clk       (clk),
        .enable    (at[k] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (step_clock[k])
      );
    end else begin : g_none
      assign step_clock[k] = 1'b0;
    end
  end

  clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (at[8] || at[15] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pivot_clock)
  );

  clock_gate u_y2_gate (
    .clk       (clk),
    .enable    (at[10] || at[16] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (y2_clock)
  );

  // Shift amounts
  // The model shifts by bit length - 15, to the left for small sums. We shift v * 2^15 to the right by the bit
  // length instead, which gives the same rounded value for both directions with one shifter. The sums hold still
  // from solve_start on, so the lengths are taken every cycle and need no load enable. These registers and the
  // shifters' copies stay on the free clock, because step 1 reads the load made in the solve_start cycle, and
  // solve_start arrives too late to open a gate.
  assign sums_length = thermometer_count(reached_powers(32'(s0)) | reached_powers(32'(s2)) | reached_powers(32'(s4)));
  assign rhs_length = thermometer_count(reached_powers(t0) | reached_powers(t1) | reached_powers(t2));

  always_ff @(posedge clk) begin
    sums_shift <= sums_length;
    rhs_shift <= rhs_length;
  end

  // Normalized sums
  // Three rounding shifters serve the eight sums over steps 1 to 3, in the order the schedule first reads them.
  // The phase is decoded a cycle early into one-hot input selects, one copy per shifter and half word, and each
  // shifter gets its own registered shift amount, so no single flop fans out to all 96 input bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_phase <= '0;
    end else begin
      normal_phase <= {normal_phase[1:0], solve_start};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_normal_select
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *)
      always_ff @(posedge solve_clock or negedge rst_n) begin
        if (!rst_n) begin
          normal_select[k][half] <= 3'b001;
        end else begin
          normal_select[k][half] <= {normal_phase[1] && !normal_phase[0], normal_phase[0],
                                     !normal_phase[0] && !normal_phase[1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    normal_shift[0] <= (normal_phase[0] || normal_phase[1]) ? rhs_length : sums_length;
    normal_shift[1] <= (normal_phase[1] && !normal_phase[0]) ? rhs_length : sums_length;
    normal_shift[2] <= sums_length;
  end

  function automatic logic signed [31:0] pick(input logic [2:0] select, input logic signed [31:0] first,
                                               input logic signed [31:0] second, input logic signed [31:0] third);
    return ({32{select[0]}} & first) | ({32{select[1]}} & second) | ({32{select[2]}} & third);
  endfunction

  always_comb begin
    normal_input[0] = {16'(pick(normal_select[0][1], 32'(s0), t0, t1) >> 16),
                       16'(pick(normal_select[0][0], 32'(s0), t0, t1))};
    normal_input[1] = {16'(pick(normal_select[1][1], 32'(s1), 32'(s3), t2) >> 16),
                       16'(pick(normal_select[1][0], 32'(s1), 32'(s3), t2))};
    normal_input[2] = {16'(pick(normal_select[2][1], 32'(s2), 32'(s4), 32'(s4)) >> 16),
                       16'(pick(normal_select[2][0], 32'(s2), 32'(s4), 32'(s4)))};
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

  // The operands load on three step clocks, so each is a register of its own. An array written on several clocks
  // would be read by synthesis as a memory that it cannot map.
  always_ff @(posedge step_clock[1]) begin
    s_normal_0 <= normal_output[0];
    s_normal_1 <= normal_output[1];
    s_normal_2 <= normal_output[2];
    scale <= $signed({1'b0, sums_shift}) - $signed({1'b0, rhs_shift});
  end

  always_ff @(posedge step_clock[2]) begin
    t_normal_0 <= normal_output[0];
    s_normal_3 <= normal_output[1];
    s_normal_4 <= normal_output[2];
  end

  always_ff @(posedge step_clock[3]) begin
    t_normal_1 <= normal_output[0];
    t_normal_2 <= normal_output[1];
  end

  assign s_normal = '{s_normal_0, s_normal_1, s_normal_2, s_normal_3, s_normal_4};
  assign t_normal = '{t_normal_0, t_normal_1, t_normal_2};

  // Reciprocal
  assign reciprocal_start = at[2] || at[9] || at[16];
  assign reciprocal_value = at[2] ? 17'(s_normal[0]) : 17'(pivot);

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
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
    end else if (at[2] && s_normal[0] < 17'sd1) begin
      failed <= 1'b1;
    end else if (at[9] && (pivot < 18'sd1 || (24'(pivot) <<< 6) < 24'(s_normal[2]))) begin
      failed <= 1'b1;
    end else if (at[16] && (pivot < 18'sd1 || (24'(pivot) <<< 6) < 24'(s_normal[4]))) begin
      failed <= 1'b1;
    end
  end

  // Operand selects
  // One-hot flops, loaded one step ahead of the issue for the sources read in the issue cycle and two steps ahead
  // for the registered early operands, so every operand is a plain AND-OR of flops.
  (* keep *)
  always_ff @(posedge solve_clock) begin
    late_a0 <= {at[24], at[22], at[13], at[12], at[1]};
    late_a1 <= {at[22], at[1]};
    early_a0 <= {at[18], at[9], at[8], at[6], at[5], at[4], at[1] || at[2]};
    early_a1 <= {at[12], at[11], at[8], at[7], at[5], at[4], at[1] || at[6]};
    late_b0 <= {at[5] || at[6] || at[7] || at[12] || at[13] || at[19], at[1]};
    late_b1 <= {at[5] || at[6] || at[7] || at[8] || at[9] || at[12] || at[13], at[2], at[1]};
    early_b0 <= {at[23], at[21], at[8] || at[9], at[2], at[1]};
    early_b1 <= at[21];
  end

  // Early operands
  // Sources that are ready a cycle before the issue are selected then and registered. Only what is written in the
  // cycle before the issue (s1, s2, t0, cee, cey, x2, x1) and the reciprocal are selected in the issue cycle.
  always_ff @(posedge solve_clock) begin
    early_operand_a[0] <= ({24{early_a0[0]}} & 24'(s_normal[2]))
                        | ({24{early_a0[1]}} & 24'(c11))
                        | ({24{early_a0[2]}} & 24'(c1t))
                        | ({24{early_a0[3]}} & 24'(c2t))
                        | ({24{early_a0[4]}} & 24'(e12))
                        | ({24{early_a0[5]}} & 24'(y1))
                        | ({24{early_a0[6]}} & 24'(y2));
    early_operand_a[1] <= ({24{early_a1[0]}} & 24'(s_normal[1]))
                        | ({24{early_a1[1]}} & 24'(c12))
                        | ({24{early_a1[2]}} & 24'(c22))
                        | ({24{early_a1[3]}} & 24'(s_normal[2]))
                        | ({24{early_a1[4]}} & 24'(t_normal[0]))
                        | ({24{early_a1[5]}} & 24'(e12))
                        | ({24{early_a1[6]}} & 24'(y1));
    early_operand_b[0] <= ({18{early_b0[0]}} & 18'(s_normal[2]))
                        | ({18{early_b0[1]}} & 18'(t_normal[0]))
                        | ({18{early_b0[2]}} & e12)
                        | ({18{early_b0[3]}} & l21)
                        | ({18{early_b0[4]}} & l10);
    early_operand_b[1] <= {18{early_b1}} & l20;
  end

  // Rounding shift of each product: 15, e, e + 1, e + 3, 14
  (* keep *)
  always_ff @(posedge solve_clock) begin
    select_shift[0] <= {at[22] || at[24], at[19], 1'b0, at[5] || at[6] || at[7] || at[12] || at[13],
                        at[1] || at[2] || at[3] || at[9] || at[10]};
    select_shift[1] <= {at[22], at[9] || at[13], at[7] || at[8] || at[12], at[5] || at[6], at[1] || at[2]};
  end

  // Subtractions and addend selects
  (* keep *)
  always_ff @(posedge solve_clock) begin
    subtract[0] <= at[5] || at[6] || at[7] || at[12] || at[13] || at[22] || at[24];
    subtract[1] <= at[5] || at[6] || at[22];
    addend_select0 <= {at[13], at[12], at[7], at[6], at[5]};
    addend_select1 <= {at[6], at[5]};
  end

  assign e_plus_1 = e + 5'd1;
  assign e_plus_3 = e + 5'd3;

  always_comb begin
    issue_a[0] = early_operand_a[0]
               | ({24{late_a0[0]}} & 24'(s_normal[1]))
               | ({24{late_a0[1]}} & 24'(cee))
               | ({24{late_a0[2]}} & 24'(cey))
               | ({24{late_a0[3]}} & x2)
               | ({24{late_a0[4]}} & difference[0]);
    issue_b[0] = early_operand_b[0]
               | ({18{late_b0[0]}} & 18'(s_normal[1]))
               | ({18{late_b0[1]}} & {2'b00, r});
    issue_a[1] = early_operand_a[1]
               | ({24{late_a1[0]}} & 24'(s_normal[1]))
               | ({24{late_a1[1]}} & x2);
    issue_b[1] = early_operand_b[1]
               | ({18{late_b1[0]}} & 18'(s_normal[2]))
               | ({18{late_b1[1]}} & 18'(t_normal[0]))
               | ({18{late_b1[2]}} & {2'b00, r});
    for (int k = 0; k < 2; k++) begin
      issue_shift[k] = ({5{select_shift[k][0]}} & 5'd15)
                     | ({5{select_shift[k][1]}} & e)
                     | ({5{select_shift[k][2]}} & e_plus_1)
                     | ({5{select_shift[k][3]}} & e_plus_3)
                     | ({5{select_shift[k][4]}} & 5'd14);
    end
  end

  // Addends
  // An addend enters the multiplier a cycle after its issue, shifted left by the rounding shift of the product.
  // The pivot-exponent cases are shifted here in the issue cycle. The register is zero in every other cycle,
  // which makes a plain product.
  assign addend_source[0] = ({18{addend_select0[0]}} & 18'(s_normal[2]))
                          | ({18{addend_select0[1]}} & 18'(t_normal[1]))
                          | ({18{addend_select0[2]}} & 18'(t_normal[2]))
                          | ({18{addend_select0[3]}} & f22)
                          | ({18{addend_select0[4]}} & y2);
  assign addend_source[1] = ({18{addend_select1[0]}} & 18'(s_normal[3]))
                          | ({18{addend_select1[1]}} & 18'(s_normal[4]));

  always_ff @(posedge solve_clock) begin
    addend[0] <= (44'(addend_source[0]) <<< e)
               | ({44{at[23]}} & (44'(z1) <<< 14))
               | ({44{at[25]}} & (44'(post_result[1]) <<< 14));
    addend[1] <= (44'(addend_source[1]) <<< e)
               | ({44{at[23]}} & (44'(z0) <<< 14));
  end

  for (genvar k = 0; k < 2; k++) begin : g_multiplier
    solver_multiplier #(
      .SATURATED_OUTPUT (k == 0)
    ) u_multiplier (
      .clk        (solve_clock),
      .operand_a  (issue_a[k]),
      .operand_b  (issue_b[k]),
      .negate     (subtract[k]),
      .shift      (issue_shift[k]),
      .addend     (addend[k]),
      .product    (product[k]),
      .difference (difference[k])
    );
  end

  // Post stage limits
  always_ff @(posedge solve_clock) begin
    limit_18[0] <= at[7] || at[8] || at[9] || at[14] || at[15];
    limit_24[0] <= at[21];
    limit_18[1] <= at[7] || at[8] || at[9] || at[10] || at[14];
    limit_24[1] <= at[11] || at[15];
  end

  // Post stage
  for (genvar k = 0; k < 2; k++) begin : g_post
    always_comb begin
      if (limit_18[k]) begin
        post_result[k] = 28'(clamp(45'(product[k]), 18));
      end else if (limit_24[k]) begin
        post_result[k] = 28'(clamp(45'(product[k]), 24));
      end else begin
        post_result[k] = 28'(product[k]);
      end
    end
  end

  // Post stage results
  always_ff @(posedge step_clock[4]) begin
    c11 <= 21'(post_result[0]);
    c12 <= 21'(post_result[1]);
  end

  always_ff @(posedge step_clock[5]) begin
    c22 <= 21'(post_result[0]);
    c1t <= 21'(post_result[1]);
  end

  always_ff @(posedge step_clock[6]) begin
    c2t <= 21'(post_result[0]);
  end

  always_ff @(posedge pivot_clock) begin
    pivot <= 18'(post_result[0]);
  end

  always_ff @(posedge step_clock[8]) begin
    e12 <= 18'(post_result[1]);
  end

  always_ff @(posedge step_clock[9]) begin
    y1 <= 18'(post_result[0]);
    f22 <= 18'(post_result[1]);
  end

  always_ff @(posedge y2_clock) begin
    y2 <= 18'(post_result[0]);
  end

  always_ff @(posedge step_clock[10]) begin
    l10 <= 18'(post_result[1]);
  end

  always_ff @(posedge step_clock[11]) begin
    l20 <= 18'(post_result[1]);
  end

  always_ff @(posedge step_clock[12]) begin
    cee <= 21'(post_result[0]);
    z0 <= 24'(post_result[1]);
  end

  always_ff @(posedge step_clock[13]) begin
    cey <= 21'(post_result[0]);
  end

  always_ff @(posedge step_clock[15]) begin
    l21 <= 18'(post_result[1]);
  end

  always_ff @(posedge step_clock[16]) begin
    z1 <= 24'(post_result[1]);
  end

  always_ff @(posedge step_clock[22]) begin
    x2 <= 24'(post_result[0]);
  end

  // Track update controls
  // Each update is prepared one step early. The model shifts a correction right by 2 + scale (3 + scale for the
  // slope), which ranges from -30 to 31. We shift x * 2^26 right by that amount plus 26 and limit it to 0..51,
  // because a left shift of 26 already saturates any nonzero correction and a right shift of 25 leaves zero.
  assign update_place = scale + (at[24] ? 7'sd29 : 7'sd28);

  always_ff @(posedge update_clock) begin
    if (update_place < 7'sd0) begin
      update_shift <= '0;
    end else if (update_place > 7'sd51) begin
      update_shift <= 6'd51;
    end else begin
      update_shift <= 6'(update_place);
    end
    if (at[23]) begin
      update_track <= 24'(track_curvature);
    end else if (at[25]) begin
      update_track <= track_slope;
    end else begin
      update_track <= track_offset;
    end
  end

  // Scaled correction
  // The model saturates each correction to 32 bits before the add. A correction outside 26 bits saturates the
  // track in its own direction anyway, so we flag that case and keep only the low 26 bits with the rounding bit.
  assign update_source = at[23] ? x2 : difference[0];
  assign update_scaled = {{2{update_source[23]}}, update_source, 26'd0};
  assign update_extended = {update_scaled, 1'b0};
  assign update_below = update_extended & ((53'd1 << update_shift) - 53'd1);
  assign update_round = update_extended[update_shift] && (!update_source[23] || update_below != '0);
  assign update_shifted = update_scaled >>> update_shift;

  always_ff @(posedge update_clock) begin
    update_correction <= update_shifted[25:0];
    update_carry <= update_round;
    update_overflow <= update_shifted[51:25] != '0 && update_shifted[51:25] != '1;
    update_negative <= update_source[23];
  end

  // Track update
  assign update_sum = 27'(update_track) + 27'(update_correction) + 27'($signed({1'b0, update_carry}));

  always_comb begin
    if (update_overflow) begin
      update_wide = update_negative ? 24'sh800000 : 24'sh7FFFFF;
      update_narrow = update_negative ? 20'sh80000 : 20'sh7FFFF;
    end else begin
      update_wide = 24'(clamp(45'(update_sum), 24));
      update_narrow = 20'(clamp(45'(update_sum), 20));
    end
  end

  always_ff @(posedge step_clock[24] or negedge rst_n) begin
    if (!rst_n) begin
      updated_curvature <= '0;
    end else begin
      updated_curvature <= failed ? track_curvature : update_narrow;
    end
  end

  always_ff @(posedge step_clock[26] or negedge rst_n) begin
    if (!rst_n) begin
      updated_slope <= '0;
    end else begin
      updated_slope <= failed ? track_slope : update_wide;
    end
  end

  always_ff @(posedge step_clock[LAST_STEP] or negedge rst_n) begin
    if (!rst_n) begin
      solve_ok <= 1'b0;
      updated_offset <= '0;
    end else begin
      solve_ok <= !failed;
      updated_offset <= failed ? track_offset : update_wide;
    end
  end

  // Done timing
  // The latency budget counts on solve_done exactly LAST_STEP + 1 cycles after solve_start, and the sequencer must
  // not start a solve while one runs. A reset inside a solve only drops its done.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!solve_done || $past(solve_start, LAST_STEP + 1));
      assert (!solve_start || at == '0);
    end
  end

endmodule
