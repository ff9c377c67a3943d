// The rejection unit holds the kept mask, which the loader sets from each entry's tube flag, and once per pass it
// scans the register file through read port 2, one entry a cycle, a cycle behind the lanes' write-backs. For every
// kept entry we form the weighted residual w r^2 in a five-stage pipeline and sum chi-square, and at the end of the
// scan we drop the first largest entry if it is above the cut and more than three entries are kept.
module rejection_unit
  import hyacinth_cf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           candidate_start,
  input  logic [21:0]                    cut,
  input  logic                           rf_load_write,
  input  logic [INDEX_BITS-1:0]          rf_load_index,
  input  logic                           rf_load_tube_flag,

  input  logic                           scan_start,
  input  logic [COUNT_BITS-1:0]          scan_count,
  input  logic                           scan_count_valid,
  input  logic [1:0]                     lane_write,

  output logic                           read_enable_next,
  output logic [INDEX_BITS-1:0]          read_index_next,
  input  logic [ENTRY_RESIDUAL_BITS-1:0] read_residual,
  input  logic [ENTRY_WEIGHT_BITS-1:0]   read_weight,

  output logic                           scan_done,
  output logic [17:0]                    chi_square,
  output logic [ENTRIES-1:0]             kept_mask,
  output logic [COUNT_BITS-1:0]          kept_count
);

  // Weighted residuals never reach the model's 2^22 - 1 limit (255 * 2^30 / 2^16 is below it), so we keep 22 bits
  // and leave out the clamp.
  localparam int WEIGHTED_BITS = 22;
  localparam int SCALED_BITS = ENTRY_RESIDUAL_BITS + ENTRY_WEIGHT_BITS;
  localparam int SUM_BITS = WEIGHTED_BITS + $clog2(ENTRIES);

  logic                          scanning;
  logic [COUNT_BITS-1:0]         written_count;
  logic [COUNT_BITS-1:0]         read_pointer;
  logic                          read_slot;
  logic [2**INDEX_BITS-1:0]      kept_padded;
  logic [5:0]                    stage_valid;
  logic                          finish;
  logic                          ending;
  logic                          drop;

  logic signed [ENTRY_RESIDUAL_BITS-1:0] residual_q;
  logic [ENTRY_WEIGHT_BITS-1:0]          weight_q;
  logic signed [ENTRY_RESIDUAL_BITS-1:0] residual_delayed_q;
  logic signed [SCALED_BITS-1:0]         scaled;
  logic signed [SCALED_BITS-1:0]         scaled_q;
  logic signed [ENTRY_RESIDUAL_BITS-1:0] scaled_residual_q;
  logic [WEIGHTED_BITS-1:0]              weighted;
  logic [WEIGHTED_BITS-1:0]              weighted_q;

  logic [SUM_BITS-1:0]           chi_sum;
  logic [SUM_BITS-1:0]           chi_dropped;
  logic [SUM_BITS-1:0]           chi_kept;
  logic [WEIGHTED_BITS-1:0]      largest;
  logic [INDEX_BITS-1:0]         worst_index;
  logic [INDEX_BITS-1:0]         accumulate_index;

  logic                          pipeline_clock;
  logic                          accumulate_clock;
  logic                          finish_clock;
  logic                          chi_square_clock;
  logic                          kept_clock_enable;
  logic                          kept_clock;

  // Read issue
  // An entry is read in the cycle after its write-back was presented. Lanes write in index order, so a count of
  // write-backs tells which entries hold this pass's residual. Entries that are not kept are not selected and read
  // as zero.
  assign kept_padded = (2**INDEX_BITS)'(kept_mask);
  assign read_slot = scanning && read_pointer < written_count;
  assign read_enable_next = read_slot && kept_padded[read_pointer[INDEX_BITS-1:0]];
  assign read_index_next = read_pointer[INDEX_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
      read_pointer <= '0;
    end else if (scan_start) begin
      written_count <= '0;
      read_pointer <= '0;
    end else begin
      written_count <= written_count + COUNT_BITS'(lane_write[0]) + COUNT_BITS'(lane_write[1]);
      read_pointer <= read_pointer + COUNT_BITS'(read_slot);
    end
  end

  // Weighted residual pipeline
  // We form w * r first and multiply by r again, so no stage holds a whole 16 x 16 product. Each product takes
  // two cycles in a rounding multiplier, and w * r comes out exact because it is formed from 2 w with a shift of 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], read_slot};
    end
  end

  // Every gate here also opens while rst_n is low. A simulation that starts with the reset already low sees
  // no falling edge, and would clear a flop behind a closed gate only on a clock edge.
  // Each stage clocks while its own valid bit is set, and entries that are not kept run through as zeros.
  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (|stage_valid[4:0] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    residual_q <= read_residual;
    weight_q <= read_weight;
    residual_delayed_q <= residual_q;
    scaled_q <= scaled;
    scaled_residual_q <= residual_delayed_q;
    weighted_q <= weighted;
  end

  rounding_multiplier #(
    .A_WIDTH      (ENTRY_RESIDUAL_BITS),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (ENTRY_WEIGHT_BITS + 1),
    .B_SIGNED     (1'b0),
    .SHIFT        (1),
    .RESULT_WIDTH (SCALED_BITS)
  ) u_scaled_multiplier (
    .clk           (pipeline_clock),
    .rst_n         (rst_n),
    .a             (residual_q),
    .b             ({weight_q, 1'b0}),
    .addend        ('0),
    .result        (scaled),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  rounding_multiplier #(
    .A_WIDTH      (SCALED_BITS),
    .A_SIGNED     (1'b1),
    .B_WIDTH      (ENTRY_RESIDUAL_BITS),
    .B_SIGNED     (1'b1),
    .SHIFT        (16),
    .RESULT_WIDTH (WEIGHTED_BITS)
  ) u_weighted_multiplier (
    .clk           (pipeline_clock),
    .rst_n         (rst_n),
    .a             (scaled_q),
    .b             (scaled_residual_q),
    .addend        ('0),
    .result        (weighted),
    .sum_high      (),
    .carry_high    (),
    .low_carry     ()
  );

  // Chi-square and first largest
  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (scan_start || stage_valid[5] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock or negedge rst_n) begin
    if (!rst_n) begin
      chi_sum <= '0;
      largest <= '0;
      worst_index <= '0;
      accumulate_index <= '0;
    end else if (scan_start) begin
      chi_sum <= '0;
      largest <= '0;
      worst_index <= '0;
      accumulate_index <= '0;
    end else begin
      chi_sum <= chi_sum + SUM_BITS'(weighted_q);
      accumulate_index <= accumulate_index + 1'b1;
      if (weighted_q > largest) begin
        largest <= weighted_q;
        worst_index <= accumulate_index;
      end
    end
  end

  // End of scan and drop
  // We register the drop decision and the reduced sum in the cycle the pipeline has drained, and a cycle later the
  // saturated chi-square and the kept-mask update go out together with scan_done.
  assign finish = scanning && scan_count_valid && read_pointer == scan_count && stage_valid == '0;
  assign chi_kept = drop ? chi_dropped : chi_sum;

  // finish is the deepest enable in this unit, a 6-bit equality of read_pointer and scan_count under three state
  // flops. We keep it, because a registered lookahead would need scan_count a cycle early from the ingress.
  clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (finish || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (finish_clock)
  );

  clock_gate u_chi_square_gate (
    .clk       (clk),
    .enable    (ending || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (chi_square_clock)
  );

  always_ff @(posedge finish_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
      chi_dropped <= '0;
    end else begin
      drop <= kept_count > COUNT_BITS'(3) && largest > cut;
      chi_dropped <= chi_sum - SUM_BITS'(largest);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      ending <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scanning <= scan_start || (scanning && !finish);
      ending <= finish;
      scan_done <= ending;
    end
  end

  always_ff @(posedge chi_square_clock or negedge rst_n) begin
    if (!rst_n) begin
      chi_square <= '0;
    end else begin
      chi_square <= |chi_kept[SUM_BITS-1:18] ? '1 : chi_kept[17:0];
    end
  end

  // Kept mask
  assign kept_clock_enable = candidate_start || rf_load_write || (ending && drop);

  clock_gate u_kept_gate (
    .clk       (clk),
    .enable    (kept_clock_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (kept_clock)
  );

  always_ff @(posedge kept_clock or negedge rst_n) begin
    if (!rst_n) begin
      kept_mask <= '0;
      kept_count <= '0;
    end else if (candidate_start) begin
      kept_mask <= '0;
      kept_count <= '0;
    end else if (rf_load_write) begin
      kept_mask[rf_load_index] <= rf_load_tube_flag;
      kept_count <= kept_count + COUNT_BITS'(rf_load_tube_flag);
    end else begin
      // Drop at the end of the scan, the only other reason the gate opens
      kept_mask[worst_index] <= 1'b0;
      kept_count <= kept_count - 1'b1;
    end
  end

endmodule
