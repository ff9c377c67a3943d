// Multiplier with round to nearest (ties away from zero) and an optional addend: rna(a * b, SHIFT) + addend.
// Radix-4 Booth rows and a Wallace tree of 3:2 compressors reduce everything to a sum and a carry row. The carry
// out of the rounded-off bits is resolved in the same cycle, and a register then holds the two rows above them, so
// the result follows one cycle after the operands. We fold the rounding into the tree as a constant plus one bit
// that is set unless the product is negative, because rna(v, s) = floor((v + 2^(s-1) - [v < 0]) / 2^s).
module rounding_multiplier #(
  parameter int A_WIDTH       = 16,
  parameter bit A_SIGNED      = 1'b1,
  parameter int B_WIDTH       = 16,
  parameter bit B_SIGNED      = 1'b1,
  // At least 1
  parameter int SHIFT         = 10,
  // Wide enough for the rounded result plus addend, which wraps otherwise
  parameter int RESULT_WIDTH  = 22,
  parameter bit HAS_ADDEND    = 1'b0,
  parameter int ADDEND_WIDTH  = 2,
  // 0: result is not formed, and the user makes the final add
  parameter bit FINAL_ADD     = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  // Unused without the addend
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDEND_WIDTH-1:0] addend,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [A_WIDTH-1:0]      a,
  input  logic [B_WIDTH-1:0]      b,
  // 1: the product is negated before rounding
  input  logic                    negate = 1'b0,
  output logic [RESULT_WIDTH-1:0] result,
  // Operands of the final add, after the register: result = sum_high + carry_high + low_carry
  output logic [RESULT_WIDTH-1:0] sum_high,
  output logic [RESULT_WIDTH-1:0] carry_high,
  output logic                    low_carry
);

  localparam int WIDTH = SHIFT + RESULT_WIDTH;
  localparam int A_EXTENDED = A_WIDTH + int'(!A_SIGNED);
  localparam int ROW_WIDTH = A_EXTENDED + 1;
  localparam int DIGITS = (B_WIDTH + int'(!B_SIGNED) + 1) / 2;
  localparam int ROWS = DIGITS + 2 + int'(HAS_ADDEND);
  localparam int NODES = 3 * ROWS - 4;

  // Sign extension and rounding
  // A row is sign-extended by inverting its top bit and subtracting that bit's weight here, which keeps every
  // row as narrow as its operand.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total -= WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k);
    end
    if (HAS_ADDEND) begin
      total -= WIDTH'(1) << (ADDEND_WIDTH - 1 + SHIFT);
    end
    total += (WIDTH'(1) << (SHIFT - 1)) - WIDTH'(1);
    return total;
  endfunction

  logic [WIDTH-1:0]          node [NODES] /*verilator split_var*/;
  logic [A_EXTENDED-1:0]     a_extended;
  logic [2*DIGITS-1:0]       b_extended;
  logic [2*DIGITS:0]         b_window;
  logic [WIDTH-1:0]          negation_row;
  logic                      negative;

  // Operands as signed numbers
  assign a_extended = A_EXTENDED'(a);

  if (B_SIGNED) begin : g_b_signed
    assign b_extended = (2 * DIGITS)'(signed'(b));
  end else begin : g_b_unsigned
    assign b_extended = (2 * DIGITS)'(b);
  end

  assign b_window = {b_extended, 1'b0};

  // Booth rows
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic                 one;
    logic                 two;
    logic                 flip;
    logic [ROW_WIDTH-1:0] selected;
    logic [ROW_WIDTH-1:0] pattern;

    assign one = b_window[2*k+1] ^ b_window[2*k];
    assign two = (b_window[2*k+2] && !b_window[2*k+1] && !b_window[2*k])
              || (!b_window[2*k+2] && b_window[2*k+1] && b_window[2*k]);
    assign flip = b_window[2*k+2] ^ negate;
    assign selected = ({ROW_WIDTH{one}} & {a_extended[A_EXTENDED-1], a_extended})
                    | ({ROW_WIDTH{two}} & {a_extended, 1'b0});
    assign pattern = selected ^ {ROW_WIDTH{flip}};
    assign node[k] = WIDTH'({~pattern[ROW_WIDTH-1], pattern[ROW_WIDTH-2:0]}) << (2 * k);
  end

  // The +1 that completes each negated row
  always_comb begin
    negation_row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      negation_row[2*k] = b_window[2*k+2] ^ negate;
    end
  end

  assign node[DIGITS] = negation_row;
  assign node[DIGITS+1] = constant_row();

  if (HAS_ADDEND) begin : g_addend
    assign node[DIGITS+2] = WIDTH'({~addend[ADDEND_WIDTH-1], addend[ADDEND_WIDTH-2:0]}) << SHIFT;
  end

  // Wallace tree
  // Compressor j takes nodes 3j to 3j+2 and appends its sum and carry, so the last two nodes are the result.
  for (genvar j = 0; j < ROWS - 2; j++) begin : g_compressor
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;

    assign x = node[3*j];
    assign y = node[3*j+1];
    assign z = node[3*j+2];
    assign node[ROWS+2*j] = x ^ y ^ z;
    assign node[ROWS+2*j+1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  // Sign of the product
  logic a_negative;
  logic b_negative;

  assign a_negative = A_SIGNED && a[A_WIDTH-1];
  assign b_negative = B_SIGNED && b[B_WIDTH-1];
  assign negative = (a_negative ^ b_negative ^ negate) && |a && |b;

  // Split below the result
  // Bit 0 of the carry row is always free, so the rounding bit goes there.
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  assign sum_row = node[NODES-2];
  assign carry_row = {node[NODES-1][WIDTH-1:1], ~negative};

  // Register above the rounded-off bits
  // Only the carry out of the low part is kept, which saves a register for every discarded bit.
  logic [SHIFT:0] low_total;

  assign low_total = {1'b0, sum_row[SHIFT-1:0]} + {1'b0, carry_row[SHIFT-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_high <= '0;
      carry_high <= '0;
      low_carry <= 1'b0;
    end else begin
      sum_high <= sum_row[WIDTH-1:SHIFT];
      carry_high <= carry_row[WIDTH-1:SHIFT];
      low_carry <= low_total[SHIFT];
    end
  end

  // Final add
  // Synthesis keeps this module as a level of its own and does not prune an output that the user leaves open, so
  // an unused result must not be formed at all.
  if (FINAL_ADD) begin : g_final_add
    assign result = sum_high + carry_high + RESULT_WIDTH'(low_carry);
  end else begin : g_no_final_add
    assign result = '0;
  end

endmodule
