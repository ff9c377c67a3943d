// Reciprocal of a positive pivot from a table seed and one Newton-Raphson step

module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [16:0] value,
  output logic [15:0] mantissa,
  output logic [4:0]  exponent
);

  // 1 / value = mantissa * 2^-(15 + exponent). The result is loaded four cycles after start and held until the
  // next one, so the solver reads it as an operand while the pipeline carries the next pivot. The stages are the
  // normalize shift, the table and mantissa times seed, the correction, and the refinement.

  logic [2:0]  valid_q;
  logic        pipeline_clock;
  logic        result_clock;

  logic        step_8;
  logic        step_4;
  logic        step_2;
  logic        step_1;
  logic [15:0] shifted_8;
  logic [15:0] shifted_4;
  logic [15:0] shifted_2;
  logic [15:0] shifted_1;
  logic [16:0] halved;
  logic [15:0] normal_mantissa;
  logic [4:0]  normal_exponent;
  logic [15:0] table_seed;

  logic [15:0] normal_mantissa_q;
  logic [4:0]  exponent_q;

  localparam int SEED_ROWS = 9;
  localparam int SEED_NODES = 3 * SEED_ROWS - 4;
  localparam int FACTOR_ROWS = 5;
  localparam int FACTOR_NODES = 3 * (FACTOR_ROWS + 1) - 4;

  logic [18:0] mantissa_window;
  logic [SEED_ROWS-1:0] seed_minus;
  logic [24:0] seed_node [SEED_NODES];
  logic [24:0] product_sum_q;
  logic [24:0] product_carry_q;
  logic [15:0] seed_next_q;
  logic [4:0]  exponent_next_q;

  logic [24:0] error;
  logic signed [9:0] correction;
  logic [10:0] correction_window;
  logic        factor_one_q [FACTOR_ROWS];
  logic        factor_two_q [FACTOR_ROWS];
  logic        factor_minus_q [FACTOR_ROWS];
  logic [15:0] seed_last_q;
  logic [4:0]  exponent_last_q;

  logic [30:0] factor_node [FACTOR_NODES];
  logic [30:0] refined;

  // Valid pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], start};
    end
  end

  // Clock gates
  // The three stage registers load in the start cycle and the two after it. A stage that loads a cycle early or
  // late carries a value that the result register never takes.
  // Both gates also open while rst_n is low, since a simulation that starts with the reset already low sees no
  // falling edge and would clear a flop behind a closed gate only on a clock edge.
  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (start || valid_q[0] || valid_q[1] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clock)
  );

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (valid_q[2] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  // Leading one and mantissa
  // Below 2^16 the value is normalized in four shift steps of 8, 4, 2 and 1, each taken when the bits it would
  // move past the top are all zero, and the steps taken add up to 15 - exponent.
  assign step_8 = value[15:8] == '0;
  assign shifted_8 = step_8 ? {value[7:0], 8'd0} : value[15:0];
  assign step_4 = shifted_8[15:12] == '0;
  assign shifted_4 = step_4 ? {shifted_8[11:0], 4'd0} : shifted_8;
  assign step_2 = shifted_4[15:14] == '0;
  assign shifted_2 = step_2 ? {shifted_4[13:0], 2'd0} : shifted_4;
  assign step_1 = !shifted_2[15];
  assign shifted_1 = step_1 ? {shifted_2[14:0], 1'b0} : shifted_2;

  assign halved = 17'(({1'b0, value} + 18'd1) >> 1);

  // A 17-bit value is rounded to 16 bits, and a carry out of the rounding moves the exponent up.
  always_comb begin
    if (value[16]) begin
      if (halved[16]) begin
        normal_mantissa = 16'h8000;
        normal_exponent = 5'd17;
      end else begin
        normal_mantissa = halved[15:0];
        normal_exponent = 5'd16;
      end
    end else begin
      normal_mantissa = shifted_1;
      normal_exponent = 5'd15 - {1'b0, step_8, step_4, step_2, step_1};
    end
  end

  always_ff @(posedge pipeline_clock) begin
    normal_mantissa_q <= normal_mantissa;
    exponent_q <= normal_exponent;
  end

  // Seed and mantissa times seed
  // Only the low 25 bits of m * seed reach the correction. The mantissa's Booth digits come straight from its
  // flops, so the table's seed only has to pass the row selects and a four-level carry-save tree.
  reciprocal_seed_table u_seed_table (
    .index (normal_mantissa_q[14:8]),
    .seed  (table_seed)
  );

  assign mantissa_window = {2'b00, normal_mantissa_q, 1'b0};

  for (genvar k = 0; k < SEED_ROWS; k++) begin : g_seed_row
    logic        one;
    logic        two;
    logic [24:0] selected;

    assign one = mantissa_window[2*k+1] ^ mantissa_window[2*k];
    assign two = (mantissa_window[2*k+2] && !mantissa_window[2*k+1] && !mantissa_window[2*k])
              || (!mantissa_window[2*k+2] && mantissa_window[2*k+1] && mantissa_window[2*k]);
    assign seed_minus[k] = mantissa_window[2*k+2];
    assign selected = ({25{one}} & 25'(table_seed)) | ({25{two}} & (25'(table_seed) << 1));

    // The +1 of a negated row goes into a low bit that the next row leaves free.
    if (k == 0) begin : g_first
      assign seed_node[k] = selected ^ {25{seed_minus[k]}};
    end else begin : g_next
      assign seed_node[k] = ((selected ^ {25{seed_minus[k]}}) << (2 * k)) | (25'(seed_minus[k-1]) << (2 * k - 2));
    end
  end

  for (genvar j = 0; j < SEED_ROWS - 2; j++) begin : g_seed_compressor
    logic [24:0] x;
    logic [24:0] y;
    logic [24:0] z;

    assign x = seed_node[3*j];
    assign y = seed_node[3*j+1];
    assign z = seed_node[3*j+2];
    assign seed_node[SEED_ROWS+2*j] = x ^ y ^ z;
    assign seed_node[SEED_ROWS+2*j+1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  always_ff @(posedge pipeline_clock) begin
    product_sum_q <= seed_node[SEED_NODES-2];
    product_carry_q <= seed_node[SEED_NODES-1];
    seed_next_q <= table_seed;
    exponent_next_q <= exponent_q;
  end

  // Correction
  // The full correction is 2^15 plus a term between -126 and 128, and only that term is kept. Bits 31 and up
  // of the error cannot reach it, so the subtraction is 25 bits wide. Its Booth digits are registered for the
  // last stage.
  assign error = 25'(1 << 14) - product_sum_q - product_carry_q;
  assign correction = $signed(10'(error >> 15));
  assign correction_window = {correction, 1'b0};

  always_ff @(posedge pipeline_clock) begin
    for (int k = 0; k < FACTOR_ROWS; k++) begin
      factor_one_q[k] <= correction_window[2*k+1] ^ correction_window[2*k];
      factor_two_q[k] <= (correction_window[2*k+2] && !correction_window[2*k+1] && !correction_window[2*k])
                      || (!correction_window[2*k+2] && correction_window[2*k+1] && correction_window[2*k]);
      factor_minus_q[k] <= correction_window[2*k+2];
    end
    seed_last_q <= seed_next_q;
    exponent_last_q <= exponent_next_q;
  end

  // Refined mantissa
  // seed + rna(seed * correction, 15) is the top of seed * 2^15 + seed * correction + 2^14, which the last row
  // carries together with the +1 of the top negated digit.
  for (genvar k = 0; k < FACTOR_ROWS; k++) begin : g_factor_row
    logic [30:0] selected;

    assign selected = ({31{factor_one_q[k]}} & 31'(seed_last_q)) | ({31{factor_two_q[k]}} & (31'(seed_last_q) << 1));

    if (k == 0) begin : g_first
      assign factor_node[k] = selected ^ {31{factor_minus_q[k]}};
    end else begin : g_next
      assign factor_node[k] = ((selected ^ {31{factor_minus_q[k]}}) << (2 * k))
                            | (31'(factor_minus_q[k-1]) << (2 * k - 2));
    end
  end

  assign factor_node[FACTOR_ROWS] = {seed_last_q, 15'd16384} | (31'(factor_minus_q[FACTOR_ROWS-1]) << 8);

  for (genvar j = 0; j < FACTOR_ROWS - 1; j++) begin : g_factor_compressor
    logic [30:0] x;
    logic [30:0] y;
    logic [30:0] z;

    assign x = factor_node[3*j];
    assign y = factor_node[3*j+1];
    assign z = factor_node[3*j+2];
    assign factor_node[FACTOR_ROWS+1+2*j] = x ^ y ^ z;
    assign factor_node[FACTOR_ROWS+2+2*j] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  assign refined = factor_node[FACTOR_NODES-2] + factor_node[FACTOR_NODES-1];

  always_ff @(posedge result_clock) begin
    mantissa <= refined[30:15];
    exponent <= exponent_last_q;
  end

endmodule
