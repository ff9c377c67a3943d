// Hyacinth-CF: three-station muon track circle fitter. Hits arrive on the hit link, the loader looks up each
// tube and its r-t calibration and fills the register file, and two residual lanes, the normal-matrix accumulator,
// the LDL^T solver and the rejection unit run three Gauss-Newton iterations per candidate. The AXI4-Lite slave runs
// on axi_clk and reaches the core-domain register bank through the bridge.
module hyacinth_cf
  import hyacinth_cf_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  // Each group of units takes its own copy of the core reset. The AXI side reads its copy as data, so that
  // copy drives nothing else.
  localparam int RESET_AXI_SIDE = 0;
  localparam int RESET_CONTROL = 1;
  localparam int RESET_LOADING = 2;
  localparam int RESET_REGISTER_FILE = 3;
  localparam int RESET_LANE_0 = 4;
  localparam int RESET_LANE_1 = 5;
  localparam int RESET_ACCUMULATOR = 6;
  localparam int RESET_SOLVER = 7;
  localparam int RESET_SEQUENCER = 8;

  logic       core_reset_request_n;
  logic [8:0] core_rst_n;
  logic axi_reset_request_n;
  logic axi_domain_rst_n;

  core_reset_control u_core_reset (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .core_reset_request_n (core_reset_request_n),
    .core_rst_n           (core_rst_n)
  );

  axi_reset_control u_axi_reset (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .test_mode           (test_mode),
    .axi_reset_request_n (axi_reset_request_n),
    .axi_domain_rst_n    (axi_domain_rst_n)
  );

  // AXI4-Lite slave and bridge
  logic        bridge_request;
  logic        bridge_request_write;
  logic [15:0] bridge_request_address;
  logic [31:0] bridge_request_wdata;
  logic [3:0]  bridge_request_wstrb;
  logic        bridge_acknowledge;
  logic [1:0]  bridge_response;
  logic [31:0] bridge_response_rdata;
  logic        bridge_idle;

  axi_lite_slave u_axi_slave (
    .axi_clk              (axi_clk),
    .rst_n                (axi_domain_rst_n),
    .axi_reset_request_n  (axi_reset_request_n),
    .core_reset_request_n (core_reset_request_n),
    .core_rst_n           (core_rst_n[RESET_AXI_SIDE]),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .request              (bridge_request),
    .request_write        (bridge_request_write),
    .request_address      (bridge_request_address),
    .request_wdata        (bridge_request_wdata),
    .request_wstrb        (bridge_request_wstrb),
    .acknowledge          (bridge_acknowledge),
    .response             (bridge_response),
    .response_rdata       (bridge_response_rdata),
    .bridge_idle          (bridge_idle)
  );

  logic        access_start_next;
  logic [15:0] access_address_next;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_done;
  logic [1:0]  access_response;
  logic [31:0] access_rdata;

  axi_bridge u_bridge (
    .clk                  (clk),
    .rst_n                (core_rst_n[RESET_CONTROL]),
    .scan_en              (scan_en),
    .axi_reset_request_n  (axi_reset_request_n),
    .core_reset_request_n (core_reset_request_n),
    .request              (bridge_request),
    .request_write        (bridge_request_write),
    .request_address      (bridge_request_address),
    .request_wdata        (bridge_request_wdata),
    .request_wstrb        (bridge_request_wstrb),
    .acknowledge          (bridge_acknowledge),
    .response             (bridge_response),
    .response_rdata       (bridge_response_rdata),
    .idle                 (bridge_idle),
    .access_start_next    (access_start_next),
    .access_address_next  (access_address_next),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_wstrb         (access_wstrb),
    .access_done          (access_done),
    .access_response      (access_response),
    .access_rdata         (access_rdata)
  );

  // Register bank
  logic                  run;
  logic                  stopped;
  logic [21:0]           cut_setting;
  logic [19:0]           zref_setting;
  logic                  busy;
  logic [COUNT_BITS-1:0] loaded_count;
  logic [ENTRIES-1:0]    kept_mask;
  logic                  result_accepted;

  logic                  table_request;
  logic                  table_write;
  logic [1:0]            table_station;
  logic                  table_kind;
  logic [7:0]            table_index;
  logic                  table_word;
  logic [31:0]           table_wdata;
  logic [3:0]            table_wstrb;
  logic [31:0]           table_rdata;
  logic                  table_done;

  logic [READ_PORTS-1:0] read_enable_next;
  logic [INDEX_BITS-1:0] read_index_next [READ_PORTS];
  logic [ENTRY_BITS-1:0] read_data [READ_PORTS];

  control_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_CONTROL]),
    .scan_en          (scan_en),
    .access_start_next   (access_start_next),
    .access_address_next (access_address_next),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_done      (access_done),
    .access_response  (access_response),
    .access_rdata     (access_rdata),
    .run              (run),
    .stopped          (stopped),
    .cut_setting      (cut_setting),
    .zref_setting     (zref_setting),
    .busy             (busy),
    .loaded_count     (loaded_count),
    .kept_mask        (kept_mask),
    .result_accepted  (result_accepted),
    .result_status    (res_data[95:92]),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_station    (table_station),
    .table_kind       (table_kind),
    .table_index      (table_index),
    .table_word       (table_word),
    .table_wdata      (table_wdata),
    .table_wstrb      (table_wstrb),
    .table_rdata      (table_rdata),
    .table_done       (table_done),
    .read_enable_next (read_enable_next[3]),
    .read_index_next  (read_index_next[3]),
    .read_data        (read_data[3])
  );

  // Hit link
  logic                  candidate_start;
  logic [23:0]           seed_a;
  logic [23:0]           seed_b;
  logic [19:0]           seed_c;
  logic [21:0]           cut;
  logic [19:0]           z_reference;
  logic                  load_valid;
  logic [1:0]            load_station;
  logic [7:0]            load_tube;
  logic [9:0]            load_time;
  logic [INDEX_BITS-1:0] load_index;
  logic                  candidate_end;
  logic [2:0]            end_flags;

  hit_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n[RESET_LOADING]),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .run             (run),
    .cut_setting     (cut_setting),
    .zref_setting    (zref_setting),
    .result_accepted (result_accepted),
    .candidate_start (candidate_start),
    .seed_a          (seed_a),
    .seed_b          (seed_b),
    .seed_c          (seed_c),
    .cut             (cut),
    .z_reference     (z_reference),
    .load_valid      (load_valid),
    .load_station    (load_station),
    .load_tube       (load_tube),
    .load_time       (load_time),
    .load_index      (load_index),
    .candidate_end   (candidate_end),
    .loaded_count    (loaded_count),
    .end_flags       (end_flags),
    .busy            (busy)
  );

  // Loader and table memories
  logic                     lookup_valid;
  logic [1:0]               lookup_station;
  logic [7:0]               lookup_tube;
  logic [7:0]               lookup_bin;
  logic [GEOMETRY_BITS-1:0] geometry_data [STATIONS];
  logic [RT_BITS-1:0]       rt_data [STATIONS];
  logic                     rf_load_write;
  logic [INDEX_BITS-1:0]    rf_load_index;
  logic [ENTRIES-1:0]       rf_load_select;
  logic [ENTRY_BITS-1:0]    rf_load_data;
  logic                     entry_written;
  logic [INDEX_BITS-1:0]    entry_written_index;

  loader u_loader (
    .clk                 (clk),
    .rst_n               (core_rst_n[RESET_LOADING]),
    .scan_en             (scan_en),
    .load_valid          (load_valid),
    .load_station        (load_station),
    .load_tube           (load_tube),
    .load_time           (load_time),
    .load_index          (load_index),
    .lookup_valid        (lookup_valid),
    .lookup_station      (lookup_station),
    .lookup_tube         (lookup_tube),
    .lookup_bin          (lookup_bin),
    .geometry_data       (geometry_data),
    .rt_data             (rt_data),
    .rf_load_write       (rf_load_write),
    .rf_load_index       (rf_load_index),
    .rf_load_select      (rf_load_select),
    .rf_load_data        (rf_load_data),
    .entry_written       (entry_written),
    .entry_written_index (entry_written_index)
  );

  table_memories u_tables (
    .clk                  (clk),
    .rst_n                (core_rst_n[RESET_LOADING]),
    .core_reset_request_n (core_reset_request_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .tables_to_bus        (stopped),
    .lookup_valid         (lookup_valid),
    .lookup_station       (lookup_station),
    .lookup_tube          (lookup_tube),
    .lookup_bin           (lookup_bin),
    .geometry_data        (geometry_data),
    .rt_data              (rt_data),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_station        (table_station),
    .table_kind           (table_kind),
    .table_index          (table_index),
    .table_word           (table_word),
    .table_wdata          (table_wdata),
    .table_wstrb          (table_wstrb),
    .table_rdata          (table_rdata),
    .table_done           (table_done)
  );

  // Register file
  logic [1:0]                     lane_write;
  logic [INDEX_BITS-1:0]          lane_index [2];
  logic [ENTRY_RESIDUAL_BITS-1:0] lane_residual [2];
  logic [1:0]                     lane_sign;

  hit_register_file u_register_file (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_REGISTER_FILE]),
    .scan_en          (scan_en),
    .rf_load_select   (rf_load_select),
    .rf_load_data     (rf_load_data),
    .lane_write       (lane_write),
    .lane_index       (lane_index),
    .lane_residual    (lane_residual),
    .lane_sign        (lane_sign),
    .read_enable_next (read_enable_next),
    .read_index_next  (read_index_next),
    .read_data        (read_data)
  );

  // Residual lanes
  logic [1:0]            issue_valid;
  logic [1:0]            issue_kept;
  logic [INDEX_BITS-1:0] issue_index [2];
  logic [23:0]           track_offset;
  logic [23:0]           track_slope;
  logic [19:0]           track_curvature;

  logic [1:0]            product_valid;
  logic        [16:0]    p0 [2];
  logic signed [18:0]    p1 [2];
  logic        [18:0]    p2 [2];
  logic signed [20:0]    p3 [2];
  logic        [20:0]    p4 [2];
  logic signed [23:0]    q0 [2];
  logic signed [24:0]    q1 [2];
  logic signed [25:0]    q2 [2];

  residual_lane u_lane_0 (
    .clk             (clk),
    .rst_n           (core_rst_n[RESET_LANE_0]),
    .scan_en         (scan_en),
    .track_offset    (track_offset),
    .track_slope     (track_slope),
    .track_curvature (track_curvature),
    .z_reference     (z_reference),
    .issue_valid     (issue_valid[0]),
    .issue_kept      (issue_kept[0]),
    .issue_index     (issue_index[0]),
    .rf_read_data    (read_data[0][ENTRY_HIT_BITS-1:0]),
    .lane_write      (lane_write[0]),
    .lane_index      (lane_index[0]),
    .lane_residual   (lane_residual[0]),
    .lane_sign       (lane_sign[0]),
    .product_valid   (product_valid[0]),
    .p0              (p0[0]),
    .p1              (p1[0]),
    .p2              (p2[0]),
    .p3              (p3[0]),
    .p4              (p4[0]),
    .q0              (q0[0]),
    .q1              (q1[0]),
    .q2              (q2[0])
  );

  residual_lane u_lane_1 (
    .clk             (clk),
    .rst_n           (core_rst_n[RESET_LANE_1]),
    .scan_en         (scan_en),
    .track_offset    (track_offset),
    .track_slope     (track_slope),
    .track_curvature (track_curvature),
    .z_reference     (z_reference),
    .issue_valid     (issue_valid[1]),
    .issue_kept      (issue_kept[1]),
    .issue_index     (issue_index[1]),
    .rf_read_data    (read_data[1][ENTRY_HIT_BITS-1:0]),
    .lane_write      (lane_write[1]),
    .lane_index      (lane_index[1]),
    .lane_residual   (lane_residual[1]),
    .lane_sign       (lane_sign[1]),
    .product_valid   (product_valid[1]),
    .p0              (p0[1]),
    .p1              (p1[1]),
    .p2              (p2[1]),
    .p3              (p3[1]),
    .p4              (p4[1]),
    .q0              (q0[1]),
    .q1              (q1[1]),
    .q2              (q2[1])
  );

  // Normal-matrix accumulator and solver
  logic               accumulator_clear;
  logic               accumulator_resolve;
  logic               sums_valid;
  logic signed [27:0] s0;
  logic signed [27:0] s1;
  logic signed [27:0] s2;
  logic signed [27:0] s3;
  logic signed [27:0] s4;
  logic signed [31:0] t0;
  logic signed [31:0] t1;
  logic signed [31:0] t2;

  normal_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_ACCUMULATOR]),
    .scan_en       (scan_en),
    .clear         (accumulator_clear),
    .resolve       (accumulator_resolve),
    .product_valid (product_valid),
    .p0            (p0),
    .p1            (p1),
    .p2            (p2),
    .p3            (p3),
    .p4            (p4),
    .q0            (q0),
    .q1            (q1),
    .q2            (q2),
    .sums_valid    (sums_valid),
    .s0            (s0),
    .s1            (s1),
    .s2            (s2),
    .s3            (s3),
    .s4            (s4),
    .t0            (t0),
    .t1            (t1),
    .t2            (t2)
  );

  logic        solve_start;
  logic        solve_done;
  logic        solve_ok;
  logic [23:0] solved_offset;
  logic [23:0] solved_slope;
  logic [19:0] solved_curvature;

  ldlt_solver u_solver (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_SOLVER]),
    .scan_en           (scan_en),
    .solve_start       (solve_start),
    .s0                (s0),
    .s1                (s1),
    .s2                (s2),
    .s3                (s3),
    .s4                (s4),
    .t0                (t0),
    .t1                (t1),
    .t2                (t2),
    .track_offset      (track_offset),
    .track_slope       (track_slope),
    .track_curvature   (track_curvature),
    .solve_done        (solve_done),
    .solve_ok          (solve_ok),
    .updated_offset    (solved_offset),
    .updated_slope     (solved_slope),
    .updated_curvature (solved_curvature)
  );

  // Rejection unit
  logic        scan_start;
  logic        scan_count_valid;
  logic        scan_done;
  logic [COUNT_BITS-1:0] kept_count;
  logic [17:0] chi_square;

  rejection_unit u_rejection (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_REGISTER_FILE]),
    .scan_en           (scan_en),
    .candidate_start   (candidate_start),
    .cut               (cut),
    .rf_load_write     (rf_load_write),
    .rf_load_index     (rf_load_index),
    .rf_load_tube_flag (rf_load_data[ENTRY_TUBE_FLAG_BIT]),
    .scan_start        (scan_start),
    .scan_count        (loaded_count),
    .scan_count_valid  (scan_count_valid),
    .lane_write        (lane_write),
    .read_enable_next  (read_enable_next[2]),
    .read_index_next   (read_index_next[2]),
    .read_residual     (read_data[2][ENTRY_RESIDUAL_LSB +: ENTRY_RESIDUAL_BITS]),
    .read_weight       (read_data[2][ENTRY_WEIGHT_LSB +: ENTRY_WEIGHT_BITS]),
    .scan_done         (scan_done),
    .chi_square        (chi_square),
    .kept_mask         (kept_mask),
    .kept_count        (kept_count)
  );

  // Sequencer and result link
  logic        result_valid_in;
  logic [95:0] result_data_in;

  fit_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n[RESET_SEQUENCER]),
    .scan_en             (scan_en),
    .candidate_start     (candidate_start),
    .seed_a              (seed_a),
    .seed_b              (seed_b),
    .seed_c              (seed_c),
    .z_reference         (z_reference),
    .candidate_end       (candidate_end),
    .loaded_count        (loaded_count),
    .end_flags           (end_flags),
    .entry_written       (entry_written),
    .read_enable_next    (read_enable_next[1:0]),
    .read_index_next     (read_index_next[0:1]),
    .issue_valid         (issue_valid),
    .issue_kept          (issue_kept),
    .issue_index         (issue_index),
    .track_offset        (track_offset),
    .track_slope         (track_slope),
    .track_curvature     (track_curvature),
    .product_valid       (product_valid),
    .accumulator_clear   (accumulator_clear),
    .accumulator_resolve (accumulator_resolve),
    .sums_valid          (sums_valid),
    .solve_start         (solve_start),
    .solve_done          (solve_done),
    .solve_ok            (solve_ok),
    .solved_offset       (solved_offset),
    .solved_slope        (solved_slope),
    .solved_curvature    (solved_curvature),
    .scan_start          (scan_start),
    .scan_count_valid    (scan_count_valid),
    .scan_done           (scan_done),
    .kept_mask           (kept_mask),
    .kept_count          (kept_count),
    .chi_square          (chi_square),
    .result_valid_in     (result_valid_in),
    .result_data_in      (result_data_in)
  );

  result_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n[RESET_SEQUENCER]),
    .scan_en         (scan_en),
    .result_valid_in (result_valid_in),
    .result_data_in  (result_data_in),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_accepted (result_accepted)
  );

  // The flow replaces these ties when it stitches the scan chains.
  assign scan_out = '0;

endmodule
