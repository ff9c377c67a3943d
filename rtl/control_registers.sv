// Register bank behind the AXI4-Lite bridge. We decode the address that the bridge is about to start, so the
// access arrives here with its decode and a one-hot register select already in flops, and plain registers answer on
// the next edge through an AND-OR. Table accesses go to table_memories and finish on table_done, and register-file
// reads take two cycles through read port 3. KEPT, LOADED, the tables and the register-file readout are refused with
// SLVERR unless the fitter is stopped.

module control_registers
  import hyacinth_cf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  access_start_next,
  input  logic [15:0]           access_address_next,
  input  logic                  access_start,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_wdata,
  input  logic [3:0]            access_wstrb,
  output logic                  access_done,
  output logic [1:0]            access_response,
  output logic [31:0]           access_rdata,

  output logic                  run,
  output logic                  stopped,
  output logic [21:0]           cut_setting,
  output logic [19:0]           zref_setting,
  input  logic                  busy,
  input  logic [COUNT_BITS-1:0] loaded_count,
  input  logic [ENTRIES-1:0]    kept_mask,
  input  logic                  result_accepted,
  input  logic [3:0]            result_status,

  output logic                  table_request,
  output logic                  table_write,
  output logic [1:0]            table_station,
  output logic                  table_kind,
  output logic [7:0]            table_index,
  output logic                  table_word,
  output logic [31:0]           table_wdata,
  output logic [3:0]            table_wstrb,
  input  logic [31:0]           table_rdata,
  input  logic                  table_done,

  output logic                  read_enable_next,
  output logic [INDEX_BITS-1:0] read_index_next,
  input  logic [ENTRY_BITS-1:0] read_data
);

  localparam logic [1:0]  OKAY        = 2'b00;
  localparam logic [1:0]  SLVERR      = 2'b10;
  localparam logic [1:0]  DECERR      = 2'b11;
  localparam logic [31:0] ID_VALUE    = 32'h4843_4631;
  localparam logic [21:0] CUT_RESET   = 22'h3F_FFFF;
  localparam logic [10:0] ENTRY_LIMIT = 11'(ENTRIES);

  // Register word offsets
  localparam logic [3:0] ID_OFFSET      = 4'd0;
  localparam logic [3:0] CTRL_OFFSET    = 4'd1;
  localparam logic [3:0] STATUS_OFFSET  = 4'd2;
  localparam logic [3:0] CUT_OFFSET     = 4'd3;
  localparam logic [3:0] ZREF_OFFSET    = 4'd4;
  localparam logic [3:0] RESULTS_OFFSET = 4'd5;
  localparam logic [3:0] ERRORS_OFFSET  = 4'd6;
  localparam logic [3:0] KEPT_OFFSET    = 4'd7;
  localparam logic [3:0] LOADED_OFFSET  = 4'd8;
  localparam logic [3:0] REVISION_OFFSET = 4'd9;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    READOUT_SELECT,
    READOUT_CAPTURE
  } state_t;

  state_t      state;
  logic        busy_seen;
  logic        count_result;
  logic        count_error;
  logic [31:0] results_count;
  logic [31:0] errors_count;
  logic [1:0]  readout_word;

  logic        aligned;
  logic [3:0]  register_offset;
  logic        register_hit;
  logic        table_hit;
  logic        readout_hit;
  logic        station_hit;
  logic [1:0]  station;
  logic [10:0] entry_number;
  logic        stopped_only;
  logic [9:0]  register_select_next;

  logic [1:0]  station_q;
  logic        unmapped_q;
  logic        table_hit_q;
  logic        readout_hit_q;
  logic        stopped_only_q;
  logic [9:0]  register_select_q;
  logic [2:0]  readout_pick_q;

  logic        refused;
  logic        cut_write;
  logic        zref_write;
  logic        run_next;
  logic        table_answer;
  logic [31:0] register_rdata;
  logic [31:0] table_mask;
  logic [31:0] table_part;
  logic [31:0] readout_rdata;
  logic [31:0] revision;

  logic        settings_clock;
  logic        results_clock;
  logic        errors_clock;
  logic        sequence_clock_enable;
  logic        sequence_clock;
  logic        request_clock;

  // Address decode
  // This works on the bridge's next address, so its result is in flops in the cycle of access_start.
  assign aligned         = access_address_next[1:0] == 2'd0;
  assign register_offset = access_address_next[5:2];
  assign register_hit    = aligned && access_address_next[15:6] == 10'd0 && register_offset <= REVISION_OFFSET;

  always_comb begin
    station_hit = 1'b1;
    case (access_address_next[15:12])
      4'h2: station = 2'd0;
      4'h3: station = 2'd1;
      4'h4: station = 2'd2;
      default: begin
        station     = 2'd0;
        station_hit = 1'b0;
      end
    endcase
  end

  // Unaligned addresses fall through to DECERR with the unmapped ones
  assign table_hit    = aligned && station_hit && !(access_address_next[11] && access_address_next[10]);
  assign entry_number = access_address_next[14:4];
  assign readout_hit  = aligned && access_address_next[15] && entry_number < ENTRY_LIMIT
                        && access_address_next[3:2] != 2'd3;

  assign stopped_only = table_hit || readout_hit
                        || (register_hit && (register_offset == KEPT_OFFSET || register_offset == LOADED_OFFSET));

  for (genvar r = 0; r <= REVISION_OFFSET; r++) begin : g_register_select
    assign register_select_next[r] = access_start_next && register_hit && register_offset == 4'(r);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_q         <= 2'd0;
      unmapped_q        <= 1'b0;
      table_hit_q       <= 1'b0;
      readout_hit_q     <= 1'b0;
      stopped_only_q    <= 1'b0;
      register_select_q <= '0;
    end else begin
      station_q         <= station;
      unmapped_q        <= !register_hit && !table_hit && !readout_hit;
      table_hit_q       <= table_hit;
      readout_hit_q     <= readout_hit;
      stopped_only_q    <= stopped_only;
      register_select_q <= register_select_next;
    end
  end

  assign refused = stopped_only_q && !stopped;

  // Register writes
  // The register selects are only set in the cycle of access_start.
  assign cut_write  = access_write && register_select_q[CUT_OFFSET];
  assign zref_write = access_write && register_select_q[ZREF_OFFSET];
  assign run_next   = (access_write && register_select_q[CTRL_OFFSET] && access_wstrb[0]) ? access_wdata[0] : run;

  // STATUS shows busy_seen, the copy of busy taken with stopped, so that its three bits
  // always agree in one read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      busy_seen    <= 1'b0;
      stopped      <= 1'b1;
    end else begin
      run       <= run_next;
      busy_seen <= busy;
      stopped   <= !run_next && !busy;
    end
  end

  // Settings
  // The gate also opens while rst_n is low. CUT_RESET is not zero, and a simulator that starts with the reset
  // already low sees no reset edge, so these flops would otherwise keep their initial value until the first write.
  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (cut_write || zref_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      cut_setting  <= CUT_RESET;
      zref_setting <= 20'd0;
    end else begin
      // Byte strobes
      if (cut_write && access_wstrb[0]) begin
        cut_setting[7:0] <= access_wdata[7:0];
      end

      if (cut_write && access_wstrb[1]) begin
        cut_setting[15:8] <= access_wdata[15:8];
      end

      if (cut_write && access_wstrb[2]) begin
        cut_setting[21:16] <= access_wdata[21:16];
      end

      if (zref_write && access_wstrb[0]) begin
        zref_setting[7:0] <= access_wdata[7:0];
      end

      if (zref_write && access_wstrb[1]) begin
        zref_setting[15:8] <= access_wdata[15:8];
      end

      if (zref_write && access_wstrb[2]) begin
        zref_setting[19:16] <= access_wdata[19:16];
      end
    end
  end

  // Result counters
  // The acceptance pulse and the status come from the egress at the far edge, so we register them here before
  // they fan out to the counter enables. The counters move two cycles after the handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_result <= 1'b0;
      count_error  <= 1'b0;
    end else begin
      count_result <= result_accepted;
      count_error  <= result_accepted && result_status != 4'd0;
    end
  end

  clock_gate u_results_gate (
    .clk       (clk),
    .enable    (count_result || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (results_clock)
  );

  clock_gate u_errors_gate (
    .clk       (clk),
    .enable    (count_error || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (errors_clock)
  );

  always_ff @(posedge results_clock or negedge rst_n) begin
    if (!rst_n) begin
      results_count <= 32'd0;
    end else begin
      results_count <= results_count + 32'd1;
    end
  end

  always_ff @(posedge errors_clock or negedge rst_n) begin
    if (!rst_n) begin
      errors_count <= 32'd0;
    end else begin
      errors_count <= errors_count + 32'd1;
    end
  end

  // Release and metal revision
  revision_ties #(
    .VALUE ({RELEASE_MAJOR, RELEASE_MINOR, METAL_REVISION})
  ) u_revision (
    .revision (revision)
  );

  // Read data
  // Every source is ANDed with a select flop, so access_rdata is zero outside the cycle it answers in. KEPT and
  // LOADED are masked by stopped as well, which refuses them.
  always_comb begin
    register_rdata = {32{register_select_q[ID_OFFSET]}} & ID_VALUE;
    register_rdata |= {32{register_select_q[CTRL_OFFSET]}} & {31'd0, run};
    register_rdata |= {32{register_select_q[STATUS_OFFSET]}} & {29'd0, stopped, busy_seen, run};
    register_rdata |= {32{register_select_q[CUT_OFFSET]}} & {10'd0, cut_setting};
    register_rdata |= {32{register_select_q[ZREF_OFFSET]}} & {12'd0, zref_setting};
    register_rdata |= {32{register_select_q[RESULTS_OFFSET]}} & results_count;
    register_rdata |= {32{register_select_q[ERRORS_OFFSET]}} & errors_count;
    register_rdata |= {32{register_select_q[KEPT_OFFSET] && stopped}} & 32'(kept_mask);
    register_rdata |= {32{register_select_q[LOADED_OFFSET] && stopped}} & 32'(loaded_count);
    register_rdata |= {32{register_select_q[REVISION_OFFSET]}} & revision;
  end

  always_comb begin
    case ({table_kind, table_word})
      2'b00:   table_mask = 32'h000F_FFFF;
      2'b01:   table_mask = 32'h0FFF_FFFF;
      default: table_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign table_answer = state == TABLE_WAIT && table_done;
  assign table_part   = {32{table_answer}} & table_rdata & table_mask;

  assign readout_rdata = ({32{readout_pick_q[0]}} & read_data[31:0])
                       | ({32{readout_pick_q[1]}} & read_data[63:32])
                       | ({32{readout_pick_q[2]}} & {16'd0, read_data[79:64]});

  // Access sequence
  // Between accesses the sequence sits in IDLE with every pulse low and access_rdata at zero. The gate opens with
  // access_start and closes once access_done has fallen, so all of them are back at their idle values.
  assign sequence_clock_enable = access_start || state != IDLE || access_done;

  clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_clock_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      access_done      <= 1'b0;
      access_response  <= OKAY;
      access_rdata     <= 32'd0;
      table_request    <= 1'b0;
      read_enable_next <= 1'b0;
      readout_pick_q   <= '0;
    end else begin
      access_done      <= 1'b0;
      table_request    <= 1'b0;
      read_enable_next <= 1'b0;
      readout_pick_q   <= '0;
      access_rdata     <= register_rdata | table_part | readout_rdata;

      case (state)
        IDLE: begin
          if (access_start) begin
            if (unmapped_q) begin
              access_done     <= 1'b1;
              access_response <= DECERR;
            end else if (refused) begin
              access_done     <= 1'b1;
              access_response <= SLVERR;
            end else if (table_hit_q) begin
              table_request <= 1'b1;
              state         <= TABLE_WAIT;
            end else if (readout_hit_q && !access_write) begin
              read_enable_next <= 1'b1;
              state            <= READOUT_SELECT;
            end else begin
              access_done     <= 1'b1;
              access_response <= OKAY;
            end
          end
        end
        TABLE_WAIT: begin
          if (table_done) begin
            access_done     <= 1'b1;
            access_response <= OKAY;
            state           <= IDLE;
          end
        end
        READOUT_SELECT: begin
          for (int w = 0; w < 3; w++) begin
            readout_pick_q[w] <= readout_word == 2'(w);
          end
          state <= READOUT_CAPTURE;
        end
        READOUT_CAPTURE: begin
          access_done     <= 1'b1;
          access_response <= OKAY;
          state           <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Table and readout request fields
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (access_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_write     <= 1'b0;
      table_station   <= 2'd0;
      table_kind      <= 1'b0;
      table_index     <= 8'd0;
      table_word      <= 1'b0;
      table_wdata     <= 32'd0;
      table_wstrb     <= 4'd0;
      read_index_next <= '0;
      readout_word    <= 2'd0;
    end else begin
      table_write     <= access_write;
      table_station   <= station_q;
      table_kind      <= access_address[11];
      table_index     <= access_address[11] ? access_address[9:2] : access_address[10:3];
      table_word      <= access_address[2];
      table_wdata     <= access_wdata;
      table_wstrb     <= access_wstrb;
      read_index_next <= access_address[INDEX_BITS+3:4];
      readout_word    <= access_address[3:2];
    end
  end

endmodule
