// ============================================================================
// cbr_mul.sv : two-stage radix-4 Booth multiplier, signed by unsigned
// ============================================================================

// Recoding follows "Analysis of Booth Encoding Efficiency in Parallel
// Multipliers Using Compressors for Reduction of Partial Products", section 2
// (Booth-MacSorley recoding, table 1), and "Performance Comparison of Higher
// Radix Booth Multiplier Using 45nm Technology", section IV. The sign
// extension and complement bits are the two extra bits of section 3 of the
// former.

module cbr_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 9,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic        [B_WIDTH-1:0] multiplier,
  output logic signed [P_WIDTH-1:0] product
);

  // The product is exact modulo 2^P_WIDTH. A caller whose result range is
  // known may set P_WIDTH below A_WIDTH + B_WIDTH to drop unused columns.

  // Every multiplier of the lanes (fx, fy and gain) is unsigned, so the
  // multiplier is recoded as a non-negative number one bit wider. Its top
  // Booth digit then never has the sign bit set: the digit is never
  // negative, and the constant row needs no complement bit for it.

  // ---------------------------------------------------------------- sizes
  localparam int B_SIGNED = B_WIDTH + 1;
  localparam int B_EVEN   = B_SIGNED + (B_SIGNED % 2);
  localparam int DIGITS   = B_EVEN / 2;
  localparam int PP_WIDTH = A_WIDTH + 1;
  localparam int ROWS     = DIGITS + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Each partial product carries an inverted sign bit, so the constant
  // row subtracts 2^(PP_WIDTH-1) at the weight of every digit.
  function automatic logic [P_WIDTH-1:0] sign_bias();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (P_WIDTH'(1) << (PP_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [P_WIDTH-1:0] BIAS = sign_bias();

  // ---------------------------------------------------------------- recoding
  logic        [B_EVEN-1:0] multiplier_even;
  logic        [B_EVEN:0]   window;
  logic        [DIGITS-1:0] negative;
  logic        [DIGITS-1:0] select_one;
  logic        [DIGITS-1:0] select_two;

  assign multiplier_even = B_EVEN'(multiplier);
  assign window          = {multiplier_even, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative[digit]   = window[2 * digit + 2];
      select_one[digit] = window[2 * digit + 1] ^ window[2 * digit];
      select_two[digit] = (window[2 * digit + 2 -: 3] == 3'b100) | (window[2 * digit + 2 -: 3] == 3'b011);
    end
  end

  // ---------------------------------------------------------------- partial products
  logic [PP_WIDTH-1:0] multiple_one;
  logic [PP_WIDTH-1:0] multiple_two;
  logic [PP_WIDTH-1:0] selected  [DIGITS];
  logic [PP_WIDTH-1:0] inverted  [DIGITS];
  logic [PP_WIDTH-1:0] partial   [DIGITS];
  logic [P_WIDTH-1:0]  rows      [ROWS];

  assign multiple_one = PP_WIDTH'(multiplicand);
  assign multiple_two = {multiplicand, 1'b0};

  // Select 0, Y or 2Y, invert for a negative digit, and invert the sign bit
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      selected[digit] = ({PP_WIDTH{select_one[digit]}} & multiple_one) | ({PP_WIDTH{select_two[digit]}} & multiple_two);
      inverted[digit] = selected[digit] ^ {PP_WIDTH{negative[digit]}};
      partial[digit]  = {~inverted[digit][PP_WIDTH-1], inverted[digit][PP_WIDTH-2:0]};
    end
  end

  // The complement bit of digit i sits below the partial product of digit
  // i + 1. The top digit is never negative and has none.
  always_comb begin
    rows[0] = P_WIDTH'(partial[0]);
    for (int digit = 1; digit < DIGITS; digit++) begin
      rows[digit] = (P_WIDTH'(partial[digit]) << (2 * digit)) | (P_WIDTH'(negative[digit - 1]) << (2 * digit - 2));
    end
    rows[DIGITS] = BIAS;
  end

  // ---------------------------------------------------------------- carry-save reduction
  logic [P_WIDTH-1:0] tree [LEVELS + 1][ROWS];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = rows[row];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_after(ROWS, level) / 3; group++) begin
        tree[level + 1][2 * group]     = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
        tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1]) | (tree[level][3 * group] & tree[level][3 * group + 2]) | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * (rows_after(ROWS, level) / 3); row < rows_after(ROWS, level); row++) begin
        tree[level + 1][row - rows_after(ROWS, level) / 3] = tree[level][row];
      end
    end
  end

  // ---------------------------------------------------------------- stage register
  logic [P_WIDTH-1:0] sum_row;
  logic [P_WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

  // ---------------------------------------------------------------- final addition
  assign product = sum_row + carry_row;

endmodule
