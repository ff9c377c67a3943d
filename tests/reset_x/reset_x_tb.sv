// Four-state reset and scan exit testbench for hyacinth_cf
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.27;
  localparam int RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 400;
  localparam int SHIFT_CYCLES = 3000;
  localparam int EXIT_CYCLES = 200;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        hit_valid = 1'b0;
  logic [31:0] hit_data = '0;
  logic        res_ready = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b1;
  logic        s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         hit_ready;
  wire         res_valid;
  wire [95:0]  res_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [7:0]   scan_out;

  // Deliberate fault
  // FAULT_UNDRIVEN leaves s_axi_arvalid floating, which must make the check fail.
`ifdef FAULT_UNDRIVEN
  wire         arvalid_port;
`else
  wire         arvalid_port = s_axi_arvalid;
`endif

  hyacinth_cf dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (arvalid_port),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SRAM enable taps, written by scripts/sram_pins.py for the design under test
  `include "sram_pins.svh"

  // Clocks
  // Both edges are made in one process so that every axi_clk rising edge falls
  // in the same time step as a clk rising edge, with no delta between them.
  initial begin
    forever begin
      #(CORE_PERIOD / 2) clk = 1'b1;
      axi_clk = !axi_clk;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  // Control outputs
  wire [6:0] controls = {hit_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid};
  string control_name [7] = '{"hit_ready", "res_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                              "s_axi_arready", "s_axi_rvalid"};

  bit checking_controls = 1'b0;
  bit checking_macros = 1'b0;
  int control_samples = 0;
  int unknown_controls = 0;
  int macro_edges = 0;
  int enable_faults = 0;
  int write_faults = 0;
  int shift_write_edges = 0;

  // Controls are sampled mid-cycle, once every output has settled.
  always @(negedge clk) begin
    if (checking_controls) begin
      control_samples++;
      for (int i = 0; i < 7; i++) begin
        if (controls[6 - i] !== 1'b0 && controls[6 - i] !== 1'b1) begin
          unknown_controls++;
          if (unknown_controls <= 10) begin
            $display("%0.2f ns: %s is %b", $realtime, control_name[i], controls[6 - i]);
          end
        end
      end
    end
  end

  // SRAM enables at the macros' clock edge
  // A_MEN must be 0 at every edge. A_WEN comes from a scan flip-flop, so it
  // carries shift data while test_mode holds A_MEN low, and must be 0 at every
  // edge outside test mode.
  always @(posedge clk) begin
    if (checking_macros) begin
      macro_edges++;
      for (int m = 0; m < MACROS; m++) begin
        if (macro_enable[m] !== 1'b0) begin
          enable_faults++;
          if (enable_faults <= 10) begin
            $display("%0.2f ns: %s A_MEN is %b (test_mode %b, scan_en %b, rst_n %b)", $realtime, macro_name[m],
                     macro_enable[m], test_mode, scan_en, rst_n);
          end
        end
        if (macro_write[m] !== 1'b0) begin
          if (test_mode) begin
            shift_write_edges++;
          end else begin
            write_faults++;
            if (write_faults <= 10) begin
              $display("%0.2f ns: %s A_WEN is %b outside test mode (scan_en %b, rst_n %b)", $realtime,
                       macro_name[m], macro_write[m], scan_en, rst_n);
            end
          end
        end
      end
    end
  end

  // Inputs change on the falling edge, away from both clocks' rising edges.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Scan exit gap in clk cycles between scan_en and test_mode falling. The
  // specified exit sequence gives at least five, so that the reset shift
  // register and the SRAM enable flops capture the asserted reset before
  // test_mode hands the enables back to them.
  int exit_gap = 5;

  initial begin
    void'($value$plusargs("exit_gap=%d", exit_gap));

    // Reset from time zero, then release
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking_controls = 1'b1;
    checking_macros = 1'b1;
    wait_cycles(CHECK_CYCLES);

    // Scan shift with random data
    checking_controls = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = 8'($urandom);
      wait_cycles(1);
    end

    // Scan exit with the reset asserted first
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(4);
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(exit_gap);
    test_mode = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking_controls = 1'b1;
    wait_cycles(EXIT_CYCLES);

    $display("FIGURE reset_x_unknown_control_samples %0d", unknown_controls);
    $display("FIGURE reset_x_control_samples %0d", control_samples);
    $display("FIGURE scan_exit_macro_enable_faults %0d", enable_faults);
    $display("FIGURE scan_exit_macro_write_faults %0d", write_faults);
    $display("scan shift edges with A_WEN high under test_mode: %0d of %0d macro edges", shift_write_edges,
             macro_edges * MACROS);
    if (control_samples == 0 || macro_edges == 0) begin
      $display("reset_x FAIL: nothing was checked");
    end else if (unknown_controls != 0 || enable_faults != 0 || write_faults != 0) begin
      $display("reset_x FAIL");
    end else begin
      $display("reset_x PASS");
    end
    $finish;
  end

endmodule
