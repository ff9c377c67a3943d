// Geometry and r-t tables of the three stations, six table_sram wrappers in all. While the fitter runs, the loader
// reads both tables of a hit's station in the same cycle. While it is stopped (tables_to_bus), the register bank
// reads or writes one 32-bit window of one word. A geometry word is split at bit 20 into two windows, and a window
// is written through the bit mask. A bus access completes with table_done five cycles after table_request.
module table_memories
  import hyacinth_cf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_reset_request_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     tables_to_bus,

  input  logic                     lookup_valid,
  input  logic [1:0]               lookup_station,
  input  logic [7:0]               lookup_tube,
  input  logic [7:0]               lookup_bin,
  output logic [GEOMETRY_BITS-1:0] geometry_data [STATIONS],
  output logic [RT_BITS-1:0]       rt_data [STATIONS],

  input  logic                     table_request,
  input  logic                     table_write,
  input  logic [1:0]               table_station,
  input  logic                     table_kind,
  input  logic [7:0]               table_index,
  input  logic                     table_word,
  input  logic [31:0]              table_wdata,
  input  logic [3:0]               table_wstrb,
  output logic [31:0]              table_rdata,
  output logic                     table_done
);

  // Read return takes three cycles to reach the output registers. The window is then picked per station next to
  // its SRAMs, and the three station words are merged in the last cycle.
  localparam int RETURN_CYCLES = 3;

  logic [STATIONS-1:0]      geometry_enable;
  logic [STATIONS-1:0]      rt_enable;
  logic                     bus_write;
  logic [7:0]               geometry_address;
  logic [7:0]               rt_address;
  logic [31:0]              strobe_mask;
  logic [GEOMETRY_BITS-1:0] geometry_write_data;
  logic [GEOMETRY_BITS-1:0] geometry_mask;

  logic                     return_valid_q [RETURN_CYCLES];
  logic [1:0]               return_station_q [RETURN_CYCLES-1];
  logic                     return_kind_q [RETURN_CYCLES-1];
  logic                     return_word_q [RETURN_CYCLES-1];
  logic [STATIONS-1:0]      pick_rt_q;
  logic [STATIONS-1:0]      pick_low_q;
  logic [STATIONS-1:0]      pick_high_q;
  logic [31:0]              station_window_q [STATIONS];
  logic                     merge_valid_q;
  logic [31:0]              table_rdata_q;
  logic                     table_done_q;
  logic                     return_clock_enable;
  logic                     return_clock;
  logic                     merge_clock;

  // Request select
  for (genvar s = 0; s < STATIONS; s++) begin : g_enable
    assign geometry_enable[s] = tables_to_bus ? table_request && !table_kind && table_station == 2'(s)
                                              : lookup_valid && lookup_station == 2'(s);
    assign rt_enable[s] = tables_to_bus ? table_request && table_kind && table_station == 2'(s)
                                        : lookup_valid && lookup_station == 2'(s);
  end

  assign bus_write = tables_to_bus && table_write;
  assign geometry_address = tables_to_bus ? table_index : lookup_tube;
  assign rt_address = tables_to_bus ? table_index : lookup_bin;

  // Write data and bit masks
  // Both geometry windows take their bits from wdata[19:0] and wdata[27:0], so one data word serves either and the
  // mask alone picks the window.
  for (genvar b = 0; b < 32; b++) begin : g_strobe
    assign strobe_mask[b] = table_wstrb[b / 8];
  end

  assign geometry_write_data = {table_wdata[27:0], table_wdata[19:0]};
  assign geometry_mask = table_word ? {strobe_mask[27:0], 20'd0} : {28'd0, strobe_mask[19:0]};

  // Geometry SRAMs
  table_sram #(.WIDTH(GEOMETRY_BITS)) u_geometry_0 (
    .clk                  (clk),
    .core_reset_request_n (core_reset_request_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .memory_enable        (geometry_enable[0]),
    .write_enable         (geometry_enable[0] && bus_write),
    .read_enable          (geometry_enable[0] && !bus_write),
    .address              (geometry_address),
    .write_data           (geometry_write_data),
    .bit_mask             (geometry_mask),
    .read_data            (geometry_data[0])
  );

  table_sram #(.WIDTH(GEOMETRY_BITS)) u_geometry_1 (
    .clk                  (clk),
    .core_reset_request_n (core_reset_request_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .memory_enable        (geometry_enable[1]),
    .write_enable         (geometry_enable[1] && bus_write),
    .read_enable          (geometry_enable[1] && !bus_write),
    .address              (geometry_address),
    .write_data           (geometry_write_data),
    .bit_mask             (geometry_mask),
    .read_data            (geometry_data[1])
  );

  table_sram #(.WIDTH(GEOMETRY_BITS)) u_geometry_2 (
    .clk                  (clk),
    .core_reset_request_n (core_reset_request_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .memory_enable        (geometry_enable[2]),
    .write_enable         (geometry_enable[2] && bus_write),
    .read_enable          (geometry_enable[2] && !bus_write),
    .address              (geometry_address),
    .write_data           (geometry_write_data),
    .bit_mask             (geometry_mask),
    .read_data            (geometry_data[2])
  );

  // r-t SRAMs
  table_sram #(.WIDTH(RT_BITS)) u_rt_0 (
    .clk                  (clk),
    .core_reset_request_n (core_reset_request_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .memory_enable        (rt_enable[0]),
    .write_enable         (rt_enable[0] && bus_write),
    .read_enable          (rt_enable[0] && !bus_write),
    .address              (rt_address),
    .write_data           (table_wdata),
    .bit_mask             (strobe_mask),
    .read_data            (rt_data[0])
  );

  table_sram #(.WIDTH(RT_BITS)) u_rt_1 (
    .clk                  (clk),
    .core_reset_request_n (core_reset_request_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .memory_enable        (rt_enable[1]),
    .write_enable         (rt_enable[1] && bus_write),
    .read_enable          (rt_enable[1] && !bus_write),
    .address              (rt_address),
    .write_data           (table_wdata),
    .bit_mask             (strobe_mask),
    .read_data            (rt_data[1])
  );

  table_sram #(.WIDTH(RT_BITS)) u_rt_2 (
    .clk                  (clk),
    .core_reset_request_n (core_reset_request_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .memory_enable        (rt_enable[2]),
    .write_enable         (rt_enable[2] && bus_write),
    .read_enable          (rt_enable[2] && !bus_write),
    .address              (rt_address),
    .write_data           (table_wdata),
    .bit_mask             (strobe_mask),
    .read_data            (rt_data[2])
  );

  // Bus read return
  // The return path is idle outside bus accesses. Its gate opens with table_request and stays open until
  // table_done has fallen, so every valid bit, pick flag and window is back at zero when it closes.
  // Both gates also open while rst_n is low, since a simulation that starts with the reset already low sees no
  // falling edge and would clear a flop behind a closed gate only on a clock edge.
  assign return_clock_enable = table_request || return_valid_q[0] || return_valid_q[1] || return_valid_q[2]
                               || merge_valid_q || table_done_q;

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_clock_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_valid_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (merge_clock)
  );

  // The access fields travel one stage less than valid, because their last stage is the pick below.
  always_ff @(posedge return_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RETURN_CYCLES; stage++) begin
        return_valid_q[stage] <= 1'b0;
      end
      for (int stage = 0; stage < RETURN_CYCLES - 1; stage++) begin
        return_station_q[stage] <= '0;
        return_kind_q[stage] <= 1'b0;
        return_word_q[stage] <= 1'b0;
      end
    end else begin
      return_valid_q[0] <= table_request;
      return_station_q[0] <= table_station;
      return_kind_q[0] <= table_kind;
      return_word_q[0] <= table_word;
      for (int stage = 1; stage < RETURN_CYCLES; stage++) begin
        return_valid_q[stage] <= return_valid_q[stage-1];
      end
      for (int stage = 1; stage < RETURN_CYCLES - 1; stage++) begin
        return_station_q[stage] <= return_station_q[stage-1];
        return_kind_q[stage] <= return_kind_q[stage-1];
        return_word_q[stage] <= return_word_q[stage-1];
      end
    end
  end

  // Window pick per station
  // We decode station and window one cycle early into one-hot flags per station, so the wide select below is a
  // local AND-OR beside each pair of SRAMs and no select net crosses between stations. A station that is not
  // picked gives zero.
  always_ff @(posedge return_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_rt_q <= '0;
      pick_low_q <= '0;
      pick_high_q <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        pick_rt_q[s] <= return_valid_q[RETURN_CYCLES-2] && return_station_q[RETURN_CYCLES-2] == 2'(s)
                        && return_kind_q[RETURN_CYCLES-2];
        pick_low_q[s] <= return_valid_q[RETURN_CYCLES-2] && return_station_q[RETURN_CYCLES-2] == 2'(s)
                         && !return_kind_q[RETURN_CYCLES-2] && !return_word_q[RETURN_CYCLES-2];
        pick_high_q[s] <= return_valid_q[RETURN_CYCLES-2] && return_station_q[RETURN_CYCLES-2] == 2'(s)
                          && !return_kind_q[RETURN_CYCLES-2] && return_word_q[RETURN_CYCLES-2];
      end
    end
  end

  always_ff @(posedge return_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STATIONS; s++) begin
        station_window_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        station_window_q[s] <= ({32{pick_rt_q[s]}} & rt_data[s])
                             | ({32{pick_low_q[s]}} & {12'd0, geometry_data[s][19:0]})
                             | ({32{pick_high_q[s]}} & {4'd0, geometry_data[s][47:20]});
      end
    end
  end

  // Station merge
  always_ff @(posedge return_clock or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      merge_valid_q <= return_valid_q[RETURN_CYCLES-1];
      table_done_q <= merge_valid_q;
    end
  end

  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata_q <= '0;
    end else begin
      table_rdata_q <= station_window_q[0] | station_window_q[1] | station_window_q[2];
    end
  end

  assign table_rdata = table_rdata_q;
  assign table_done = table_done_q;

endmodule
