// Hit loader. For every hit from the ingress we read the tube's geometry word and the drift-time bin's r-t word from
// the station's two SRAMs in the same cycle. Three cycles later both words sit in the wrapper output registers, and
// we register the station's pair, interpolate the radius in the next cycle and write the entry through register
// file port 0 with a one-hot entry select. The write is presented five cycles after load_valid, whatever the traffic.
module loader
  import hyacinth_cf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     load_valid,
  input  logic [1:0]               load_station,
  input  logic [7:0]               load_tube,
  input  logic [9:0]               load_time,
  input  logic [INDEX_BITS-1:0]    load_index,

  output logic                     lookup_valid,
  output logic [1:0]               lookup_station,
  output logic [7:0]               lookup_tube,
  output logic [7:0]               lookup_bin,
  input  logic [GEOMETRY_BITS-1:0] geometry_data [STATIONS],
  input  logic [RT_BITS-1:0]       rt_data [STATIONS],

  output logic                     rf_load_write,
  output logic [INDEX_BITS-1:0]    rf_load_index,
  output logic [ENTRIES-1:0]       rf_load_select,
  output logic [ENTRY_BITS-1:0]    rf_load_data,
  output logic                     entry_written,
  output logic [INDEX_BITS-1:0]    entry_written_index
);

  // Request to data in the wrapper output registers
  localparam int TABLE_CYCLES = 3;

  localparam int USED_GEOMETRY_BITS = GEOMETRY_TUBE_ENABLED_BIT + 1;
  localparam logic [14:0] RADIUS_MAX = 15'd16383;

  logic                          wait_valid_q [TABLE_CYCLES];
  logic [1:0]                    wait_station_q [TABLE_CYCLES-1];
  logic [1:0]                    wait_fraction_q [TABLE_CYCLES];
  logic [INDEX_BITS-1:0]         wait_index_q [TABLE_CYCLES];

  logic [STATIONS-1:0]           pick_y_q;
  logic [STATIONS-1:0]           pick_z_q;
  logic [STATIONS-1:0]           pick_rt_low_q;
  logic [STATIONS-1:0]           pick_rt_high_q;
  logic [USED_GEOMETRY_BITS-1:0] station_geometry;
  logic [RT_BITS-1:0]            station_rt;
  logic                          select_valid_q;
  logic [1:0]                    select_fraction_q;
  logic [INDEX_BITS-1:0]         select_index_q;
  logic [USED_GEOMETRY_BITS-1:0] geometry_q;
  logic [RT_BITS-1:0]            rt_q;

  logic [RT_R0_BITS-1:0]         r0;
  logic [RT_SLOPE_BITS-1:0]      slope;
  logic [11:0]                   slope_step;
  logic [9:0]                    radius_step;
  logic [14:0]                   radius_sum;
  logic [ENTRY_RADIUS_BITS-1:0]  radius;

  logic                          write_q;
  logic [INDEX_BITS-1:0]         write_index_q;
  logic [ENTRIES-1:0]            write_select_q;
  logic [ENTRY_HIT_BITS-1:0]     write_data_q;

  logic                          load_clock_enable;
  logic                          load_clock;

  // SRAM lookup
  // These go straight to the wrapper input flops, whose registering is the first stage of the load.
  assign lookup_valid = load_valid;
  assign lookup_station = load_station;
  assign lookup_tube = load_tube;
  assign lookup_bin = load_time[9:2];

  // Pipeline clock
  // Every register below clocks from load_valid until write_q has fallen again. The flush keeps the valid bits and
  // the entry select exact, and the data fields are only read beside a valid bit.
  // The gate also opens while rst_n is low, since a simulation that starts with the reset already low sees no
  // falling edge and would clear a flop behind a closed gate only on a clock edge.
  assign load_clock_enable = load_valid || wait_valid_q[0] || wait_valid_q[1] || wait_valid_q[2] || select_valid_q
                             || write_q;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_clock_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (load_clock)
  );

  // Wait for the tables
  // The station travels one stage less, because its last stage is the pick below.
  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TABLE_CYCLES; stage++) begin
        wait_valid_q[stage] <= 1'b0;
        wait_fraction_q[stage] <= '0;
        wait_index_q[stage] <= '0;
      end
      for (int stage = 0; stage < TABLE_CYCLES - 1; stage++) begin
        wait_station_q[stage] <= '0;
      end
    end else begin
      wait_valid_q[0] <= load_valid;
      wait_station_q[0] <= load_station;
      wait_fraction_q[0] <= load_time[1:0];
      wait_index_q[0] <= load_index;
      for (int stage = 1; stage < TABLE_CYCLES; stage++) begin
        wait_valid_q[stage] <= wait_valid_q[stage-1];
        wait_fraction_q[stage] <= wait_fraction_q[stage-1];
        wait_index_q[stage] <= wait_index_q[stage-1];
      end
      for (int stage = 1; stage < TABLE_CYCLES - 1; stage++) begin
        wait_station_q[stage] <= wait_station_q[stage-1];
      end
    end
  end

  // Station pick
  // The station is decoded one cycle ahead into one-hot flags, one copy per group of about 20 bits, so the select
  // below is a shallow AND-OR without a long buffered select net. The copies are equal on purpose, and keep on the
  // process stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_y_q <= '0;
      pick_z_q <= '0;
      pick_rt_low_q <= '0;
      pick_rt_high_q <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        pick_y_q[s] <= wait_station_q[TABLE_CYCLES-2] == 2'(s);
        pick_z_q[s] <= wait_station_q[TABLE_CYCLES-2] == 2'(s);
        pick_rt_low_q[s] <= wait_station_q[TABLE_CYCLES-2] == 2'(s);
        pick_rt_high_q[s] <= wait_station_q[TABLE_CYCLES-2] == 2'(s);
      end
    end
  end

  // Flags other than tube enabled are not used by the fit.
  always_comb begin
    station_geometry = '0;
    station_rt = '0;
    for (int s = 0; s < STATIONS; s++) begin
      station_geometry[19:0] |= {20{pick_y_q[s]}} & geometry_data[s][19:0];
      station_geometry[USED_GEOMETRY_BITS-1:20] |= {(USED_GEOMETRY_BITS - 20){pick_z_q[s]}}
                                                   & geometry_data[s][USED_GEOMETRY_BITS-1:20];
      station_rt[15:0] |= {16{pick_rt_low_q[s]}} & rt_data[s][15:0];
      station_rt[31:16] |= {16{pick_rt_high_q[s]}} & rt_data[s][31:16];
    end
  end

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_fraction_q <= '0;
      select_index_q <= '0;
      geometry_q <= '0;
      rt_q <= '0;
    end else begin
      select_valid_q <= wait_valid_q[TABLE_CYCLES-1];
      select_fraction_q <= wait_fraction_q[TABLE_CYCLES-1];
      select_index_q <= wait_index_q[TABLE_CYCLES-1];
      geometry_q <= station_geometry;
      rt_q <= station_rt;
    end
  end

  // Radius interpolation
  // radius = r0 + (slope * fraction + 2) / 4, rounded half up and saturated at 14 bits
  assign r0 = rt_q[RT_R0_LSB +: RT_R0_BITS];
  assign slope = rt_q[RT_SLOPE_LSB +: RT_SLOPE_BITS];
  assign slope_step = 12'(slope) * 12'(select_fraction_q);
  assign radius_step = 10'((slope_step + 12'd2) >> 2);
  assign radius_sum = 15'(r0) + 15'(radius_step);
  assign radius = radius_sum > RADIUS_MAX ? ENTRY_RADIUS_BITS'(RADIUS_MAX) : radius_sum[ENTRY_RADIUS_BITS-1:0];

  // Register file write
  // The entry select is decoded here into one flop per entry, because the register file's clock gates need their
  // enable early in the cycle.
  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_index_q <= '0;
      write_select_q <= '0;
      write_data_q <= '0;
    end else begin
      write_q <= select_valid_q;
      write_index_q <= select_index_q;
      for (int e = 0; e < ENTRIES; e++) begin
        write_select_q[e] <= select_valid_q && select_index_q == INDEX_BITS'(e);
      end
      write_data_q <= {geometry_q[GEOMETRY_TUBE_ENABLED_BIT],
                       rt_q[RT_WEIGHT_LSB +: RT_WEIGHT_BITS],
                       radius,
                       geometry_q[GEOMETRY_Z_LSB +: ENTRY_Z_BITS],
                       geometry_q[GEOMETRY_Y_LSB +: ENTRY_Y_BITS]};
    end
  end

  // Residual and sign start at zero.
  assign rf_load_write = write_q;
  assign rf_load_index = write_index_q;
  assign rf_load_select = write_select_q;
  assign rf_load_data = {{ENTRY_RESULT_BITS{1'b0}}, write_data_q};
  assign entry_written = write_q;
  assign entry_written_index = write_index_q;

endmodule
