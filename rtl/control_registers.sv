// Register bank behind the AXI4-Lite bridge. We decode each access in the cycle the
// bridge starts it and answer plain registers on the next edge. Table accesses go to
// table_memories and finish on table_done, and register-file reads take two cycles
// through read port 3. KEPT, LOADED, the tables and the register-file readout are refused
// with SLVERR unless the fitter is stopped.

module control_registers
  import hyacinth_cf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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
  logic        refused;
  logic        register_write;
  logic        cut_write;
  logic        zref_write;
  logic        run_next;
  logic [31:0] register_rdata;
  logic [31:0] table_mask;
  logic [31:0] readout_rdata;

  // Address decode
  assign aligned         = access_address[1:0] == 2'd0;
  assign register_offset = access_address[5:2];
  assign register_hit    = aligned && (access_address[15:6] == 10'd0) && (register_offset <= LOADED_OFFSET);

  always_comb begin
    station_hit = 1'b1;
    case (access_address[15:12])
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
  assign table_hit    = aligned && station_hit && !(access_address[11] && access_address[10]);
  assign entry_number = access_address[14:4];
  assign readout_hit  = aligned && access_address[15] && (entry_number < ENTRY_LIMIT) && (access_address[3:2] != 2'd3);

  assign stopped_only = table_hit || readout_hit || (register_hit && (register_offset == KEPT_OFFSET || register_offset == LOADED_OFFSET));
  assign refused      = stopped_only && !stopped;

  // Register writes
  assign register_write = access_start && access_write && register_hit;
  assign cut_write      = register_write && register_offset == CUT_OFFSET;
  assign zref_write     = register_write && register_offset == ZREF_OFFSET;
  assign run_next       = (register_write && register_offset == CTRL_OFFSET && access_wstrb[0]) ? access_wdata[0] : run;

  // STATUS shows busy_seen, the copy of busy taken with stopped, so that its three bits
  // always agree in one read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      cut_setting  <= CUT_RESET;
      zref_setting <= 20'd0;
      busy_seen    <= 1'b0;
      stopped      <= 1'b1;
    end else begin
      run       <= run_next;
      busy_seen <= busy;
      stopped   <= !run_next && !busy;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_count <= 32'd0;
      errors_count  <= 32'd0;
    end else begin
      if (count_result) begin
        results_count <= results_count + 32'd1;
      end

      if (count_error) begin
        errors_count <= errors_count + 32'd1;
      end
    end
  end

  // Read data
  always_comb begin
    case (register_offset)
      ID_OFFSET:      register_rdata = ID_VALUE;
      CTRL_OFFSET:    register_rdata = {31'd0, run};
      STATUS_OFFSET:  register_rdata = {29'd0, stopped, busy_seen, run};
      CUT_OFFSET:     register_rdata = {10'd0, cut_setting};
      ZREF_OFFSET:    register_rdata = {12'd0, zref_setting};
      RESULTS_OFFSET: register_rdata = results_count;
      ERRORS_OFFSET:  register_rdata = errors_count;
      KEPT_OFFSET:    register_rdata = 32'(kept_mask);
      LOADED_OFFSET:  register_rdata = 32'(loaded_count);
      default:        register_rdata = 32'd0;
    endcase
  end

  always_comb begin
    case ({table_kind, table_word})
      2'b00:   table_mask = 32'h000F_FFFF;
      2'b01:   table_mask = 32'h0FFF_FFFF;
      default: table_mask = 32'hFFFF_FFFF;
    endcase
  end

  always_comb begin
    case (readout_word)
      2'd0:    readout_rdata = read_data[31:0];
      2'd1:    readout_rdata = read_data[63:32];
      default: readout_rdata = {16'd0, read_data[79:64]};
    endcase
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      access_done      <= 1'b0;
      access_response  <= OKAY;
      access_rdata     <= 32'd0;
      table_request    <= 1'b0;
      read_enable_next <= 1'b0;
    end else begin
      access_done      <= 1'b0;
      table_request    <= 1'b0;
      read_enable_next <= 1'b0;

      case (state)
        IDLE: begin
          if (access_start) begin
            if (!register_hit && !table_hit && !readout_hit) begin
              access_done     <= 1'b1;
              access_response <= DECERR;
              access_rdata    <= 32'd0;
            end else if (refused) begin
              access_done     <= 1'b1;
              access_response <= SLVERR;
              access_rdata    <= 32'd0;
            end else if (table_hit) begin
              table_request <= 1'b1;
              state         <= TABLE_WAIT;
            end else if (readout_hit && !access_write) begin
              read_enable_next <= 1'b1;
              state            <= READOUT_SELECT;
            end else begin
              access_done     <= 1'b1;
              access_response <= OKAY;
              access_rdata    <= register_rdata;
            end
          end
        end
        TABLE_WAIT: begin
          if (table_done) begin
            access_done     <= 1'b1;
            access_response <= OKAY;
            access_rdata    <= table_rdata & table_mask;
            state           <= IDLE;
          end
        end
        READOUT_SELECT: begin
          state <= READOUT_CAPTURE;
        end
        READOUT_CAPTURE: begin
          access_done     <= 1'b1;
          access_response <= OKAY;
          access_rdata    <= readout_rdata;
          state           <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Table and readout request fields
  always_ff @(posedge clk or negedge rst_n) begin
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
    end else if (access_start) begin
      table_write     <= access_write;
      table_station   <= station;
      table_kind      <= access_address[11];
      table_index     <= access_address[11] ? access_address[9:2] : access_address[10:3];
      table_word      <= access_address[2];
      table_wdata     <= access_wdata;
      table_wstrb     <= access_wstrb;
      read_index_next <= entry_number[INDEX_BITS-1:0];
      readout_word    <= access_address[3:2];
    end
  end

endmodule
