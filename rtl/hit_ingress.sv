// Hit link ingress. A word is taken into the input slice and parsed in the next cycle into seeds, hit loads and the
// candidate's end. hit_ready comes from a flop, so we compute it from the parser's next state and the type of the
// word being taken in the same cycle. A seed a that arrives while hits are loading stays in the slice, ends the
// candidate, and starts the next one once the result has left and RUN is set.
module hit_ingress
  import hyacinth_cf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  hit_valid,
  output logic                  hit_ready,
  input  logic [31:0]           hit_data,

  input  logic                  run,
  input  logic [21:0]           cut_setting,
  input  logic [19:0]           zref_setting,
  input  logic                  result_accepted,

  output logic                  candidate_start,
  output logic [23:0]           seed_a,
  output logic [23:0]           seed_b,
  output logic [19:0]           seed_c,
  output logic [21:0]           cut,
  output logic [19:0]           z_reference,

  output logic                  load_valid,
  output logic [1:0]            load_station,
  output logic [7:0]            load_tube,
  output logic [9:0]            load_time,
  output logic [INDEX_BITS-1:0] load_index,

  output logic                  candidate_end,
  output logic [COUNT_BITS-1:0] loaded_count,
  output logic [2:0]            end_flags,
  output logic                  busy
);

  typedef enum logic [2:0] {
    IDLE,
    EXPECT_B,
    EXPECT_C,
    LOADING,
    WAIT_RESULT,
    HELD
  } parser_state_t;

  parser_state_t         state_q;
  parser_state_t         state_next;

  logic                  hit_ready_q;
  logic                  word_valid_q;
  logic [31:0]           word_q;
  logic                  take_word;
  logic                  consume;

  logic [1:0]            word_type;
  logic                  word_last;
  logic [1:0]            word_station;
  logic [1:0]            incoming_type;
  logic                  incoming_last;

  logic                  take_seed_a;
  logic                  take_seed_b;
  logic                  take_seed_c;
  logic                  load_hit;
  logic                  end_now;
  logic                  discard;
  logic                  cut_short;
  logic                  station_invalid;
  logic                  full;
  logic                  ready_next;

  logic                  result_left_q;
  logic                  framing_pending_q;
  logic                  framing_q;
  logic                  invalid_station_q;
  logic                  overflow_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  end_pending_q;

  logic                  candidate_start_q;
  logic [23:0]           seed_a_q;
  logic [23:0]           seed_b_q;
  logic [19:0]           seed_c_q;
  logic [21:0]           cut_q;
  logic [19:0]           z_reference_q;
  logic                  load_valid_q;
  logic [1:0]            load_station_q;
  logic [7:0]            load_tube_q;
  logic [9:0]            load_time_q;
  logic [INDEX_BITS-1:0] load_index_q;
  logic                  candidate_end_q;
  logic [COUNT_BITS-1:0] loaded_count_q;
  logic [2:0]            end_flags_q;
  logic                  busy_q;

  logic                  slice_clock;
  logic                  seed_a_clock;
  logic                  seed_b_clock;
  logic                  seed_c_clock;
  logic                  load_clock_enable;
  logic                  load_clock;
  logic                  end_clock;

  // Input slice
  assign take_word = hit_valid && hit_ready_q;

  // Every gate here also opens while rst_n is low. A simulation that starts with the reset already low sees
  // no falling edge, and would clear a flop behind a closed gate only on a clock edge.
  // hit_valid arrives too late for a clock gate enable, so the gate opens on hit_ready_q alone and the word is still
  // taken through the hold multiplexer.
  clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (hit_ready_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (slice_clock)
  );

  always_ff @(posedge slice_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
    end else if (take_word) begin
      word_q <= hit_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= take_word || (word_valid_q && !consume);
    end
  end

  // Result handshake
  // The result link is on the far edge of the block, so we take the acceptance through a flop first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_left_q <= 1'b0;
    end else begin
      result_left_q <= result_accepted;
    end
  end

  // Parser
  assign word_type = word_q[31:30];
  assign word_last = word_q[29];
  assign word_station = word_q[28:27];
  assign station_invalid = word_station == STATION_INVALID;
  assign full = count_q == COUNT_BITS'(ENTRIES);

  always_comb begin
    state_next = state_q;
    consume = 1'b0;
    take_seed_a = 1'b0;
    take_seed_b = 1'b0;
    take_seed_c = 1'b0;
    load_hit = 1'b0;
    end_now = 1'b0;
    discard = 1'b0;
    cut_short = 1'b0;

    case (state_q)
      IDLE: begin
        if (word_valid_q) begin
          consume = 1'b1;
          if (word_type == WORD_SEED_A) begin
            take_seed_a = 1'b1;
            state_next = EXPECT_B;
          end else begin
            discard = 1'b1;
          end
        end
      end

      EXPECT_B: begin
        if (word_valid_q) begin
          consume = 1'b1;
          if (word_type == WORD_SEED_B) begin
            take_seed_b = 1'b1;
            state_next = EXPECT_C;
          end else if (word_type == WORD_SEED_A) begin
            take_seed_a = 1'b1;
            discard = 1'b1;
          end else begin
            discard = 1'b1;
            state_next = IDLE;
          end
        end
      end

      EXPECT_C: begin
        if (word_valid_q) begin
          consume = 1'b1;
          if (word_type == WORD_SEED_C) begin
            take_seed_c = 1'b1;
            state_next = LOADING;
          end else if (word_type == WORD_SEED_A) begin
            take_seed_a = 1'b1;
            discard = 1'b1;
            state_next = EXPECT_B;
          end else begin
            discard = 1'b1;
            state_next = IDLE;
          end
        end
      end

      LOADING: begin
        if (word_valid_q) begin
          if (word_type == WORD_HIT) begin
            consume = 1'b1;
            load_hit = !station_invalid && !full;
            if (word_last) begin
              end_now = 1'b1;
              state_next = WAIT_RESULT;
            end
          end else begin
            // A seed a is left in the slice for the next candidate, while a seed b or c is dropped.
            consume = word_type != WORD_SEED_A;
            cut_short = 1'b1;
            end_now = 1'b1;
            state_next = WAIT_RESULT;
          end
        end
      end

      WAIT_RESULT: begin
        if (result_left_q && word_valid_q) begin
          state_next = HELD;
        end else if (result_left_q) begin
          state_next = IDLE;
        end
      end

      HELD: begin
        if (run) begin
          consume = 1'b1;
          take_seed_a = 1'b1;
          state_next = EXPECT_B;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Ready for the next cycle
  // The word taken now is parsed in state_next, so we decode its type here to know whether the parser will still
  // accept words afterwards. This keeps hit_ready low from the cycle after the word that ends a candidate.
  assign incoming_type = hit_data[31:30];
  assign incoming_last = hit_data[29];

  always_comb begin
    case (state_next)
      IDLE: begin
        ready_next = run || (take_word && incoming_type == WORD_SEED_A);
      end
      EXPECT_B: begin
        ready_next = !take_word || run || incoming_type == WORD_SEED_A || incoming_type == WORD_SEED_B;
      end
      EXPECT_C: begin
        ready_next = !take_word || run || incoming_type == WORD_SEED_A || incoming_type == WORD_SEED_C;
      end
      LOADING: begin
        ready_next = !take_word || (incoming_type == WORD_HIT && !incoming_last);
      end
      default: begin
        ready_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready_q <= 1'b0;
    end else begin
      hit_ready_q <= ready_next;
    end
  end

  // Candidate status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_pending_q <= 1'b0;
    end else if (take_seed_c) begin
      framing_pending_q <= 1'b0;
    end else if (discard) begin
      framing_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_q <= 1'b0;
      invalid_station_q <= 1'b0;
      overflow_q <= 1'b0;
      count_q <= '0;
    end else if (take_seed_c) begin
      framing_q <= framing_pending_q;
      invalid_station_q <= 1'b0;
      overflow_q <= 1'b0;
      count_q <= '0;
    end else if (state_q == LOADING && word_valid_q) begin
      if (cut_short) begin
        framing_q <= 1'b1;
      end
      if (word_type == WORD_HIT && station_invalid) begin
        invalid_station_q <= 1'b1;
      end
      if (word_type == WORD_HIT && !station_invalid && full) begin
        overflow_q <= 1'b1;
      end
      if (load_hit) begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  // Seeds and working settings
  clock_gate u_seed_a_gate (
    .clk       (clk),
    .enable    (take_seed_a || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (seed_a_clock)
  );

  clock_gate u_seed_b_gate (
    .clk       (clk),
    .enable    (take_seed_b || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (seed_b_clock)
  );

  clock_gate u_seed_c_gate (
    .clk       (clk),
    .enable    (take_seed_c || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (seed_c_clock)
  );

  always_ff @(posedge seed_a_clock or negedge rst_n) begin
    if (!rst_n) begin
      seed_a_q <= '0;
      cut_q <= '0;
      z_reference_q <= '0;
    end else begin
      seed_a_q <= word_q[23:0];
      cut_q <= cut_setting;
      z_reference_q <= zref_setting;
    end
  end

  always_ff @(posedge seed_b_clock or negedge rst_n) begin
    if (!rst_n) begin
      seed_b_q <= '0;
    end else begin
      seed_b_q <= word_q[23:0];
    end
  end

  always_ff @(posedge seed_c_clock or negedge rst_n) begin
    if (!rst_n) begin
      seed_c_q <= '0;
    end else begin
      seed_c_q <= word_q[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_start_q <= 1'b0;
    end else begin
      candidate_start_q <= take_seed_c;
    end
  end

  // Hit loads
  // The fields clock in every LOADING cycle with a word in the slice, and are read only beside load_valid.
  assign load_clock_enable = (state_q == LOADING && word_valid_q) || load_valid_q;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_clock_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
      load_station_q <= '0;
      load_tube_q <= '0;
      load_time_q <= '0;
      load_index_q <= '0;
    end else begin
      load_valid_q <= load_hit;
      load_station_q <= word_station;
      load_tube_q <= word_q[26:19];
      load_time_q <= word_q[9:0];
      load_index_q <= count_q[INDEX_BITS-1:0];
    end
  end

  // Candidate end
  // The end is one cycle behind the parse, so it follows the last load_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending_q <= 1'b0;
      candidate_end_q <= 1'b0;
    end else begin
      end_pending_q <= end_now;
      candidate_end_q <= end_pending_q;
    end
  end

  clock_gate u_end_gate (
    .clk       (clk),
    .enable    (end_pending_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (end_clock)
  );

  always_ff @(posedge end_clock or negedge rst_n) begin
    if (!rst_n) begin
      loaded_count_q <= '0;
      end_flags_q <= '0;
    end else begin
      loaded_count_q <= count_q;
      end_flags_q <= {framing_q, invalid_station_q, overflow_q};
    end
  end

  // Busy
  // A seed a being taken in counts at once, so STOPPED cannot rise while it waits in the slice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (state_next != IDLE && state_next != HELD) || (take_word && incoming_type == WORD_SEED_A);
    end
  end

  assign hit_ready = hit_ready_q;
  assign candidate_start = candidate_start_q;
  assign seed_a = seed_a_q;
  assign seed_b = seed_b_q;
  assign seed_c = seed_c_q;
  assign cut = cut_q;
  assign z_reference = z_reference_q;
  assign load_valid = load_valid_q;
  assign load_station = load_station_q;
  assign load_tube = load_tube_q;
  assign load_time = load_time_q;
  assign load_index = load_index_q;
  assign candidate_end = candidate_end_q;
  assign loaded_count = loaded_count_q;
  assign end_flags = end_flags_q;
  assign busy = busy_q;

endmodule
