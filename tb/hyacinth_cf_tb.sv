// Self-checking top-level testbench of hyacinth_cf
module hyacinth_cf_tb;

  import hyacinth_cf_pkg::ENTRIES;

  // Register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] CUT_ADDRESS = 16'h000C;
  localparam logic [15:0] ZREF_ADDRESS = 16'h0010;
  localparam logic [15:0] RESULTS_ADDRESS = 16'h0014;
  localparam logic [15:0] ERRORS_ADDRESS = 16'h0018;
  localparam logic [15:0] KEPT_ADDRESS = 16'h001C;
  localparam logic [15:0] LOADED_ADDRESS = 16'h0020;
  localparam logic [15:0] REVISION_ADDRESS = 16'h0024;

  localparam logic [31:0] ID_VALUE = 32'h4843_4631;
  localparam logic [31:0] REVISION_VALUE = 32'h0101_0000;
  localparam logic [31:0] CUT_MASK = 32'h003F_FFFF;
  localparam logic [31:0] ZREF_MASK = 32'h000F_FFFF;
  localparam logic [31:0] STATUS_RUN = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_STOPPED = 32'h4;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Case records
  localparam logic [7:0] RECORD_GEOMETRY = 8'h01;
  localparam logic [7:0] RECORD_RT = 8'h02;
  localparam logic [7:0] RECORD_CUT = 8'h03;
  localparam logic [7:0] RECORD_ZREF = 8'h04;
  localparam logic [7:0] RECORD_WORD = 8'h05;
  localparam logic [7:0] RECORD_RESULT = 8'h06;
  localparam logic [7:0] RECORD_RUN = 8'h07;
  localparam logic [7:0] RECORD_KEPT = 8'h08;
  localparam logic [7:0] RECORD_ENTRY = 8'h09;
  localparam logic [7:0] RECORD_LOADED = 8'h0A;
  localparam logic [7:0] RECORD_WAIT = 8'h0B;

  localparam int MAX_RECORDS = 8192;
  localparam int WATCHDOG_CYCLES = 300_000;
  localparam int WAIT_CYCLES = 20_000;
  localparam int AXI_WAIT_CYCLES = 2_000;
  localparam int ERROR_LIMIT = 25;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [31:0] hit_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [95:0] res_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hyacinth_cf dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // axi_clk toggles in the same statement group as the rising edge of clk, so both
  // domains see one time step per rising edge and no delta-cycle skew between them.
  real period_ns = 7.27;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 7.27;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Run state
  string test_name = "basic";
  int unsigned seed = 1;
  logic [31:0] expected_revision = REVISION_VALUE;
  bit stall_mode = 1'b0;
  int error_count = 0;
  bit finished = 1'b0;
  bit measure_latency = 1'b0;
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % 32'(limit));
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("[%0.2f ns] ERROR: %s", $realtime, text);
    if (error_count == ERROR_LIMIT)
      $display("[%0.2f ns] further errors are counted but not printed", $realtime);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0.2f ns] %s: %0d cycles, %0d results, %0d errors", $realtime, test_name, cycle,
             results_total, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A fatal error ends the run in the next time step, from a process of its own.
  bit abort_run = 1'b0;

  function automatic void fail_now(string text);
    report_error(text);
    abort_run = 1'b1;
  endfunction

  initial begin
    wait (abort_run);
    finish_run();
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail_now($sformatf("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES));
  end

  // Case file
  logic [127:0] records [MAX_RECORDS];
  int record_count = 0;
  int first_word_record = 0;
  int candidate_records[$];
  logic [47:0] geometry_words [3][256];
  logic [31:0] rt_words [3][256];
  bit geometry_used [3][256];
  bit rt_used [3][256];
  bit load_all_tables = 1'b0;

  // Words that the tests read back or overwrite, in every station and both tables
  localparam int PROBES = 15;
  localparam int PROBE_INDEX[PROBES] = '{0, 1, 3, 5, 9, 10, 36, 37, 38, 76, 77, 78, 100, 200, 255};
  logic [31:0] case_cut = CUT_MASK;
  logic [31:0] case_zref = '0;

  task automatic load_case(string name);
    string path;
    logic [7:0] kind;
    bit cut_seen;
    bit zref_seen;

    path = {"tests/cases/", name, ".mem"};
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    $readmemh(path, records);

    record_count = 0;
    while (record_count < MAX_RECORDS && records[record_count] != '0)
      record_count++;
    if (record_count == 0)
      fail_now($sformatf("case %s has no records", path));
    if (record_count == MAX_RECORDS)
      fail_now($sformatf("case %s has no end record", path));

    for (int station = 0; station < 3; station++)
      for (int index = 0; index < 256; index++) begin
        geometry_used[station][index] = 1'b0;
        rt_used[station][index] = 1'b0;
      end
    for (int station = 0; station < 3; station++)
      foreach (PROBE_INDEX[i]) begin
        geometry_used[station][PROBE_INDEX[i]] = 1'b1;
        rt_used[station][PROBE_INDEX[i]] = 1'b1;
      end

    first_word_record = record_count;
    candidate_records.delete();
    cut_seen = 1'b0;
    zref_seen = 1'b0;
    for (int i = 0; i < record_count; i++) begin
      kind = records[i][127:120];
      if (kind == RECORD_WORD && first_word_record == record_count)
        first_word_record = i;
      if (kind == RECORD_WORD && records[i][31:30] == 2'b01)
        candidate_records.push_back(i);
      if (kind == RECORD_WORD && records[i][31:30] == 2'b00 && records[i][28:27] != 2'd3) begin
        geometry_used[records[i][28:27]][records[i][26:19]] = 1'b1;
        rt_used[records[i][28:27]][records[i][9:2]] = 1'b1;
      end
      if (kind == RECORD_GEOMETRY)
        geometry_words[records[i][113:112]][records[i][103:96]] = records[i][47:0];
      if (kind == RECORD_RT)
        rt_words[records[i][113:112]][records[i][103:96]] = records[i][31:0];
      if (kind == RECORD_CUT && !cut_seen) begin
        case_cut = {10'b0, records[i][21:0]};
        cut_seen = 1'b1;
      end
      if (kind == RECORD_ZREF && !zref_seen) begin
        case_zref = {12'b0, records[i][19:0]};
        zref_seen = 1'b1;
      end
    end
    $display("[%0.2f ns] case %s: %0d records, %0d candidates", $realtime, path, record_count,
             candidate_records.size());
  endtask

  // Reset windows
  // The core reset reaches the logic on the fifth clk edge that samples rst_n low, and
  // the AXI reset on the third axi_clk edge. Outputs are judged from the following edge
  // until one edge after the release has reached the flops. The AXI window counts from
  // the first low sample, because a pulse of one axi_clk cycle is released before the
  // domain reset has even begun.
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int axi_low_edges = 0;
  int axi_high_edges = 1000;
  int axi_reset_age = 1000;
  bit core_window = 1'b0;
  bit core_reset_acted = 1'b0;
  bit axi_window = 1'b0;
  bit core_settled = 1'b0;
  bit axi_settled = 1'b0;

  // Hit link
  logic [31:0] hit_queue[$];
  bit hit_taken = 1'b0;
  int hit_gap = 0;
  int hit_words_accepted = 0;
  int hit_gaps = 0;

  always @(negedge clk) begin
    if (hit_valid && hit_taken) begin
      if (hit_queue.size() != 0)
        void'(hit_queue.pop_front());
      hit_valid = 1'b0;
      if (stall_mode && random_below(4) == 0) begin
        hit_gap = 1 + random_below(6);
        hit_gaps++;
      end
    end

    if (!rst_n)
      hit_valid = 1'b0;

    if (!hit_valid) begin
      if (hit_gap > 0) begin
        hit_gap--;
      end else if (rst_n && hit_queue.size() != 0) begin
        hit_data = hit_queue[0];
        hit_valid = 1'b1;
      end
    end
  end

  // Result link
  logic [95:0] expected_queue[$];
  int results_total = 0;
  int result_waits = 0;
  int results_since_reset = 0;
  int flagged_since_reset = 0;

  // In the stalls run, res_ready drops for bursts of up to 24 cycles.
  int result_hold = 0;

  always @(negedge clk) begin
    if (result_hold > 0)
      result_hold--;
    else if (stall_mode && random_below(6) == 0)
      result_hold = 1 + random_below(24);
    res_ready = result_hold == 0;
  end

  function automatic string result_fields(logic [95:0] word);
    return $sformatf("a %0d b %0d c %0d chi2 %0d kept %0d status %b", $signed(word[23:0]),
                     $signed(word[47:24]), $signed(word[67:48]), word[85:68], word[91:86],
                     word[95:92]);
  endfunction

  bit mismatch_printed = 1'b0;

  task automatic compare_result(logic [95:0] actual);
    logic [95:0] expected;

    if (expected_queue.size() == 0) begin
      report_error($sformatf("result %0d arrived with none expected: %s", results_total,
                             result_fields(actual)));
      return;
    end
    expected = expected_queue.pop_front();
    if (actual === expected)
      return;

    report_error($sformatf("result %0d differs from the model", results_total));
    if (!mismatch_printed) begin
      mismatch_printed = 1'b1;
      $display("  field     expected      actual");
      $display("  a         %9d  %9d", $signed(expected[23:0]), $signed(actual[23:0]));
      $display("  b         %9d  %9d", $signed(expected[47:24]), $signed(actual[47:24]));
      $display("  c         %9d  %9d", $signed(expected[67:48]), $signed(actual[67:48]));
      $display("  chi2      %9d  %9d", expected[85:68], actual[85:68]);
      $display("  kept      %9d  %9d", expected[91:86], actual[91:86]);
      $display("  status         %b       %b  (framing, invalid station, overflow, fit failure)",
               expected[95:92], actual[95:92]);
    end
  endtask

  // Latency of each candidate
  longint unsigned first_hit_cycle = 0;
  bit first_hit_seen = 1'b0;
  int candidate_hits = 0;
  longint unsigned latency_start[$];
  int latency_hits[$];
  int latency_margin = 1 << 30;
  real traffic_start_ns = 0.0;
  real traffic_end_ns = 0.0;
  int worst_latency = 0;
  int worst_latency_hits = 0;

  task automatic track_hit_word(logic [31:0] word);
    if (word[31:30] == 2'b01) begin
      first_hit_seen = 1'b0;
      candidate_hits = 0;
    end else if (word[31:30] == 2'b00) begin
      if (!first_hit_seen) begin
        first_hit_seen = 1'b1;
        first_hit_cycle = cycle;
      end
      if (traffic_start_ns == 0.0)
        traffic_start_ns = $realtime;
      if (word[28:27] != 2'd3 && candidate_hits < ENTRIES)
        candidate_hits++;
      if (word[29]) begin
        latency_start.push_back(first_hit_cycle);
        latency_hits.push_back(candidate_hits);
        first_hit_seen = 1'b0;
        candidate_hits = 0;
      end
    end
  endtask

  task automatic track_result_latency();
    int latency;
    int hits;
    int margin;

    if (latency_start.size() == 0) begin
      report_error("a result has no candidate to measure its latency from");
      return;
    end
    latency = int'(cycle - latency_start.pop_front());
    traffic_end_ns = $realtime;
    hits = latency_hits.pop_front();
    margin = (5 * hits + 280) / 2 - latency;
    if (margin < latency_margin) begin
      latency_margin = margin;
      worst_latency = latency;
      worst_latency_hits = hits;
    end
  endtask

  // Framing of the hit link
  // A mirror of the parser states, enough to know when a candidate has ended and the link
  // must hold off until its result has been accepted. hit_ready comes from a flop, so a
  // seed a that ends a candidate while it loads can only be held after the port takes it.
  // Nothing else may be accepted until the result has left, and the held seed a then
  // opens the next candidate.
  typedef enum {
    LINK_IDLE,
    LINK_SEED_B,
    LINK_SEED_C,
    LINK_LOADING,
    LINK_WAIT_RESULT,
    LINK_HELD_SEED
  } link_state_t;

  link_state_t link_state = LINK_IDLE;

  task automatic track_framing(logic [31:0] word);
    case (link_state)
      LINK_IDLE:
        if (word[31:30] == 2'b01)
          link_state = LINK_SEED_B;
      LINK_SEED_B:
        link_state = word[31:30] == 2'b10 ? LINK_SEED_C :
                     word[31:30] == 2'b01 ? LINK_SEED_B : LINK_IDLE;
      LINK_SEED_C:
        link_state = word[31:30] == 2'b11 ? LINK_LOADING :
                     word[31:30] == 2'b01 ? LINK_SEED_B : LINK_IDLE;
      LINK_LOADING:
        if (word[31:30] == 2'b01)
          link_state = LINK_HELD_SEED;
        else if (word[31:30] != 2'b00 || word[29])
          link_state = LINK_WAIT_RESULT;
      LINK_WAIT_RESULT, LINK_HELD_SEED:
        report_error("a hit link word was accepted before the result of the previous candidate left");
    endcase
  endtask

  task automatic track_result_framing();
    if (link_state == LINK_WAIT_RESULT)
      link_state = LINK_IDLE;
    else if (link_state == LINK_HELD_SEED)
      link_state = LINK_SEED_B;
    else
      report_error("a result was accepted with no candidate ended");
  endtask

  // AXI transaction tracking
  bit write_address_open = 1'b0;
  bit write_data_open = 1'b0;
  bit read_open = 1'b0;

  // Monitor
  // Everything here samples the values that the DUT flops see at the rising edge of clk.
  logic hit_valid_last = 1'b0;
  logic hit_ready_last = 1'b0;
  logic [31:0] hit_data_last = '0;
  logic res_valid_last = 1'b0;
  logic res_ready_last = 1'b0;
  logic [95:0] res_data_last = '0;
  logic [4:0] axi_valid_last = '0;
  logic [4:0] axi_ready_last = '0;
  logic [15:0] awaddr_last = '0;
  logic [15:0] araddr_last = '0;
  logic [35:0] wchannel_last = '0;
  logic [1:0] bresp_last = '0;
  logic [33:0] rchannel_last = '0;
  logic bvalid_previous = 1'b0;
  logic rvalid_previous = 1'b0;

  always @(posedge clk) begin
    bit axi_edge;
    bit core_protocol;
    bit axi_protocol;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;

    axi_edge = axi_clk;

    // reset windows
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0 && core_low_edges < 5)
        report_error($sformatf("rst_n was low for %0d clk edges only", core_low_edges));
      core_high_edges++;
      core_low_edges = 0;
    end
    core_window = (!rst_n && core_low_edges >= 6) || (rst_n && core_high_edges <= 6);

    // Until the first reset has reached the logic, the outputs hold whatever the flops
    // powered up with, so results are judged only after it.
    if (!rst_n && core_low_edges >= 6)
      core_reset_acted = 1'b1;
    core_protocol = rst_n && core_high_edges > 8;
    if (core_high_edges == 12)
      core_settled = 1'b1;
    if (!rst_n)
      core_settled = 1'b0;

    if (axi_edge) begin
      if (!axi_rst_n) begin
        axi_reset_age = axi_low_edges == 0 ? 1 : axi_reset_age + 1;
        axi_low_edges++;
        axi_high_edges = 0;
      end else begin
        if (axi_reset_age < 1000)
          axi_reset_age++;
        axi_high_edges++;
        axi_low_edges = 0;
      end
      axi_window = axi_reset_age >= 4 && (!axi_rst_n || axi_high_edges <= 4);
      axi_settled = axi_rst_n && axi_high_edges > 6;
    end
    axi_protocol = axi_rst_n && axi_high_edges > 4;

    // unknown outputs
    if (core_settled && axi_settled) begin
      if ($isunknown({hit_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid, scan_out}))
        report_error("a control output is unknown after reset");
      if (res_valid && $isunknown(res_data))
        report_error("res_data is unknown while res_valid is high");
      if (s_axi_bvalid && $isunknown(s_axi_bresp))
        report_error("s_axi_bresp is unknown while s_axi_bvalid is high");
      if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp}))
        report_error("s_axi_rdata or s_axi_rresp is unknown while s_axi_rvalid is high");
    end

    // hit link
    if (core_window && hit_ready)
      report_error("hit_ready is high while the core is in reset");
    if (core_window && res_valid)
      report_error("res_valid is high while the core is in reset");
    if (core_protocol && hit_valid_last && !hit_ready_last) begin
      if (!hit_valid)
        report_error("hit_valid fell before hit_ready");
      else if (hit_data !== hit_data_last)
        report_error("hit_data changed while hit_valid waited for hit_ready");
    end
    hit_taken <= hit_valid && hit_ready;
    if (!rst_n)
      link_state = LINK_IDLE;
    if (res_valid && res_ready && core_reset_acted && !core_window)
      track_result_framing();
    if (hit_valid && hit_ready) begin
      hit_words_accepted++;
      track_framing(hit_data);
      if (measure_latency)
        track_hit_word(hit_data);
    end

    // result link
    if (core_protocol && res_valid_last && !res_ready_last) begin
      if (!res_valid)
        report_error("res_valid fell before res_ready");
      else if (res_data !== res_data_last)
        report_error("res_data changed while res_valid waited for res_ready");
    end
    if (res_valid && !res_ready)
      result_waits++;
    if (res_valid && res_ready && core_reset_acted && !core_window) begin
      compare_result(res_data);
      if (measure_latency)
        track_result_latency();
      results_total++;
      results_since_reset++;
      if (res_data[95:92] != 4'b0)
        flagged_since_reset++;
    end

    hit_valid_last = hit_valid;
    hit_ready_last = hit_ready;
    hit_data_last = hit_data;
    res_valid_last = core_protocol && res_valid;
    res_ready_last = res_ready;
    res_data_last = res_data;

    // AXI4-Lite
    if (axi_edge) begin
      if (core_window && (s_axi_awready || s_axi_wready || s_axi_arready))
        report_error("an AXI ready output is high while the core is in reset");
      if (axi_window && (s_axi_awready || s_axi_wready || s_axi_arready))
        report_error("an AXI ready output is high while the AXI domain is in reset");
      if (axi_window && (s_axi_bvalid || s_axi_rvalid))
        report_error("an AXI response is valid while the AXI domain is in reset");
      if (core_window && s_axi_bvalid && !bvalid_previous && s_axi_bresp !== SLVERR)
        report_error($sformatf("a write was answered %s while the core is in reset",
                               response_name(s_axi_bresp)));
      if (core_window && s_axi_rvalid && !rvalid_previous && s_axi_rresp !== SLVERR)
        report_error($sformatf("a read was answered %s while the core is in reset",
                               response_name(s_axi_rresp)));
      bvalid_previous = s_axi_bvalid;
      rvalid_previous = s_axi_rvalid;

      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready;

      if (axi_protocol) begin
        if (axi_valid_last[0] && !axi_ready_last[0] &&
            (!s_axi_awvalid || s_axi_awaddr !== awaddr_last))
          report_error("AW channel changed before s_axi_awready");
        if (axi_valid_last[1] && !axi_ready_last[1] &&
            (!s_axi_wvalid || {s_axi_wstrb, s_axi_wdata} !== wchannel_last))
          report_error("W channel changed before s_axi_wready");
        if (axi_valid_last[2] && !axi_ready_last[2] &&
            (!s_axi_bvalid || s_axi_bresp !== bresp_last))
          report_error("B channel changed before s_axi_bready");
        if (axi_valid_last[3] && !axi_ready_last[3] &&
            (!s_axi_arvalid || s_axi_araddr !== araddr_last))
          report_error("AR channel changed before s_axi_arready");
        if (axi_valid_last[4] && !axi_ready_last[4] &&
            (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== rchannel_last))
          report_error("R channel changed before s_axi_rready");

        if (s_axi_bvalid && !(write_address_open && write_data_open))
          report_error("s_axi_bvalid without a complete write");
        if (s_axi_rvalid && !read_open)
          report_error("s_axi_rvalid without a read");
        if (ar_fire && (write_address_open || write_data_open || aw_fire || w_fire))
          report_error("a read was accepted while a write was outstanding");
        if ((aw_fire || w_fire) && read_open)
          report_error("a write was accepted while a read was outstanding");
        if ((aw_fire && write_address_open) || (w_fire && write_data_open))
          report_error("a second write was accepted while one was outstanding");
        if (ar_fire && read_open)
          report_error("a second read was accepted while one was outstanding");

        if (b_fire) begin
          write_address_open = 1'b0;
          write_data_open = 1'b0;
        end
        if (aw_fire)
          write_address_open = 1'b1;
        if (w_fire)
          write_data_open = 1'b1;
        if (r_fire)
          read_open = 1'b0;
        if (ar_fire)
          read_open = 1'b1;
      end else begin
        write_address_open = 1'b0;
        write_data_open = 1'b0;
        read_open = 1'b0;
      end

      axi_valid_last = axi_protocol ? {s_axi_rvalid, s_axi_arvalid, s_axi_bvalid, s_axi_wvalid,
                                       s_axi_awvalid} : 5'b0;
      axi_ready_last = {s_axi_rready, s_axi_arready, s_axi_bready, s_axi_wready, s_axi_awready};
      awaddr_last = s_axi_awaddr;
      araddr_last = s_axi_araddr;
      wchannel_last = {s_axi_wstrb, s_axi_wdata};
      bresp_last = s_axi_bresp;
      rchannel_last = {s_axi_rresp, s_axi_rdata};
    end

    if (error_count > 4 * ERROR_LIMIT)
      finish_run();
  end

  // Phases
  // Inputs change at the falling edge of clk, and resets a quarter period after the
  // rising edge, so no input ever changes in the time step of a clock edge.
  task automatic control_point();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic control_point_before_axi_edge();
    do
      @(posedge clk);
    while (axi_clk != 1'b0);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI master
  // One agent process owns the AXI ports and works through a command queue. Tests call
  // thin wrappers, because Verilator copies a task into every place that calls it and
  // the bus handshakes are too long to copy a few hundred times.
  typedef enum {
    AXI_WRITE,
    AXI_READ,
    AXI_WRITE_REQUEST,
    AXI_READ_REQUEST,
    AXI_WRITE_RESPONSE,
    AXI_WRITE_AND_READ,
    AXI_WRITE_LATE_DATA
  } axi_operation_t;

  typedef struct {
    axi_operation_t operation;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit check_response;
    logic [1:0] expected_response;
    bit check_data;
    logic [31:0] expected_data;
  } axi_command_t;

  axi_command_t axi_commands[$];
  string section = "";
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_last_data = '0;
  logic [1:0] axi_last_response = '0;

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      2'd1: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  function automatic string address_name(logic [15:0] address);
    case (address)
      ID_ADDRESS: return "ID";
      CTRL_ADDRESS: return "CTRL";
      STATUS_ADDRESS: return "STATUS";
      CUT_ADDRESS: return "CUT";
      ZREF_ADDRESS: return "ZREF";
      RESULTS_ADDRESS: return "RESULTS";
      ERRORS_ADDRESS: return "ERRORS";
      KEPT_ADDRESS: return "KEPT";
      LOADED_ADDRESS: return "LOADED";
      REVISION_ADDRESS: return "REVISION";
      default: ;
    endcase
    if (address >= 16'h2000 && address < 16'h5000 && address[11:0] < 12'h800)
      return $sformatf("geometry %0d tube %0d half %0d", address[15:12] - 4'd2, address[10:3],
                       address[2]);
    if (address >= 16'h2000 && address < 16'h5000 && address[11:0] < 12'hC00)
      return $sformatf("r-t %0d bin %0d", address[15:12] - 4'd2, address[9:2]);
    if (address >= 16'h8000 && address < 16'(16'h8000 + ENTRIES * 16) && address[3:2] != 2'd3)
      return $sformatf("register file entry %0d word %0d", address[9:4], address[3:2]);
    return "unmapped";
  endfunction

  function automatic string section_text();
    return section == "" ? "" : {" ", section};
  endfunction

  function automatic string access_name(axi_command_t command);
    if (command.operation == AXI_READ)
      return $sformatf("read of %s (0x%04h)", address_name(command.address), command.address);
    return $sformatf("write of 0x%08h with strobe %b to %s (0x%04h)", command.data, command.strobe,
                     address_name(command.address), command.address);
  endfunction

  task automatic axi_sync();
    while (!(clk == 1'b0 && axi_clk == 1'b0))
      @(negedge clk);
  endtask

  task automatic axi_next();
    @(negedge clk);
    @(negedge clk);
  endtask

  function automatic logic response_ready();
    return stall_mode ? (random_below(3) != 0) : 1'b1;
  endfunction

  task automatic bus_write_request(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_now;
    bit data_now;
    int waited;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      axi_next();
      if (address_now)
        s_axi_awvalid = 1'b0;
      if (data_now)
        s_axi_wvalid = 1'b0;
      if (++waited > AXI_WAIT_CYCLES)
        fail_now($sformatf("write to 0x%04h was not accepted", address));
    end
  endtask

  // The address waits four cycles for the data, while wdata and wstrb move with
  // s_axi_wvalid low, and wdata changes again in the cycle after the handshake.
  task automatic bus_write_late_data(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_now;
    bit data_now;
    int waited;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    repeat (4) begin
      s_axi_wdata = random_next();
      s_axi_wstrb = 4'(random_next());
      axi_next();
    end
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      axi_next();
      if (address_now)
        s_axi_awvalid = 1'b0;
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        s_axi_wstrb = 4'hF;
      end
      if (++waited > AXI_WAIT_CYCLES)
        fail_now($sformatf("write to 0x%04h was not accepted", address));
    end
  endtask

  task automatic bus_write_response(logic [15:0] address, output logic [1:0] response);
    int waited;

    waited = 0;
    forever begin
      s_axi_bready = response_ready();
      if (s_axi_bvalid && s_axi_bready)
        break;
      axi_next();
      if (++waited > AXI_WAIT_CYCLES)
        fail_now($sformatf("write to 0x%04h got no response", address));
    end
    response = s_axi_bresp;
    axi_next();
    s_axi_bready = 1'b0;
  endtask

  task automatic bus_read_request(logic [15:0] address);
    bit address_now;
    int waited;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid) begin
      address_now = s_axi_arready;
      axi_next();
      if (address_now)
        s_axi_arvalid = 1'b0;
      if (++waited > AXI_WAIT_CYCLES)
        fail_now($sformatf("read of 0x%04h was not accepted", address));
    end
  endtask

  task automatic bus_read_response(logic [15:0] address, output logic [31:0] data,
                                   output logic [1:0] response);
    int waited;

    waited = 0;
    forever begin
      s_axi_rready = response_ready();
      if (s_axi_rvalid && s_axi_rready)
        break;
      axi_next();
      if (++waited > AXI_WAIT_CYCLES)
        fail_now($sformatf("read of 0x%04h got no response", address));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_next();
    s_axi_rready = 1'b0;
  endtask

  // Presents a complete write and a read address in the same cycle.
  task automatic bus_write_and_read(logic [15:0] address, logic [31:0] value);
    bit aw_now;
    bit w_now;
    bit ar_now;
    bit b_now;
    bit r_now;
    bit b_done;
    bit r_done;
    int step;
    int write_step;
    int ar_step;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    b_done = 1'b0;
    r_done = 1'b0;
    write_step = 0;
    ar_step = 0;
    step = 0;
    while (!(b_done && r_done)) begin
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      ar_now = s_axi_arvalid && s_axi_arready;
      b_now = s_axi_bvalid && s_axi_bready;
      r_now = s_axi_rvalid && s_axi_rready;
      if (b_now)
        bresp = s_axi_bresp;
      if (r_now) begin
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
      end
      axi_next();
      step++;
      if (aw_now)
        s_axi_awvalid = 1'b0;
      if (w_now)
        s_axi_wvalid = 1'b0;
      if (!s_axi_awvalid && !s_axi_wvalid && write_step == 0)
        write_step = step;
      if (ar_now) begin
        s_axi_arvalid = 1'b0;
        ar_step = step;
      end
      if (b_now) begin
        s_axi_bready = 1'b0;
        b_done = 1'b1;
      end
      if (r_now) begin
        s_axi_rready = 1'b0;
        r_done = 1'b1;
      end
      if (step > AXI_WAIT_CYCLES)
        fail_now("a write and a read presented together did not both complete");
    end
    if (bresp !== OKAY || rresp !== OKAY)
      report_error($sformatf("write and read presented together: %s and %s", response_name(bresp),
                             response_name(rresp)));
    if (ar_step <= write_step)
      report_error("a read address was accepted before the write that waited with it");
    if (rdata !== value)
      report_error($sformatf("read presented with a write returned 0x%08h, expected the new 0x%08h",
                             rdata, value));
  endtask

  initial begin : axi_agent
    axi_command_t command;
    logic [31:0] data;
    logic [1:0] response;

    forever begin
      axi_sync();
      if (axi_commands.size() == 0) begin
        axi_next();
      end else begin
        command = axi_commands[0];
        data = '0;
        response = OKAY;
        case (command.operation)
          AXI_WRITE: begin
            bus_write_request(command.address, command.data, command.strobe);
            bus_write_response(command.address, response);
          end
          AXI_READ: begin
            bus_read_request(command.address);
            bus_read_response(command.address, data, response);
          end
          AXI_WRITE_REQUEST:
            bus_write_request(command.address, command.data, command.strobe);
          AXI_READ_REQUEST:
            bus_read_request(command.address);
          AXI_WRITE_RESPONSE:
            bus_write_response(command.address, response);
          AXI_WRITE_AND_READ:
            bus_write_and_read(command.address, command.data);
          AXI_WRITE_LATE_DATA: begin
            bus_write_late_data(command.address, command.data, command.strobe);
            bus_write_response(command.address, response);
          end
        endcase
        axi_last_data = data;
        axi_last_response = response;
        if (command.check_response && response !== command.expected_response)
          report_error($sformatf("%s%s: %s, expected %s", access_name(command), section_text(),
                                 response_name(response), response_name(command.expected_response)));
        else if (command.check_data && response !== SLVERR && data !== command.expected_data)
          report_error($sformatf("%s%s: 0x%08h, expected 0x%08h", access_name(command), section_text(),
                                 data, command.expected_data));
        void'(axi_commands.pop_front());
        axi_completed++;
      end
    end
  end

  task automatic axi_wait();
    wait (axi_completed == axi_issued);
  endtask

  function automatic void queue_axi(axi_operation_t operation, logic [15:0] address,
                                    logic [31:0] data, logic [3:0] strobe, bit check_response,
                                    logic [1:0] expected_response, bit check_data,
                                    logic [31:0] expected_data);
    axi_command_t command;

    command.operation = operation;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.check_response = check_response;
    command.expected_response = expected_response;
    command.check_data = check_data;
    command.expected_data = expected_data;
    axi_commands.push_back(command);
    axi_issued++;
  endfunction

  function automatic void queue_write(logic [15:0] address, logic [31:0] data);
    queue_axi(AXI_WRITE, address, data, 4'hF, 1'b1, OKAY, 1'b0, '0);
  endfunction

  function automatic void queue_read(logic [15:0] address, logic [31:0] expected);
    queue_axi(AXI_READ, address, '0, 4'h0, 1'b1, OKAY, 1'b1, expected);
  endfunction

  task automatic expect_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected);
    queue_axi(AXI_WRITE, address, data, strobe, 1'b1, expected, 1'b0, '0);
    axi_wait();
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected,
                             logic [1:0] expected_response);
    queue_axi(AXI_READ, address, '0, 4'h0, 1'b1, expected_response, 1'b1, expected);
    axi_wait();
  endtask

  // Address phase only: the transaction is left open for a reset to cut.
  task automatic request_write(logic [15:0] address, logic [31:0] data);
    queue_axi(AXI_WRITE_REQUEST, address, data, 4'hF, 1'b0, OKAY, 1'b0, '0);
    axi_wait();
  endtask

  task automatic request_read(logic [15:0] address);
    queue_axi(AXI_READ_REQUEST, address, '0, 4'h0, 1'b0, OKAY, 1'b0, '0);
    axi_wait();
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    queue_axi(AXI_READ, address, '0, 4'h0, 1'b0, OKAY, 1'b0, '0);
    axi_wait();
    data = axi_last_data;
    response = axi_last_response;
  endtask

  // Table access
  function automatic logic [15:0] geometry_address(int station, int index, int half);
    return 16'h2000 + 16'(station * 16'h1000) + 16'(index * 8) + 16'(half * 4);
  endfunction

  function automatic logic [15:0] rt_address(int station, int index);
    return 16'h2800 + 16'(station * 16'h1000) + 16'(index * 4);
  endfunction

  function automatic logic [15:0] entry_address(int entry, int word);
    return 16'h8000 + 16'(entry * 16) + 16'(word * 4);
  endfunction

  function automatic logic [31:0] geometry_half(logic [47:0] word, int half);
    return half == 0 ? {12'b0, word[19:0]} : {4'b0, word[47:20]};
  endfunction

  function automatic void write_geometry(int station, int index, logic [47:0] word);
    queue_write(geometry_address(station, index, 0), geometry_half(word, 0));
    queue_write(geometry_address(station, index, 1), geometry_half(word, 1));
  endfunction

  // Table checks are queued, and the agent compares the data when the reads complete.
  function automatic void check_geometry(int station, int index);
    for (int half = 0; half < 2; half++)
      queue_read(geometry_address(station, index, half), geometry_half(geometry_words[station][index], half));
  endfunction

  function automatic void check_rt(int station, int index);
    queue_read(rt_address(station, index), rt_words[station][index]);
  endfunction

  function automatic void check_table_sample();
    for (int station = 0; station < 3; station++)
      foreach (PROBE_INDEX[i]) begin
        check_geometry(station, PROBE_INDEX[i]);
        check_rt(station, PROBE_INDEX[i]);
      end
  endfunction

  // Hit link and results
  task automatic flush_hits();
    int waited;

    waited = 0;
    while (hit_queue.size() != 0 || hit_valid) begin
      @(negedge clk);
      if (++waited > WAIT_CYCLES)
        fail_now($sformatf("%0d hit words were not accepted", hit_queue.size()));
    end
  endtask

  task automatic wait_results();
    int waited;
    int left;

    flush_hits();
    waited = 0;
    left = expected_queue.size();
    while (expected_queue.size() != 0) begin
      @(negedge clk);
      if (expected_queue.size() != left) begin
        left = expected_queue.size();
        waited = 0;
      end
      if (++waited > WAIT_CYCLES)
        fail_now($sformatf("%0d expected results did not arrive", expected_queue.size()));
    end
  endtask

  task automatic wait_for_results(int count);
    int waited;

    waited = 0;
    while (results_total < count) begin
      @(negedge clk);
      if (++waited > WAIT_CYCLES)
        fail_now($sformatf("result %0d did not arrive", count));
    end
  endtask

  task automatic wait_for_words(int count);
    int waited;

    waited = 0;
    while (hit_words_accepted < count) begin
      @(negedge clk);
      if (++waited > WAIT_CYCLES)
        fail_now($sformatf("hit word %0d was not accepted", count));
    end
  endtask

  // Fitter control
  bit fitter_stopped = 1'b1;

  task automatic start_fitter();
    flush_hits();
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);
    fitter_stopped = 1'b0;
  endtask

  task automatic stop_fitter();
    logic [31:0] status;
    logic [1:0] response;
    int polls;

    expect_write(CTRL_ADDRESS, 32'h0, 4'hF, OKAY);
    polls = 0;
    do begin
      axi_read(STATUS_ADDRESS, status, response);
      if (++polls > 200)
        fail_now($sformatf("STATUS 0x%08h never showed STOPPED", status));
    end while (response == OKAY && status[2] !== 1'b1);
    if (response !== OKAY || status !== STATUS_STOPPED)
      report_error($sformatf("STATUS after stopping: 0x%08h %s, expected 0x%08h OKAY", status,
                             response_name(response), STATUS_STOPPED));
    fitter_stopped = 1'b1;
  endtask

  task automatic check_entry(int entry, logic [79:0] expected);
    logic [79:0] actual;
    logic [31:0] data;
    logic [1:0] response;

    for (int word = 0; word < 3; word++) begin
      axi_read(entry_address(entry, word), data, response);
      if (response !== OKAY)
        report_error($sformatf("register file entry %0d word %0d: %s", entry, word,
                               response_name(response)));
      if (word == 2 && data[31:16] !== 16'b0)
        report_error($sformatf("register file entry %0d: unused bits read 0x%04h", entry,
                               data[31:16]));
      if (word < 2)
        actual[32*word +: 32] = data;
      else
        actual[79:64] = data[15:0];
    end
    if (actual !== expected)
      report_error($sformatf("register file entry %0d: y %0d z %0d radius %0d weight %0d flag %0d residual %0d sign %0d, expected y %0d z %0d radius %0d weight %0d flag %0d residual %0d sign %0d", entry,
                             $signed(actual[19:0]), $signed(actual[39:20]), actual[53:40],
                             actual[61:54], actual[62], $signed(actual[78:63]), actual[79],
                             $signed(expected[19:0]), $signed(expected[39:20]), expected[53:40],
                             expected[61:54], expected[62], $signed(expected[78:63]), expected[79]));
  endtask

  // Record interpreter
  // The interpreter is a process of its own so that its body exists once, however many
  // tests call it.
  int records_first = 0;
  int records_last = 0;
  bit records_load_tables = 1'b0;
  bit records_allow_run = 1'b0;
  int records_requested = 0;
  int records_served = 0;

  initial begin : record_interpreter
    logic [127:0] record;
    logic [7:0] kind;
    logic [1:0] station;
    logic [7:0] index;

    forever begin
      wait (records_requested != records_served);
      for (int i = records_first; i < records_last; i++) begin
        record = records[i];
        kind = record[127:120];
        station = record[113:112];
        index = record[103:96];
        if (kind inside {RECORD_KEPT, RECORD_ENTRY, RECORD_LOADED, RECORD_WAIT})
          wait_results();
        if (kind inside {RECORD_KEPT, RECORD_ENTRY, RECORD_LOADED} && !fitter_stopped)
          stop_fitter();
        case (kind)
          RECORD_GEOMETRY:
            if (records_load_tables && (load_all_tables || geometry_used[station][index]))
              write_geometry(station, index, record[47:0]);
          RECORD_RT:
            if (records_load_tables && (load_all_tables || rt_used[station][index]))
              queue_write(rt_address(station, index), record[31:0]);
          RECORD_CUT: begin
            flush_hits();
            expect_write(CUT_ADDRESS, {10'b0, record[21:0]}, 4'hF, OKAY);
          end
          RECORD_ZREF: begin
            flush_hits();
            expect_write(ZREF_ADDRESS, {12'b0, record[19:0]}, 4'hF, OKAY);
          end
          RECORD_WORD:
            hit_queue.push_back(record[31:0]);
          RECORD_RESULT:
            expected_queue.push_back(record[95:0]);
          RECORD_RUN:
            if (records_allow_run)
              start_fitter();
          RECORD_KEPT:
            expect_read(KEPT_ADDRESS, record[31:0], OKAY);
          RECORD_ENTRY:
            check_entry(int'(index), record[79:0]);
          RECORD_LOADED:
            expect_read(LOADED_ADDRESS, {26'b0, record[5:0]}, OKAY);
          RECORD_WAIT:
            ;
          default:
            fail_now($sformatf("record %0d has unknown kind 0x%02h", i, kind));
        endcase
      end
      axi_wait();
      records_served++;
    end
  end

  task automatic run_records(int first, int last, bit load_tables, bit allow_run);
    records_first = first;
    records_last = last;
    records_load_tables = load_tables;
    records_allow_run = allow_run;
    records_requested++;
    wait (records_served == records_requested);
  endtask

  // Queues words and results without waiting, up to last or the first record of another kind.
  function automatic int queue_records(int first, int last);
    int i;

    i = first;
    while (i < last && records[i][127:120] inside {RECORD_WORD, RECORD_RESULT}) begin
      if (records[i][127:120] == RECORD_WORD)
        hit_queue.push_back(records[i][31:0]);
      else
        expected_queue.push_back(records[i][95:0]);
      i++;
    end
    return i;
  endfunction

  task automatic check_counters();
    expect_read(RESULTS_ADDRESS, results_since_reset, OKAY);
    expect_read(ERRORS_ADDRESS, flagged_since_reset, OKAY);
  endtask

  // Resets
  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    control_point_before_axi_edge();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    results_since_reset = 0;
    flagged_since_reset = 0;
    wait_cycles(16);
  endtask

  task automatic pulse_axi_reset();
    control_point();
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (16) @(posedge clk);
    control_point_before_axi_edge();
    axi_rst_n = 1'b1;
  endtask

  // Runs
  task automatic run_case(string name);
    load_case(name);
    run_records(0, record_count, 1'b1, 1'b1);
    wait_results();
    check_counters();
  endtask

  task automatic run_workload();
    measure_latency = 1'b1;
    run_case("workload");
    if (latency_start.size() != 0)
      report_error($sformatf("%0d candidates ended without a result", latency_start.size()));
    $display("[%0.2f ns] worst latency %0d cycles for %0d hits", $realtime, worst_latency,
             worst_latency_hits);
    $display("FIGURE latency_margin_cycles %0d", latency_margin);
    $display("FIGURE results %0d", results_total);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
  endtask

  // The first candidate of the case has no last flag and is ended by the seed a of the
  // second. RUN is cleared while it is fitted, so the seed a is still held when its result
  // leaves, and STATUS must show STOPPED while it waits.
  task automatic run_framing();
    int held;
    int words;
    int loaded;
    int accepted;

    load_case("framing");
    if (candidate_records.size() < 3)
      fail_now("the case needs three candidates");
    held = candidate_records[1];
    if (records[held + 1][127:120] != RECORD_RESULT)
      fail_now("the seed a of the second candidate does not end the first");
    run_records(0, first_word_record, 1'b1, 1'b1);

    words = 0;
    loaded = 0;
    for (int i = first_word_record; i <= held; i++)
      if (records[i][127:120] == RECORD_WORD) begin
        words++;
        if (i < held && records[i][31:30] == 2'b00 && records[i][28:27] != 2'd3 && loaded < ENTRIES)
          loaded++;
      end
    accepted = hit_words_accepted;
    void'(queue_records(first_word_record, held + 2));
    wait_for_words(accepted + words);

    section = "with RUN cleared behind a held seed a";
    expect_write(CTRL_ADDRESS, 32'h0, 4'hF, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_BUSY, OKAY);
    wait_results();
    wait_cycles(8);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
    expect_read(LOADED_ADDRESS, loaded, OKAY);

    // the rest of the second candidate waits on the link
    accepted = hit_words_accepted;
    void'(queue_records(held + 2, candidate_records[2]));
    wait_cycles(40);
    if (hit_words_accepted != accepted || hit_ready)
      report_error("the hit link took a word while a held seed a waited with RUN clear");
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);

    section = "after RUN was set again";
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);
    fitter_stopped = 1'b0;
    run_records(candidate_records[2], record_count, 1'b0, 1'b1);
    wait_results();
    check_counters();
  endtask

  // Cuts a candidate with a core reset, then brings the fitter back with the next one.
  task automatic cut_by_core_reset(int candidate, bit reset_after_accept, output int resume);
    int first;
    int last;
    int words_before;
    int results_before;
    int accepted_at_release;
    logic [1:0] response;

    // every word but the one that ends the candidate
    first = candidate_records[candidate];
    last = candidate_records[candidate + 1];
    while (!(records[last - 1][127:120] == RECORD_WORD && records[last - 1][31:29] == 3'b001))
      last--;
    words_before = hit_words_accepted;
    results_before = results_total;
    for (int i = first; i < last - 1; i++)
      if (records[i][127:120] == RECORD_WORD)
        hit_queue.push_back(records[i][31:0]);
    wait_for_words(words_before + 6);

    // core reset with a write in flight
    section = "for a write in flight at the core reset";
    if (reset_after_accept) begin
      request_write(CUT_ADDRESS, case_cut);
      control_point();
      rst_n = 1'b0;
    end else begin
      control_point_before_axi_edge();
      rst_n = 1'b0;
      request_write(CUT_ADDRESS, case_cut);
    end
    hit_queue.delete();
    queue_axi(AXI_WRITE_RESPONSE, CUT_ADDRESS, '0, 4'h0, 1'b0, OKAY, 1'b0, '0);
    axi_wait();
    response = axi_last_response;
    $display("[%0.2f ns] core reset with %0d words of candidate %0d accepted, write in flight answered %s",
             $realtime, hit_words_accepted - words_before, candidate, response_name(response));
    if (response !== OKAY && response !== SLVERR)
      report_error($sformatf("write in flight at the core reset: %s", response_name(response)));
    while (core_low_edges < 12)
      @(posedge clk);

    // release, with a hit word and an AXI write in the first cycle after it
    section = "in the first cycle after the core reset";
    control_point_before_axi_edge();
    rst_n = 1'b1;
    results_since_reset = 0;
    flagged_since_reset = 0;
    fitter_stopped = 1'b1;
    accepted_at_release = hit_words_accepted;
    resume = queue_records(candidate_records[candidate + 1],
                           candidate + 2 < candidate_records.size() ? candidate_records[candidate + 2] : record_count);
    expect_write(CUT_ADDRESS, case_cut, 4'hF, OKAY);
    expect_read(CUT_ADDRESS, case_cut, OKAY);

    // registers at reset values, tables kept
    section = "after the core reset";
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
    expect_read(ZREF_ADDRESS, 32'h0, OKAY);
    expect_read(RESULTS_ADDRESS, 32'h0, OKAY);
    expect_read(ERRORS_ADDRESS, 32'h0, OKAY);
    expect_read(KEPT_ADDRESS, 32'h0, OKAY);
    expect_read(LOADED_ADDRESS, 32'h0, OKAY);
    check_table_sample();
    axi_wait();
    if (hit_words_accepted != accepted_at_release)
      report_error("a hit word was accepted after the core reset while RUN was clear");
    if (results_total != results_before)
      report_error("the candidate cut by the core reset returned a result");

    // software programs the fitter again
    section = "after the fitter was programmed again";
    expect_write(ZREF_ADDRESS, case_zref, 4'hF, OKAY);
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);
    fitter_stopped = 1'b0;
  endtask

  task automatic run_core_reset();
    int resume;

    load_case("basic");
    if (candidate_records.size() < 6)
      fail_now("the case needs six candidates");
    run_records(0, candidate_records[2], 1'b1, 1'b1);
    wait_results();

    cut_by_core_reset(2, 1'b1, resume);
    wait_results();
    cut_by_core_reset(4, 1'b0, resume);
    run_records(resume, record_count, 1'b1, 1'b1);
    wait_results();
    check_counters();

    // table writes cut by a core reset while stopped
    for (int variant = 0; variant < 2; variant++)
      cut_table_write(variant == 0, 2, variant == 0 ? 37 : 77);

    read_at_core_reset();
    for (int delay = 0; delay < 4; delay++)
      reset_while_counting(3, delay);
    section = "after the core resets while results were counted";
    expect_write(CUT_ADDRESS, case_cut, 4'hF, OKAY);
    expect_write(ZREF_ADDRESS, case_zref, 4'hF, OKAY);
    start_fitter();
    run_records(candidate_records[5], record_count, 1'b0, 1'b1);
    wait_results();
    check_counters();
    run_test_mode(1, 37);
  endtask

  task automatic release_core_reset();
    while (core_low_edges < 12)
      @(posedge clk);
    control_point_before_axi_edge();
    rst_n = 1'b1;
    results_since_reset = 0;
    flagged_since_reset = 0;
    fitter_stopped = 1'b1;
  endtask

  // rst_n falls just after an axi_clk edge and the read is presented for the next one.
  // The slave takes the address while the core reset request is still high, finds it low
  // at the handshake and answers SLVERR without the bridge.
  task automatic read_at_core_reset();
    logic [31:0] data;
    logic [1:0] response;

    section = "for a read taken as the core reset arrives";
    axi_wait();
    do
      @(posedge clk);
    while (axi_clk != 1'b1);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    axi_read(CUT_ADDRESS, data, response);
    if (response !== SLVERR || data !== 32'h0)
      report_error($sformatf("read taken at the core reset: 0x%08h %s, expected 0x00000000 SLVERR",
                             data, response_name(response)));
    release_core_reset();
    expect_read(CUT_ADDRESS, CUT_MASK, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
  endtask

  // In test_mode rst_n reaches the core flops directly, so a core reset can begin and end
  // between two clock edges without the shift register seeing it. We place one at each of
  // the first cycles after a result is accepted, and every acceptance before it must be
  // lost from RESULTS and ERRORS. The candidate is flagged, so both counters are involved.
  task automatic reset_while_counting(int candidate, int delay);
    section = $sformatf("for a core reset %0d cycles after a result was accepted", delay);
    expect_write(CUT_ADDRESS, case_cut, 4'hF, OKAY);
    expect_write(ZREF_ADDRESS, case_zref, 4'hF, OKAY);
    start_fitter();
    void'(queue_records(candidate_records[candidate], candidate_records[candidate + 1]));
    flush_hits();
    do
      control_point();
    while (!(res_valid && res_ready));

    // pulse inside one clk cycle, with test_mode around it
    repeat (delay + 1) @(posedge clk);
    #(period_ns / 8.0);
    test_mode = 1'b1;
    #(period_ns / 16.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    rst_n = 1'b1;
    #(period_ns / 16.0);
    test_mode = 1'b0;
    results_since_reset = 0;
    flagged_since_reset = 0;
    fitter_stopped = 1'b1;

    section = $sformatf("after a core reset %0d cycles after a result was accepted", delay);
    wait_cycles(8);
    check_counters();
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
    expect_read(CUT_ADDRESS, CUT_MASK, OKAY);
    if (expected_queue.size() != 0)
      report_error("the result before the core reset was not accepted");
  endtask

  // In test_mode both reset pins reach the flops without the shift registers, and the
  // SRAMs are never enabled. The test sequence asserts rst_n before test_mode falls.
  task automatic run_test_mode(int station, int index);
    logic [31:0] target;
    int waited;

    section = "in test mode";
    target = rt_words[station][index];
    control_point();
    test_mode = 1'b1;
    queue_axi(AXI_WRITE, rt_address(station, index), ~target, 4'hF, 1'b0, OKAY, 1'b0, '0);
    expect_write(CTRL_ADDRESS, 32'h1, 4'hF, OKAY);
    request_read(ID_ADDRESS);
    waited = 0;
    while (!s_axi_rvalid) begin
      @(negedge clk);
      if (++waited > 100)
        fail_now("read of ID in test mode got no response");
    end
    if (!hit_ready)
      report_error("hit_ready is low in test mode with RUN set");

    // both resets act before the next clock edge
    control_point();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns / 8.0);
    if (hit_ready || s_axi_rvalid)
      report_error($sformatf("in test mode the resets left hit_ready %b and s_axi_rvalid %b high",
                             hit_ready, s_axi_rvalid));
    repeat (6) @(posedge clk);
    control_point();
    test_mode = 1'b0;
    while (core_low_edges < 12)
      @(posedge clk);
    control_point_before_axi_edge();
    axi_rst_n = 1'b1;
    release_core_reset();

    section = "after test mode";
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
    check_rt(station, index - 1);
    check_rt(station, index);
    check_rt(station, index + 1);
    axi_wait();
  endtask

  // A table write answered OKAY must have taken effect. One answered SLVERR because the core
  // reset began while it was in flight may or may not have been written, but never leaves
  // another value. The SRAM keeps its contents through the core reset.
  task automatic cut_table_write(bit reset_after_accept, int station, int index);
    logic [31:0] target;
    logic [31:0] written;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    string outcome;

    section = "for a table write at the core reset";
    target = rt_words[station][index];
    written = ~target;
    if (reset_after_accept) begin
      request_write(rt_address(station, index), written);
      control_point();
      rst_n = 1'b0;
    end else begin
      control_point_before_axi_edge();
      rst_n = 1'b0;
      request_write(rt_address(station, index), written);
    end
    queue_axi(AXI_WRITE_RESPONSE, rt_address(station, index), '0, 4'h0, 1'b0, OKAY, 1'b0, '0);
    axi_wait();
    response = axi_last_response;
    while (core_low_edges < 12)
      @(posedge clk);
    control_point_before_axi_edge();
    rst_n = 1'b1;
    results_since_reset = 0;
    flagged_since_reset = 0;

    axi_read(rt_address(station, index), data, read_response);
    if (read_response !== OKAY)
      report_error($sformatf("read after the core reset: %s", response_name(read_response)));
    outcome = "corrupted";
    if (data === written)
      outcome = "written";
    else if (data === target)
      outcome = "kept";
    $display("[%0.2f ns] table write at the core reset answered %s, word %s", $realtime,
             response_name(response), outcome);
    if (response === OKAY && data !== written)
      report_error($sformatf("r-t %0d bin %0d: a write answered OKAY at the core reset left 0x%08h, expected 0x%08h",
                             station, index, data, written));
    else if (response === SLVERR && data !== target && data !== written)
      report_error($sformatf("r-t %0d bin %0d: a write refused with SLVERR at the core reset left 0x%08h, expected 0x%08h or 0x%08h",
                             station, index, data, target, written));
    else if (response !== OKAY && response !== SLVERR)
      report_error($sformatf("table write at the core reset answered %s", response_name(response)));
    expect_write(rt_address(station, index), target, 4'hF, OKAY);
    check_rt(station, index);
    check_rt(station, index - 1);
    check_rt(station, index + 1);
    axi_wait();
  endtask

  task automatic run_axi_reset();
    logic [31:0] target;
    logic [31:0] written;
    logic [31:0] data;
    logic [1:0] response;
    int readout;

    load_case("basic");
    if (candidate_records.size() < 5)
      fail_now("the case needs five candidates");
    run_records(0, first_word_record, 1'b1, 1'b0);

    // reset during a table write
    section = "after an AXI reset during a table write";
    target = geometry_half(geometry_words[1][37], 1);
    written = ~target & 32'h0FFF_FFFF;
    request_write(geometry_address(1, 37, 1), written);
    pulse_axi_reset();
    expect_read(rt_address(2, 100), rt_words[2][100], OKAY);
    axi_read(geometry_address(1, 37, 1), data, response);
    $display("[%0.2f ns] table write cut by the AXI reset %s", $realtime,
             data === written ? "took effect" : "was dropped");
    if (response !== OKAY || (data !== target && data !== written))
      report_error($sformatf("geometry 1 tube 37 after a write cut by the AXI reset: 0x%08h %s, expected 0x%08h or 0x%08h",
                             data, response_name(response), target, written));
    check_geometry(1, 36);
    check_geometry(1, 38);
    check_geometry(0, 37);
    check_geometry(2, 37);
    check_rt(1, 37);
    expect_read(geometry_address(1, 37, 0), geometry_half(geometry_words[1][37], 0), OKAY);
    expect_write(geometry_address(1, 37, 1), target, 4'hF, OKAY);
    check_geometry(1, 37);

    // reset during a table read
    section = "after an AXI reset during a table read";
    request_read(geometry_address(0, 200, 0));
    pulse_axi_reset();
    expect_read(rt_address(0, 5), rt_words[0][5], OKAY);
    check_geometry(0, 200);

    // resets of one axi_clk cycle while the bridge is still busy with a table access
    cut_bridge_access(1'b0, 2, 37);
    cut_bridge_access(1'b1, 0, 37);

    // the fitter runs on through resets of the AXI domain
    section = "after an AXI reset while the fitter runs";
    start_fitter();
    readout = queue_records(first_word_record, record_count);
    wait_for_results(2);
    request_write(CUT_ADDRESS, case_cut);
    pulse_axi_reset();
    expect_read(CUT_ADDRESS, case_cut, OKAY);
    wait_for_results(4);
    request_read(RESULTS_ADDRESS);
    pulse_axi_reset();
    expect_read(CTRL_ADDRESS, 32'h1, OKAY);
    expect_read(ZREF_ADDRESS, case_zref, OKAY);

    run_records(readout, record_count, 1'b0, 1'b1);
    wait_results();
    check_table_sample();
    check_counters();

    // accesses presented as the AXI reset arrives, never accepted
    presented_at_axi_reset(1'b1, 1'b0, CUT_ADDRESS, case_cut, 1);
    stop_fitter();
    presented_at_axi_reset(1'b1, 1'b0, rt_address(0, 77), rt_words[0][77], 2);
    presented_at_axi_reset(1'b0, 1'b0, rt_address(1, 77), rt_words[1][77], 3);
    presented_at_axi_reset(1'b1, 1'b1, rt_address(2, 77), rt_words[2][77], 1);
    presented_at_axi_reset(1'b0, 1'b1, rt_address(2, 78), rt_words[2][78], 1);
  endtask

  // The slave has raised its ready for a presented access, and in that cycle the master
  // enters reset with the AXI domain. It drops its valid and changes the write data, as
  // AXI4 allows a master in reset, so no handshake takes place. The access must not be
  // done and no response may follow. With core set, rst_n falls as the access is
  // presented, so the slave sees the core reset before the handshake edge.
  task automatic presented_at_axi_reset(bit write, bit core, logic [15:0] address,
                                        logic [31:0] old_value, int low_cycles);
    logic [31:0] data;
    logic [1:0] response;
    int waited;

    section = $sformatf("for a %s presented as the AXI reset%s arrives", write ? "write" : "read",
                        core ? " and a core reset" : "");
    axi_wait();
    do
      @(posedge clk);
    while (axi_clk != 1'b1);
    #(period_ns / 4.0);
    if (core)
      rst_n = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = ~old_value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end

    // the cycle in which the ready is high
    waited = 0;
    do begin
      do
        @(posedge clk);
      while (axi_clk != 1'b1);
      #(period_ns / 4.0);
      if (++waited > 8)
        fail_now("the slave did not raise its ready for the presented access");
    end while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready));
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_wdata = old_value ^ 32'h00FF_FF00;

    // no response, during the reset and after it
    for (int edge_index = 1; edge_index <= 2 * low_cycles + 16; edge_index++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (s_axi_bvalid || s_axi_rvalid)
        report_error($sformatf("%s valid %0d clk edges into the AXI reset, for an access that was never accepted",
                               s_axi_bvalid ? "s_axi_bvalid" : "s_axi_rvalid", edge_index));
      if (edge_index == 2 * low_cycles + 1)
        axi_rst_n = 1'b1;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (core)
      release_core_reset();
    while (axi_high_edges < 3)
      @(posedge clk);

    axi_read(address, data, response);
    if (response !== OKAY || data !== old_value)
      report_error($sformatf("0x%04h after the reset: 0x%08h %s, expected the old 0x%08h OKAY", address,
                             data, response_name(response), old_value));
  endtask

  // axi_rst_n is low for exactly one axi_clk edge, and the slave takes the table access
  // on that edge, so the bridge starts it in the core domain in the last clk cycle before
  // it sees the reset. The access runs on after the AXI domain has come out of reset, and
  // a read presented in the first cycle after that must wait for it and still return
  // its own data.
  task automatic cut_bridge_access(bit write, int station, int index);
    logic [31:0] target;
    logic [31:0] written;
    logic [31:0] data;
    logic [1:0] response;

    section = $sformatf("after a one-cycle AXI reset during a table %s", write ? "write" : "read");
    target = rt_words[station][index];
    written = ~target;
    axi_wait();
    do
      @(posedge clk);
    while (axi_clk != 1'b1);
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    if (write)
      queue_axi(AXI_WRITE_REQUEST, rt_address(station, index), written, 4'hF, 1'b0, OKAY, 1'b0, '0);
    else
      queue_axi(AXI_READ_REQUEST, rt_address(station, index), '0, 4'h0, 1'b0, OKAY, 1'b0, '0);
    repeat (2) @(posedge clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    axi_wait();

    while (axi_high_edges < 3)
      @(posedge clk);
    axi_read(rt_address(station, index), data, response);
    if (response !== OKAY || (data !== target && !(write && data === written)))
      report_error($sformatf("r-t %0d bin %0d read after the reset: 0x%08h %s, expected 0x%08h%s OKAY",
                             station, index, data, response_name(response), target,
                             write ? $sformatf(" or 0x%08h", written) : ""));
    expect_write(rt_address(station, index), target, 4'hF, OKAY);
    check_rt(station, index - 1);
    check_rt(station, index);
    check_rt(station, index + 1);
    axi_wait();
  endtask

  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data,
                                                logic [3:0] strobe);
    logic [31:0] merged;

    merged = old;
    for (int k = 0; k < 4; k++)
      if (strobe[k])
        merged[8*k +: 8] = data[8*k +: 8];
    return merged;
  endfunction

  task automatic check_strobes(logic [15:0] address, logic [31:0] start, logic [31:0] mask);
    logic [31:0] model;
    logic [31:0] data[6] = '{32'h1234_5678, 32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5,
                             32'h5A5A_5A5A, 32'hFFFF_FFFF};
    logic [3:0] strobe[6] = '{4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'hA};

    model = start;
    for (int i = 0; i < 6; i++) begin
      model = merge_strobes(model, data[i], strobe[i]) & mask;
      section = $sformatf("after a write with strobe %b", strobe[i]);
      expect_write(address, data[i], strobe[i], OKAY);
      expect_read(address, model, OKAY);
    end
  endtask

  task automatic run_registers();
    logic [15:0] unmapped[11];
    logic [31:0] original;
    logic [31:0] rt_refused;
    logic [31:0] data;
    logic [1:0] response;
    int loaded;
    int words_queued;
    int next;

    load_case("basic");
    if (candidate_records.size() < 2)
      fail_now("the case needs two candidates");

    // reset values
    section = "at reset";
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
    expect_read(CUT_ADDRESS, CUT_MASK, OKAY);
    expect_read(ZREF_ADDRESS, 32'h0, OKAY);
    expect_read(RESULTS_ADDRESS, 32'h0, OKAY);
    expect_read(ERRORS_ADDRESS, 32'h0, OKAY);
    expect_read(KEPT_ADDRESS, 32'h0, OKAY);
    expect_read(LOADED_ADDRESS, 32'h0, OKAY);
    expect_read(REVISION_ADDRESS, expected_revision, OKAY);
    $display("[%0.2f ns] REVISION 0x%08h", $realtime, axi_last_data);

    // read-only registers ignore writes
    section = "after a write to a read-only register";
    expect_write(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(RESULTS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(ERRORS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(KEPT_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(LOADED_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(REVISION_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ID_ADDRESS, ID_VALUE, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
    expect_read(RESULTS_ADDRESS, 32'h0, OKAY);
    expect_read(ERRORS_ADDRESS, 32'h0, OKAY);
    expect_read(KEPT_ADDRESS, 32'h0, OKAY);
    expect_read(LOADED_ADDRESS, 32'h0, OKAY);
    expect_read(REVISION_ADDRESS, expected_revision, OKAY);

    // read-write registers and byte strobes
    check_strobes(CUT_ADDRESS, CUT_MASK, CUT_MASK);
    check_strobes(ZREF_ADDRESS, 32'h0, ZREF_MASK);
    section = "";
    expect_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_write(CTRL_ADDRESS, 32'h0000_0001, 4'hE, OKAY);
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);

    // write channel moving with s_axi_wvalid low during reads
    section = "after reads with a moving write channel";
    axi_read(ZREF_ADDRESS, original, response);
    expect_write(CUT_ADDRESS, 32'h0001_2345, 4'hF, OKAY);
    fork
      begin
        expect_read(ZREF_ADDRESS, original, OKAY);
        expect_read(CUT_ADDRESS, 32'h0001_2345, OKAY);
      end
      begin
        repeat (30) begin
          @(negedge clk);
          s_axi_awaddr = random_next() % 2 == 0 ? CUT_ADDRESS : ZREF_ADDRESS;
          s_axi_wdata = random_next();
          s_axi_wstrb = 4'(random_next());
        end
      end
    join
    expect_read(CUT_ADDRESS, 32'h0001_2345, OKAY);
    expect_read(ZREF_ADDRESS, original, OKAY);
    expect_read(CTRL_ADDRESS, 32'h0, OKAY);

    // data phase late behind its address
    section = "after a write with late data";
    queue_axi(AXI_WRITE_LATE_DATA, CUT_ADDRESS, 32'h0003_2100, 4'hF, 1'b1, OKAY, 1'b0, '0);
    queue_axi(AXI_WRITE_LATE_DATA, ZREF_ADDRESS, 32'h000A_5A5A, 4'h5, 1'b1, OKAY, 1'b0, '0);
    expect_read(CUT_ADDRESS, 32'h0003_2100, OKAY);
    expect_read(ZREF_ADDRESS, merge_strobes(original, 32'h000A_5A5A, 4'h5) & ZREF_MASK, OKAY);
    expect_write(ZREF_ADDRESS, original, 4'hF, OKAY);
    expect_write(CUT_ADDRESS, 32'h0001_2345, 4'hF, OKAY);

    // unmapped addresses
    section = "at an unmapped address";
    unmapped = '{16'h0028, 16'h00FC, 16'h1000, 16'h1FFC, 16'h2C00, 16'h2FFC, 16'h5000, 16'h7FFC,
                 16'h800C, 16'(16'h8000 + ENTRIES * 16), 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, DECERR);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end

    // whole tables through AXI, then strobes on table words
    section = "after loading the tables";
    load_all_tables = 1'b1;
    run_records(0, first_word_record, 1'b1, 1'b0);
    expect_read(CUT_ADDRESS, case_cut, OKAY);
    check_table_sample();

    expect_write(rt_address(1, 10), 32'hFFFF_FFFF, 4'b0101, OKAY);
    expect_read(rt_address(1, 10), (rt_words[1][10] & 32'hFF00_FF00) | 32'h00FF_00FF, OKAY);
    expect_write(rt_address(1, 10), 32'h0, 4'b1000, OKAY);
    expect_read(rt_address(1, 10), (rt_words[1][10] & 32'h0000_FF00) | 32'h00FF_00FF, OKAY);
    expect_write(rt_address(1, 10), rt_words[1][10], 4'hF, OKAY);
    check_rt(1, 10);

    original = geometry_half(geometry_words[2][77], 1);
    expect_write(geometry_address(2, 77, 1), 32'hFFFF_FFFF, 4'b1000, OKAY);
    expect_read(geometry_address(2, 77, 1), (original & 32'h00FF_FFFF) | 32'h0F00_0000, OKAY);
    expect_read(geometry_address(2, 77, 0), geometry_half(geometry_words[2][77], 0), OKAY);
    original = geometry_half(geometry_words[2][77], 0);
    expect_write(geometry_address(2, 77, 0), 32'h0000_0000, 4'b0110, OKAY);
    expect_read(geometry_address(2, 77, 0), original & 32'h0000_00FF, OKAY);
    section = "after restoring the table words";
    write_geometry(2, 77, geometry_words[2][77]);
    check_geometry(2, 77);
    check_geometry(2, 76);
    check_geometry(2, 78);

    // register file is read-only
    section = "after a write to the register file";
    axi_read(entry_address(3, 1), original, response);
    expect_write(entry_address(3, 1), ~original, 4'hF, OKAY);
    expect_read(entry_address(3, 1), original, OKAY);

    // while running, stopped-only accesses are refused
    section = "while running";
    start_fitter();
    expect_read(STATUS_ADDRESS, STATUS_RUN, OKAY);
    rt_refused = rt_words[1][3];
    expect_read(geometry_address(0, 5, 0), 32'h0, SLVERR);
    expect_read(rt_address(2, 9), 32'h0, SLVERR);
    expect_write(rt_address(1, 3), ~rt_refused, 4'hF, SLVERR);
    expect_write(geometry_address(1, 3, 1), 32'h0, 4'hF, SLVERR);
    expect_read(KEPT_ADDRESS, 32'h0, SLVERR);
    expect_read(LOADED_ADDRESS, 32'h0, SLVERR);
    expect_read(entry_address(0, 0), 32'h0, SLVERR);
    expect_read(entry_address(ENTRIES - 1, 2), 32'h0, SLVERR);
    expect_read(CUT_ADDRESS, case_cut, OKAY);
    expect_read(RESULTS_ADDRESS, 32'h0, OKAY);
    expect_read(REVISION_ADDRESS, expected_revision, OKAY);
    expect_read(16'h0028, 32'h0, DECERR);

    // write before read when both wait
    queue_axi(AXI_WRITE_AND_READ, CUT_ADDRESS, 32'h0002_ABCD, 4'hF, 1'b0, OKAY, 1'b0, '0);
    axi_wait();
    expect_write(CUT_ADDRESS, case_cut, 4'hF, OKAY);

    // busy with RUN clear: the candidate in flight completes
    section = "with RUN clear and a candidate in flight";
    for (int i = candidate_records[0]; i < candidate_records[0] + 4; i++)
      hit_queue.push_back(records[i][31:0]);
    words_queued = hit_words_accepted + 4;
    wait_for_words(words_queued);
    expect_write(CTRL_ADDRESS, 32'h0, 4'hF, OKAY);
    expect_read(STATUS_ADDRESS, STATUS_BUSY, OKAY);
    expect_read(rt_address(0, 1), 32'h0, SLVERR);
    expect_read(entry_address(1, 0), 32'h0, SLVERR);
    expect_read(KEPT_ADDRESS, 32'h0, SLVERR);
    expect_read(REVISION_ADDRESS, expected_revision, OKAY);
    loaded = 0;
    for (int i = candidate_records[0] + 3; i < candidate_records[1]; i++)
      if (records[i][127:120] == RECORD_WORD && records[i][31:30] == 2'b00 &&
          records[i][28:27] != 2'd3 && loaded < ENTRIES)
        loaded++;
    next = queue_records(candidate_records[0] + 4, candidate_records[1]);
    if (next != candidate_records[1])
      fail_now("the first candidate is not followed by the second");
    wait_results();
    fitter_stopped = 1'b1;
    section = "after the candidate in flight";
    axi_read(STATUS_ADDRESS, data, response);
    if (data !== STATUS_STOPPED) begin
      wait_cycles(8);
      expect_read(STATUS_ADDRESS, STATUS_STOPPED, OKAY);
    end
    expect_read(LOADED_ADDRESS, loaded, OKAY);
    check_rt(1, 3);
    check_geometry(1, 3);

    // the remaining candidates, with readout of the last one
    section = "after the last candidate";
    start_fitter();
    run_records(candidate_records[1], record_count, 1'b0, 1'b1);
    wait_results();
    check_table_sample();
    check_counters();
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%h", expected_revision));
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    stall_mode = test_name == "stalls";
    $display("[%0.2f ns] test %s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed,
             period_ns);

    reset_both();
    case (test_name)
      "workload": run_workload();
      "basic", "rejection", "few_hits", "settings", "dead_tubes":
        run_case(test_name);
      "far_residual": begin
        run_case("far_residual");
        run_case("extremes");
      end
      "framing": run_framing();
      "stalls": begin
        run_case("workload");
        $display("[%0.2f ns] %0d gaps on the hit link, %0d cycles with a result held by res_ready",
                 $realtime, hit_gaps, result_waits);
      end
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    axi_wait();
    wait_cycles(20);
    finish_run();
  end

endmodule
