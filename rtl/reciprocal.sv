// Reciprocal of a positive pivot from a table seed and one Newton-Raphson step

module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] value,
  output logic [15:0] mantissa,
  output logic [4:0]  exponent
);

  // 1 / value = mantissa * 2^-(15 + exponent). The result is loaded four cycles after start and held until the
  // next one, so the solver reads it as an operand while the pipeline carries the next pivot. The stages are the
  // normalize shift, the table and mantissa times seed, the correction, and the refinement.

  logic [2:0]  valid_q;

  logic [4:0]  leading;
  logic [16:0] halved;
  logic [15:0] normal_mantissa;
  logic [4:0]  normal_exponent;
  logic [15:0] table_seed;

  logic [15:0] normal_mantissa_q;
  logic [4:0]  exponent_q;

  logic [16:0] high_product_q;
  logic [23:0] low_product_q;
  logic [15:0] seed_next_q;
  logic [4:0]  exponent_next_q;

  logic [24:0] error;
  logic signed [9:0] correction;
  logic [15:0] factor_q;
  logic [15:0] seed_last_q;
  logic [4:0]  exponent_last_q;

  logic [31:0] refined;

  // Valid pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], start};
    end
  end

  // Leading one and mantissa
  always_comb begin
    leading = '0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        leading = 5'(i);
      end
    end
  end

  assign halved = 17'(({1'b0, value} + 18'd1) >> 1);

  // A 17-bit value is rounded to 16 bits, and a carry out of the rounding moves the exponent up.
  always_comb begin
    if (leading == 5'd16) begin
      if (halved[16]) begin
        normal_mantissa = 16'h8000;
        normal_exponent = 5'd17;
      end else begin
        normal_mantissa = halved[15:0];
        normal_exponent = 5'd16;
      end
    end else begin
      normal_mantissa = 16'(value << (5'd15 - leading));
      normal_exponent = leading;
    end
  end

  always_ff @(posedge clk) begin
    normal_mantissa_q <= normal_mantissa;
    exponent_q <= normal_exponent;
  end

  // Seed and mantissa times seed, two halves
  reciprocal_seed_table u_seed_table (
    .index (normal_mantissa_q[14:8]),
    .seed  (table_seed)
  );

  always_ff @(posedge clk) begin
    high_product_q <= 17'(normal_mantissa_q * table_seed[15:8]);
    low_product_q <= normal_mantissa_q * table_seed[7:0];
    seed_next_q <= table_seed;
    exponent_next_q <= exponent_q;
  end

  // Correction
  // The full correction is 2^15 plus a term between -126 and 128, and only that term is kept. Bits 31 and up
  // of the error cannot reach it, so the subtraction is 25 bits wide.
  assign error = 25'(1 << 14) - {high_product_q, 8'd0} - {1'b0, low_product_q};
  assign correction = $signed(10'(error >> 15));

  // We keep 2^15 plus the correction, which is the correction with its sign bit inverted above bit 9, so the
  // refinement seed + rna(seed * correction, 15) becomes a single rounded product.
  always_ff @(posedge clk) begin
    factor_q <= {~correction[9], {5{correction[9]}}, correction};
    seed_last_q <= seed_next_q;
    exponent_last_q <= exponent_next_q;
  end

  // Refined mantissa
  assign refined = seed_last_q * factor_q + 32'd16384;

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      mantissa <= refined[30:15];
      exponent <= exponent_last_q;
    end
  end

endmodule
