// Normal-matrix accumulator. Each of the eight sums is kept as a sum and a carry vector, and every cycle one 4:2
// compressor level adds both lanes' products to it, so no carry has to propagate while the lanes run. On resolve
// we add the two vectors once and leave the total in the sum register, with sums_valid two cycles after resolve.
// Clear and resolve are registered here in one copy per vector, so no control net drives more than 32 flops.
module normal_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               clear,
  input  logic               resolve,

  input  logic [1:0]         product_valid,
  input  logic        [16:0] p0 [2],
  input  logic signed [18:0] p1 [2],
  input  logic        [18:0] p2 [2],
  input  logic signed [20:0] p3 [2],
  input  logic        [20:0] p4 [2],
  input  logic signed [23:0] q0 [2],
  input  logic signed [24:0] q1 [2],
  input  logic signed [25:0] q2 [2],

  output logic               sums_valid,
  output logic signed [27:0] s0,
  output logic signed [27:0] s1,
  output logic signed [27:0] s2,
  output logic signed [27:0] s3,
  output logic signed [27:0] s4,
  output logic signed [31:0] t0,
  output logic signed [31:0] t1,
  output logic signed [31:0] t2
);

  localparam int SUMS = 8;
  localparam int WIDTH [SUMS] = '{28, 28, 28, 28, 28, 32, 32, 32};

  logic signed [31:0] product [2][SUMS];
  logic signed [31:0] total [SUMS];
  logic               clear_q;
  logic               resolve_q;
  logic               unresolved;
  logic               control_clock;
  logic               sum_clock;

  // Clock gates
  // The control registers load only around a clear or resolve pulse. The sums change on clear, resolve and
  // products, and also while carries of earlier products are still moving through the carry-save pair. unresolved
  // is set by a product and cleared by clear or resolve, so the carry vectors are zero whenever the sum gate is
  // closed, and the sums would then hold their values without the gate as well.
  // Both gates also open while rst_n is low, since a simulation that starts with the reset already low sees no
  // falling edge and would clear a flop behind a closed gate only on a clock edge.
  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (clear || resolve || clear_q || resolve_q || sums_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid[0] || product_valid[1] || clear_q || resolve_q || unresolved || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  // Products at full width
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign product[lane][0] = 32'(p0[lane]);
    assign product[lane][1] = 32'(p1[lane]);
    assign product[lane][2] = 32'(p2[lane]);
    assign product[lane][3] = 32'(p3[lane]);
    assign product[lane][4] = 32'(p4[lane]);
    assign product[lane][5] = 32'(q0[lane]);
    assign product[lane][6] = 32'(q1[lane]);
    assign product[lane][7] = 32'(q2[lane]);
  end

  // Carry-save sums
  for (genvar k = 0; k < SUMS; k++) begin : g_sum
    logic [WIDTH[k]-1:0] sum_q;
    logic [WIDTH[k]-1:0] carry_q;
    logic [WIDTH[k]-1:0] first_sum;
    logic [WIDTH[k]-1:0] first_carry;
    logic [WIDTH[k]-1:0] second_sum;
    logic [WIDTH[k]-1:0] second_carry;
    logic [WIDTH[k]-1:0] lane_0;
    logic [WIDTH[k]-1:0] lane_1;
    logic                clear_sum;
    logic                clear_carry;
    logic                resolve_sum;
    logic                resolve_carry;

    assign lane_0 = product[0][k][WIDTH[k]-1:0];
    assign lane_1 = product[1][k][WIDTH[k]-1:0];

    assign first_sum = sum_q ^ carry_q ^ lane_0;
    assign first_carry = ((sum_q & carry_q) | (sum_q & lane_0) | (carry_q & lane_0)) << 1;
    assign second_sum = first_sum ^ first_carry ^ lane_1;
    assign second_carry = ((first_sum & first_carry) | (first_sum & lane_1) | (first_carry & lane_1)) << 1;

    // Control copies
    (* keep *)
    always_ff @(posedge control_clock or negedge rst_n) begin
      if (!rst_n) begin
        clear_sum <= 1'b0;
        resolve_sum <= 1'b0;
      end else begin
        clear_sum <= clear;
        resolve_sum <= resolve;
      end
    end

    (* keep *)
    always_ff @(posedge control_clock or negedge rst_n) begin
      if (!rst_n) begin
        clear_carry <= 1'b0;
        resolve_carry <= 1'b0;
      end else begin
        clear_carry <= clear;
        resolve_carry <= resolve;
      end
    end

    always_ff @(posedge sum_clock or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else if (clear_sum) begin
        sum_q <= '0;
      end else if (resolve_sum) begin
        sum_q <= sum_q + carry_q;
      end else begin
        sum_q <= second_sum;
      end
    end

    always_ff @(posedge sum_clock or negedge rst_n) begin
      if (!rst_n) begin
        carry_q <= '0;
      end else if (clear_carry || resolve_carry) begin
        carry_q <= '0;
      end else begin
        carry_q <= second_carry;
      end
    end

    assign total[k] = 32'(signed'(sum_q));
  end

  // Resolve
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      resolve_q <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      clear_q <= clear;
      resolve_q <= resolve;
      sums_valid <= resolve_q;
    end
  end

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      unresolved <= 1'b0;
    end else begin
      unresolved <= (unresolved || product_valid != '0) && !clear_q && !resolve_q;
    end
  end

  assign s0 = total[0][27:0];
  assign s1 = total[1][27:0];
  assign s2 = total[2][27:0];
  assign s3 = total[3][27:0];
  assign s4 = total[4][27:0];
  assign t0 = total[5];
  assign t1 = total[6];
  assign t2 = total[7];

  // A lane's products must be zero while its product_valid is low, because every cycle is added. The sums are
  // zeroed a cycle after clear, so no product may arrive in that cycle either.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(g_sum[0].clear_sum && product_valid != '0));
      for (int lane = 0; lane < 2; lane++) begin
        assert (product_valid[lane] || {p0[lane], p1[lane], p2[lane], p3[lane], p4[lane],
                                        q0[lane], q1[lane], q2[lane]} == '0);
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
