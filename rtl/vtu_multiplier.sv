// Carry-save multiplier

module vtu_multiplier
  import vtu_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic signed [FIX_BITS:0] multiplicand,
  input  logic [FIX_BITS-1:0]      multiplier,
  input  logic [48:0]              addend,
  output logic [48:0]              product_sum,
  output logic [48:0]              product_carry
);

  localparam int WIDTH = 49;
  localparam int DIGITS = FIX_BITS / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int LEVELS = 6;
  localparam int COUNT [LEVELS+1] = '{14, 10, 7, 5, 4, 3, 2};
  localparam int PART_BITS = FIX_BITS + 3;
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-(((64'(1) << (2 * DIGITS)) - 1) / 3 << (PART_BITS - 1)));

  logic             clk_product;
  logic [FIX_BITS:0] window;
  logic [WIDTH-1:0] rows [LEVELS+1][ROWS];

  // Form one row for each radix-4 digit of the signed multiplier
  // A negative digit adds the inverted row here and its +1 in the correction row.
  // Each row keeps 27 bits with its sign bit inverted instead of a sign extension;
  // the constant SIGN_OFFSET in the correction row takes the extension back out.
  assign window = {multiplier, 1'b0};

  always_comb begin
    logic one;
    logic two;
    logic negative;
    logic [PART_BITS-1:0] part;
    rows[0][DIGITS] = SIGN_OFFSET;
    for (int j = 0; j < DIGITS; j++) begin
      one      = window[2*j+1] ^ window[2*j];
      two      = (window[2*j+2] && !window[2*j+1] && !window[2*j]) || (!window[2*j+2] && window[2*j+1] && window[2*j]);
      negative = window[2*j+2];
      part     = '0;
      if (one) begin
        part = PART_BITS'(multiplicand);
      end
      if (two) begin
        part = PART_BITS'(multiplicand) << 1;
      end
      if (negative) begin
        part = ~part;
      end
      rows[0][j]           = WIDTH'({!part[PART_BITS-1], part[PART_BITS-2:0]}) << (2 * j);
      rows[0][DIGITS][2*j] = negative;
    end
    rows[0][DIGITS+1] = addend;

    // Reduce three rows to two, level by level
    for (int level = 0; level < LEVELS; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        rows[level+1][r] = '0;
      end
      for (int g = 0; g < COUNT[level] / 3; g++) begin
        rows[level+1][2*g]   = rows[level][3*g] ^ rows[level][3*g+1] ^ rows[level][3*g+2];
        rows[level+1][2*g+1] = ((rows[level][3*g] & rows[level][3*g+1]) | (rows[level][3*g] & rows[level][3*g+2])
                               | (rows[level][3*g+1] & rows[level][3*g+2])) << 1;
      end
      for (int r = 3 * (COUNT[level] / 3); r < COUNT[level]; r++) begin
        rows[level+1][2 * (COUNT[level] / 3) + r - 3 * (COUNT[level] / 3)] = rows[level][r];
      end
    end
  end

  // Register the two rows; their sum is the product plus the addend
  vtu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_sum   <= rows[LEVELS][0];
    product_carry <= rows[LEVELS][1];
  end

endmodule
