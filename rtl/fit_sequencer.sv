// Iteration control of the fitter. We convert the seeds to the reference plane, run pass 1 on lane 0 behind the
// loader, then passes 2 and 3 on both lanes at two entries a cycle. Each pass ends when the solver (or its skip with
// fewer than three kept hits) and the rejection scan have both finished, and every step follows the units' valid and
// done pulses, except that the solve and the accumulator's resolve are timed by local copies that assertions hold
// equal to the units' own pulses. After pass 3 the track goes back to z = 0 and the result goes to the egress.
module fit_sequencer
  import hyacinth_cf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  candidate_start,
  input  logic [23:0]           seed_a,
  input  logic [23:0]           seed_b,
  input  logic [19:0]           seed_c,
  input  logic [19:0]           z_reference,
  input  logic                  candidate_end,
  input  logic [COUNT_BITS-1:0] loaded_count,
  input  logic [2:0]            end_flags,
  input  logic                  entry_written,

  output logic [1:0]            read_enable_next,
  output logic [INDEX_BITS-1:0] read_index_next [2],
  output logic [1:0]            issue_valid,
  output logic [1:0]            issue_kept,
  output logic [INDEX_BITS-1:0] issue_index [2],
  output logic [23:0]           track_offset,
  output logic [23:0]           track_slope,
  output logic [19:0]           track_curvature,
  input  logic [1:0]            product_valid,

  output logic                  accumulator_clear,
  output logic                  accumulator_resolve,
  input  logic                  sums_valid,
  output logic                  solve_start,
  input  logic                  solve_done,
  input  logic                  solve_ok,
  input  logic [23:0]           solved_offset,
  input  logic [23:0]           solved_slope,
  input  logic [19:0]           solved_curvature,

  output logic                  scan_start,
  output logic                  scan_count_valid,
  input  logic                  scan_done,
  input  logic [ENTRIES-1:0]    kept_mask,
  input  logic [COUNT_BITS-1:0] kept_count,
  input  logic [17:0]           chi_square,

  output logic                  result_valid_in,
  output logic [95:0]           result_data_in
);

  localparam logic [1:0] LAST_PASS = 2'd2;
  localparam int SOLVE_CYCLES = 29;

  logic [1:0]               pass_number;
  logic                     track_ready;
  logic [COUNT_BITS-1:0]    issue_pointer;
  logic [COUNT_BITS-1:0]    remaining;
  logic [1:0]               resolve_delay;
  logic                     sums_ready;
  logic [4:0]               solve_count;
  logic                     solve_finished;
  logic [2:0]               take_solved_track;
  logic [COUNT_BITS-1:0]    product_count;
  logic                     collecting;
  logic                     solve_pending;
  logic                     scan_pending;
  logic                     converting_result;
  logic                     fit_failure;

  logic                     solve_skip;
  logic                     pass_complete;
  logic                     next_pass;
  logic                     pass_start;
  logic                     result_start;
  logic                     paired;
  logic                     last_pass;
  logic [1:0]               stream_enable;
  logic [1:0]               issue_step;
  logic [COUNT_BITS-1:0]    remaining_base;
  logic [COUNT_BITS-1:0]    product_total;
  logic                     resolve_next;
  logic [2**INDEX_BITS-1:0] kept_padded;

  logic                     convert_start;
  logic                     convert_direction;
  logic [23:0]              convert_in_a;
  logic [23:0]              convert_in_b;
  logic [19:0]              convert_in_c;
  logic                     convert_done;
  logic [23:0]              convert_out_a;
  logic [23:0]              convert_out_b;
  logic [19:0]              convert_out_c;
  logic                     seed_converted;
  logic                     result_converted;
  logic [23:0]              next_offset;
  logic [23:0]              next_slope;
  logic [19:0]              next_curvature;

  logic                     track_clock;
  logic                     convert_clock_enable;
  logic                     convert_clock;

  // Pass hand-over
  // solve_start, the read selects, convert_start and result_valid_in are decoded from flops and not registered
  // again. A register on solve_start or the selects would cost three cycles of result latency (one per pass), and
  // small hit counts have none to spare. Their inputs are therefore kept local: sums_ready and solve_finished
  // repeat the accumulator's sums_valid and the solver's solve_done from our own counters.
  assign solve_start = sums_ready && kept_count >= COUNT_BITS'(3);
  assign solve_skip = sums_ready && kept_count < COUNT_BITS'(3);
  assign pass_complete = (solve_pending || scan_pending)
                      && !(solve_pending && !solve_finished && !solve_skip)
                      && !(scan_pending && !scan_done);
  assign last_pass = pass_number == LAST_PASS;
  assign next_pass = pass_complete && !last_pass;
  assign result_start = pass_complete && last_pass;
  assign pass_start = candidate_start || next_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_number <= '0;
      solve_pending <= 1'b0;
      scan_pending <= 1'b0;
      accumulator_clear <= 1'b0;
      scan_start <= 1'b0;
    end else begin
      if (candidate_start) begin
        pass_number <= '0;
      end else if (next_pass) begin
        pass_number <= pass_number + 1'b1;
      end
      solve_pending <= pass_start || (solve_pending && !solve_finished && !solve_skip);
      scan_pending <= pass_start || (scan_pending && !scan_done);
      accumulator_clear <= pass_start;
      scan_start <= pass_start;
    end
  end

  // Solve timing
  // The solver raises solve_done SOLVE_CYCLES cycles after solve_start, and a new start restarts it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_delay <= '0;
      solve_count <= '0;
    end else begin
      resolve_delay <= {resolve_delay[0], accumulator_resolve};
      if (solve_start) begin
        solve_count <= 5'(SOLVE_CYCLES - 1);
      end else if (solve_count != '0) begin
        solve_count <= solve_count - 1'b1;
      end
    end
  end

  assign sums_ready = resolve_delay[1];

  // One copy of the finish flag steers the pass logic and one each the three track registers. The copies are
  // equal on purpose, and keep on the process stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_finished <= 1'b0;
    end else begin
      solve_finished <= solve_count == 5'd1;
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_take_solved
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_solved_track[copy] <= 1'b0;
      end else begin
        take_solved_track[copy] <= solve_count == 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (sums_ready == sums_valid);
      assert (solve_finished == solve_done);
    end
  end

  // Candidate progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count_valid <= 1'b0;
      track_ready <= 1'b0;
      fit_failure <= 1'b0;
    end else if (candidate_start) begin
      scan_count_valid <= 1'b0;
      track_ready <= 1'b0;
      fit_failure <= 1'b0;
    end else begin
      scan_count_valid <= scan_count_valid || candidate_end;
      track_ready <= track_ready || seed_converted;
      fit_failure <= fit_failure || solve_skip || (solve_finished && !solve_ok);
    end
  end

  // Issue
  // Pass 1 issues each entry on lane 0 in the cycle after the loader writes it, and catches up one entry a cycle if
  // the seeds are converted late. Passes 2 and 3 issue even entries on lane 0 and odd entries on lane 1, starting in
  // the cycle the previous pass completes. remaining counts the entries not yet issued, of those written in pass 1
  // and of those loaded in passes 2 and 3, so that the enables need no comparison after next_pass.
  assign paired = pass_number != '0;
  assign stream_enable[0] = (remaining != '0 || (!paired && entry_written)) && (paired || track_ready || seed_converted);
  assign stream_enable[1] = paired && remaining > COUNT_BITS'(1);
  assign read_enable_next[0] = next_pass ? loaded_count != '0 : stream_enable[0];
  assign read_enable_next[1] = next_pass ? loaded_count > COUNT_BITS'(1) : stream_enable[1];
  assign read_index_next[0] = next_pass ? '0 : issue_pointer[INDEX_BITS-1:0];
  assign read_index_next[1] = next_pass ? INDEX_BITS'(1) : INDEX_BITS'(issue_pointer + 1'b1);
  assign issue_step = 2'(read_enable_next[0]) + 2'(read_enable_next[1]);
  assign remaining_base = next_pass ? loaded_count : remaining + COUNT_BITS'(!paired && entry_written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      remaining <= '0;
      issue_valid <= '0;
      issue_index <= '{default: '0};
    end else begin
      issue_pointer <= candidate_start ? '0 : (next_pass ? '0 : issue_pointer) + COUNT_BITS'(issue_step);
      remaining <= candidate_start ? '0 : remaining_base - COUNT_BITS'(issue_step);
      issue_valid <= read_enable_next;
      issue_index <= read_index_next;
    end
  end

  // The kept bit is read in the issue cycle so that a drop made by the scan that ends the previous pass is seen.
  assign kept_padded = (2**INDEX_BITS)'(kept_mask);
  assign issue_kept[0] = kept_padded[issue_index[0]];
  assign issue_kept[1] = kept_padded[issue_index[1]];

  // Products and resolve
  assign product_total = product_count + COUNT_BITS'(product_valid[0]) + COUNT_BITS'(product_valid[1]);
  assign resolve_next = collecting && scan_count_valid && product_total == loaded_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count <= '0;
      collecting <= 1'b0;
      accumulator_resolve <= 1'b0;
    end else begin
      product_count <= pass_start ? '0 : product_total;
      collecting <= pass_start || (collecting && !resolve_next);
      accumulator_resolve <= resolve_next;
    end
  end

  // Track
  // The conversion back to z = 0 can start in the cycle of the last solve_done, so it takes the solver's track
  // before the register has it.
  assign seed_converted = convert_done && !converting_result;
  assign result_converted = convert_done && converting_result;
  assign next_offset = take_solved_track[0] ? solved_offset : track_offset;
  assign next_slope = take_solved_track[1] ? solved_slope : track_slope;
  assign next_curvature = take_solved_track[2] ? solved_curvature : track_curvature;

  // Track clock
  // Every gate here also opens while rst_n is low. A simulation that starts with the reset already low sees
  // no falling edge, and would clear a flop behind a closed gate only on a clock edge.
  clock_gate u_track_gate (
    .clk       (clk),
    .enable    (convert_done || take_solved_track[0] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (track_clock)
  );

  always_ff @(posedge track_clock or negedge rst_n) begin
    if (!rst_n) begin
      track_offset <= '0;
      track_slope <= '0;
      track_curvature <= '0;
    end else if (seed_converted) begin
      track_offset <= convert_out_a;
      track_slope <= convert_out_b;
      track_curvature <= convert_out_c;
    end else begin
      track_offset <= next_offset;
      track_slope <= next_slope;
      track_curvature <= next_curvature;
    end
  end

  // Track conversions
  assign convert_start = candidate_start || result_start;
  assign convert_direction = converting_result || result_start;
  assign convert_in_a = convert_direction ? next_offset : seed_a;
  assign convert_in_b = convert_direction ? next_slope : seed_b;
  assign convert_in_c = convert_direction ? next_curvature : seed_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converting_result <= 1'b0;
    end else begin
      converting_result <= result_start || (converting_result && !convert_done);
    end
  end

  // Converter clock
  // The converter runs from the end of the last pass until its seed conversion for the next candidate is done, and
  // stops while the passes run. It must run between candidates, because a conversion squares the z_reference that
  // it took two cycles before convert_start. convert_start itself is too late for the gate, so the result
  // conversion is covered by the last pass's solve_finished, sums_ready and scan_done, one of which comes with
  // every pass completion.
  assign convert_clock_enable = (!solve_pending && !scan_pending) || !track_ready
                             || (last_pass && (solve_finished || sums_ready || scan_done));

  clock_gate u_convert_gate (
    .clk       (clk),
    .enable    (convert_clock_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (convert_clock)
  );

  track_converter u_converter (
    .clk           (convert_clock),
    .free_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .convert_start (convert_start),
    .direction     (convert_direction),
    .in_a          (convert_in_a),
    .in_b          (convert_in_b),
    .in_c          (convert_in_c),
    .z_reference   (z_reference),
    .convert_done  (convert_done),
    .out_a         (convert_out_a),
    .out_b         (convert_out_b),
    .out_c         (convert_out_c)
  );

  // Result
  assign result_valid_in = result_converted;
  assign result_data_in = {end_flags, fit_failure, kept_count, chi_square, convert_out_c, convert_out_b, convert_out_a};

endmodule
