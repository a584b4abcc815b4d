module iex_multiply_add #(
  parameter int PRODUCTS = 2,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter int ROWS_OUT = 2
) (
  input  logic [PRODUCTS-1:0][MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [PRODUCTS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [PRODUCTS-1:0]                         negate,
  output logic [ROWS_OUT-1:0][WIDTH-1:0]              partial
);

  // The rows in partial add up, modulo 2**WIDTH, to the sum over the products of
  // (negate ? -1 : 1) * multiplier * multiplicand, all operands signed. The multiplier is
  // recoded in radix-4 Booth digits and the rows are reduced by a tree of full adders.

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = PRODUCTS * (DIGITS + 1);

  function automatic int rows_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_to(int count, int target);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  // Each row carries its sign bit inverted and no extension. The constant that restores the
  // signs, -(sum over the digits of 2**(2d + MULTIPLICAND_WIDTH)), rides in the last row of
  // every product, above its last negation bit as long as MULTIPLICAND_WIDTH is at least
  // MULTIPLIER_WIDTH - 1.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] correction;
    correction = '0;
    for (int d = 0; d < DIGITS; d++) begin
      correction = correction - (WIDTH'(1) << (2 * d + MULTIPLICAND_WIDTH));
    end
    return correction;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();
  localparam int LEVELS = levels_to(ROWS, ROWS_OUT);

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // booth partial products
  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    logic [MULTIPLIER_WIDTH:0] recoded;
    logic signed [MULTIPLICAND_WIDTH:0] single;
    logic signed [MULTIPLICAND_WIDTH:0] double;
    logic [DIGITS-1:0] negative;

    assign recoded = {multiplier[p], 1'b0};
    assign single = {multiplicand[p][MULTIPLICAND_WIDTH-1], multiplicand[p]};
    assign double = {multiplicand[p], 1'b0};

    for (genvar d = 0; d < DIGITS; d++) begin : digit
      logic [2:0] bits;
      logic one;
      logic two;
      logic signed [MULTIPLICAND_WIDTH:0] magnitude;
      logic signed [MULTIPLICAND_WIDTH:0] selected;
      logic [WIDTH-1:0] extended;

      assign bits = recoded[2*d+2:2*d];
      assign one = bits[1] ^ bits[0];
      assign two = (bits[2] ^ bits[1]) & ~one;
      assign negative[d] = bits[2] ^ negate[p];
      assign magnitude = one ? single : (two ? double : '0);
      assign selected = magnitude ^ {(MULTIPLICAND_WIDTH + 1){negative[d]}};
      assign extended = WIDTH'({~selected[MULTIPLICAND_WIDTH], selected[MULTIPLICAND_WIDTH-1:0]}) << (2 * d);

      // the carry-in of the previous digit's negation sits below this row
      if (d == 0) begin : first
        assign rows[p*(DIGITS+1)+d] = extended;
      end else begin : later
        assign rows[p*(DIGITS+1)+d] = extended | (WIDTH'(negative[d-1]) << (2 * d - 2));
      end
    end

    assign rows[p*(DIGITS+1)+DIGITS] = CORRECTION | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  end

  // carry-save reduction
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(ROWS, level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : adders
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = tree[level-1].row[3*g];
        assign b = tree[level-1].row[3*g+1];
        assign c = tree[level-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign row[2*GROUPS+r-3*GROUPS] = tree[level-1].row[r];
      end
    end
  end

  assign partial = tree[LEVELS].row;

endmodule
