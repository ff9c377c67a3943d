// Hit register file of ENTRIES entries, 80 bits each, in flip-flops. Every entry has two clock gates: one for the
// fields that only the loader writes (y to tube flag) and one for residual and sign, which the loader clears and
// either lane writes. A read port registers its index as a one-hot select, and in the next cycle its data is an
// AND-OR of the selected entry, so the reader can capture it in the same cycle. We keep one copy of every select
// per group of 8 to 16 output bits so that no select net drives more than about 16 mux inputs. The readout port
// crosses to the register bank at the block's corner and has 8-bit groups.
module hit_register_file
  import hyacinth_cf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [ENTRIES-1:0]             rf_load_select,
  input  logic [ENTRY_BITS-1:0]          rf_load_data,

  input  logic [1:0]                     lane_write,
  input  logic [INDEX_BITS-1:0]          lane_index [2],
  input  logic [ENTRY_RESIDUAL_BITS-1:0] lane_residual [2],
  input  logic [1:0]                     lane_sign,

  input  logic [READ_PORTS-1:0]          read_enable_next,
  input  logic [INDEX_BITS-1:0]          read_index_next [READ_PORTS],
  output logic [ENTRY_BITS-1:0]          read_data [READ_PORTS]
);

  // Select groups
  // Group g of a port drives bits group_lsb(port, g) up to group_lsb(port, g + 1) - 1. Ports 0 and 1 (lanes) read y
  // to tube flag, port 2 (rejection) reads weight to sign and port 3 (readout) reads the whole entry.
  function automatic int group_count(input int port);
    case (port)
      0, 1: return 6;
      2: return 3;
      default: return 10;
    endcase
  endfunction

  function automatic int group_lsb(input int port, input int group);
    case (port)
      0, 1: begin
        case (group)
          0: return 0;
          1: return 10;
          2: return 20;
          3: return 30;
          4: return 40;
          5: return 54;
          default: return 63;
        endcase
      end
      2: begin
        case (group)
          0: return 54;
          1: return 63;
          2: return 71;
          default: return 80;
        endcase
      end
      default: return group < 10 ? 8 * group : 80;
    endcase
  endfunction

  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0]    column [ENTRY_BITS];

  // Storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                         load_select;
    logic [1:0]                   lane_select;
    logic                         hit_clock;
    logic                         result_clock;
    logic [ENTRY_HIT_BITS-1:0]    hit_fields_q;
    logic [ENTRY_RESULT_BITS-1:0] result_fields_q;
    logic [ENTRY_RESULT_BITS-1:0] result_fields_next;

    assign load_select = rf_load_select[e];
    assign lane_select[0] = lane_write[0] && lane_index[0] == INDEX_BITS'(e);
    assign lane_select[1] = lane_write[1] && lane_index[1] == INDEX_BITS'(e);

    clock_gate u_hit_gate (
      .clk       (clk),
      .enable    (load_select),
      .scan_en   (scan_en),
      .gated_clk (hit_clock)
    );

    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (load_select || lane_select[0] || lane_select[1]),
      .scan_en   (scan_en),
      .gated_clk (result_clock)
    );

    // At most one port writes an entry in a cycle, so the write data is an AND-OR.
    assign result_fields_next = ({ENTRY_RESULT_BITS{load_select}} & rf_load_data[ENTRY_BITS-1:ENTRY_HIT_BITS])
                              | ({ENTRY_RESULT_BITS{lane_select[0]}} & {lane_sign[0], lane_residual[0]})
                              | ({ENTRY_RESULT_BITS{lane_select[1]}} & {lane_sign[1], lane_residual[1]});

    always @(posedge clk) begin
      assert (!(load_select && (lane_select[0] || lane_select[1])));
    end

    always_ff @(posedge hit_clock) begin
      hit_fields_q <= rf_load_data[ENTRY_HIT_BITS-1:0];
    end

    always_ff @(posedge result_clock) begin
      result_fields_q <= result_fields_next;
    end

    assign entry[e] = {result_fields_q, hit_fields_q};

    for (genvar b = 0; b < ENTRY_BITS; b++) begin : g_column
      assign column[b][e] = entry[e][b];
    end
  end

  // Read ports
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_port
    localparam int FIRST_BIT = group_lsb(port, 0);
    localparam int END_BIT = group_lsb(port, group_count(port));

    logic [ENTRIES-1:0] select_next;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_decode
      assign select_next[e] = read_enable_next[port] && read_index_next[port] == INDEX_BITS'(e);
    end

    for (genvar group = 0; group < group_count(port); group++) begin : g_group
      logic [ENTRIES-1:0] select_q;

      // The copies are logically equal. Keep goes on the process, because on the variable it does not stop Yosys
      // from merging them back into one flop.
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select_q <= '0;
        end else begin
          select_q <= select_next;
        end
      end

      for (genvar b = group_lsb(port, group); b < group_lsb(port, group + 1); b++) begin : g_bit
        assign read_data[port][b] = |(select_q & column[b]);
      end
    end

    // Fields this port does not read
    for (genvar b = 0; b < ENTRY_BITS; b++) begin : g_unread
      if (b < FIRST_BIT || b >= END_BIT) begin : g_zero
        assign read_data[port][b] = 1'b0;
      end
    end
  end

  // Write port conflicts
  always @(posedge clk) begin
    assert ((rf_load_select & (rf_load_select - 1'b1)) == '0);
    assert (!(lane_write[0] && lane_write[1] && lane_index[0] == lane_index[1]));
  end

endmodule
