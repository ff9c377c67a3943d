// Scan shift testbench for the stitched hyacinth_cf netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real TESTER_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Functional inputs are held quiet. Both resets stay released, since
  // test_mode takes the reset pins straight to the registers.
  hyacinth_cf dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .hit_valid     (1'b0),
    .hit_ready     (),
    .hit_data      (32'd0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Tester clock on both clock ports
  always #(TESTER_PERIOD / 2) clk = !clk;

  int expected_length [CHAINS];
  int length [CHAINS];
  int mismatches [CHAINS];
  int scan_flops = 0;
  int longest = 0;
  int errors = 0;
  logic [7:0] sent [$];

  // Inputs change and outputs are read on the falling edge.
  task automatic shift(input logic [7:0] value);
    scan_in = value;
    @(negedge clk);
  endtask

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("scan_shift FAIL: no +length%0d from the flow's stitching log", k);
        $finish;
      end
      expected_length[k] = value;
      longest = expected_length[k] > longest ? expected_length[k] : longest;
      length[k] = -1;
      mismatches[k] = 0;
    end
    void'($value$plusargs("scan_flops=%d", scan_flops));

    // Fill every chain with zeros
    @(negedge clk);
    repeat (longest + MARGIN) shift(8'h00);
    for (int k = 0; k < CHAINS; k++) begin
      if (scan_out[k] !== 1'b0) begin
        $display("chain %0d: scan_out is %b after %0d zeros", k, scan_out[k], longest + MARGIN);
        errors++;
      end
    end

    // Flush a single 1 to find each chain's length
    shift(8'hff);
    for (int cycle = 1; cycle <= longest + MARGIN; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (scan_out[k] === 1'b1 && length[k] < 0) begin
          length[k] = cycle;
        end else if (scan_out[k] !== 1'b0 && length[k] != cycle) begin
          $display("chain %0d: scan_out is %b at cycle %0d of the flush", k, scan_out[k], cycle);
          errors++;
        end
      end
      shift(8'h00);
    end

    // Random pattern through every chain
    for (int cycle = 0; cycle < 2 * (longest + MARGIN); cycle++) begin
      logic [7:0] pattern;
      logic [7:0] earlier;
      pattern = 8'($urandom);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && cycle >= length[k]) begin
          earlier = sent[cycle - length[k]];
          if (scan_out[k] !== earlier[k]) begin
            mismatches[k]++;
          end
        end
      end
      sent.push_back(pattern);
      shift(pattern);
    end

    // Report
    begin
      int total;
      total = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d: length %0d (stitched %0d), %0d pattern mismatches", k, length[k], expected_length[k],
                 mismatches[k]);
        $display("FIGURE scan_chain_%0d_length %0d", k, length[k]);
        if (length[k] != expected_length[k] || mismatches[k] != 0) begin
          errors++;
        end
        total += length[k];
      end
      $display("FIGURE scan_chain_flops %0d", total);
      if (total != scan_flops) begin
        $display("chains hold %0d flip-flops, the netlist has %0d", total, scan_flops);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan_shift PASS");
    end else begin
      $display("scan_shift FAIL");
    end
    $finish;
  end

endmodule
