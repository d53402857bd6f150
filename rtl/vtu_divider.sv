// Direction divider

module vtu_divider
  import vtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                start,
  input  logic [FIX_BITS-1:0] inv_dir,
  output logic                busy,
  output logic [FIX_BITS-1:0] dir
);

  localparam int ITERATIONS = FIX_BITS / 2;
  localparam logic [FIX_BITS-1:0] DIR_LIMIT = {1'b0, {(FIX_BITS-1){1'b1}}};
  localparam logic [FIX_BITS-1:0] SATURATION_DIVISOR = FIX_BITS'(1 << (32 - (FIX_BITS - 1)));
  localparam logic [FIX_BITS-1:0] FIRST_REMAINDER = FIX_BITS'(1 << (32 - FIX_BITS));

  logic [3:0]          count;
  logic                clk_operand;
  logic                clk_iteration;
  logic [FIX_BITS-1:0] magnitude;
  logic [FIX_BITS-1:0] divisor;
  logic                negative;
  logic                zero;
  logic                saturate;
  logic [FIX_BITS+1:0] triple;
  logic [FIX_BITS-1:0] remainder;
  logic [FIX_BITS-1:0] quotient;
  logic [FIX_BITS+1:0] partial;
  logic [FIX_BITS+2:0] less_one;
  logic [FIX_BITS+2:0] less_two;
  logic [FIX_BITS+2:0] less_three;
  logic [1:0]          digit;
  logic [FIX_BITS-1:0] next_remainder;
  logic [FIX_BITS-1:0] result;

  // Count the iterations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 4'(ITERATIONS);
    end else if (busy) begin
      count <= count - 4'd1;
    end
  end

  assign busy = count != '0;

  // Gate the operand and iteration registers
  vtu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .clk_gated   (clk_operand)
  );

  vtu_clock_gate u_iteration_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (test_enable),
    .clk_gated   (clk_iteration)
  );

  // Take the magnitude of the reciprocal
  assign magnitude = inv_dir[FIX_BITS-1] ? -inv_dir : inv_dir;

  // Keep the divisor and its triple, and flag the divisors of 512 and less,
  // whose quotient reaches 2^23
  always_ff @(posedge clk_operand) begin
    divisor  <= magnitude;
    triple   <= {2'b0, magnitude} + {1'b0, magnitude, 1'b0};
    negative <= inv_dir[FIX_BITS-1];
    zero     <= inv_dir == '0;
    saturate <= magnitude <= SATURATION_DIVISOR;
  end

  // Compare four times the remainder with one, two and three divisors at once
  assign partial    = {remainder, 2'b00};
  assign less_one   = {1'b0, partial} - {3'b0, divisor};
  assign less_two   = {1'b0, partial} - {2'b0, divisor, 1'b0};
  assign less_three = {1'b0, partial} - {1'b0, triple};

  always_comb begin
    digit          = 2'd0;
    next_remainder = partial[FIX_BITS-1:0];
    if (!less_three[FIX_BITS+2]) begin
      digit          = 2'd3;
      next_remainder = less_three[FIX_BITS-1:0];
    end else if (!less_two[FIX_BITS+2]) begin
      digit          = 2'd2;
      next_remainder = less_two[FIX_BITS-1:0];
    end else if (!less_one[FIX_BITS+2]) begin
      digit          = 2'd1;
      next_remainder = less_one[FIX_BITS-1:0];
    end
  end

  // Shift the quotient in from the right
  // The dividend 2^32 is 2^8 followed by 24 zero bits, so the remainder starts at 2^8.
  // That stays below the divisor, as the recurrence needs, for every divisor that does
  // not saturate.
  always_ff @(posedge clk_iteration) begin
    if (start) begin
      remainder <= FIRST_REMAINDER;
      quotient  <= '0;
    end else begin
      remainder <= next_remainder;
      quotient  <= {quotient[FIX_BITS-3:0], digit};
    end
  end

  // Saturate and apply the sign
  assign result = saturate ? DIR_LIMIT : quotient;
  assign dir    = zero ? '0 : negative ? -result : result;

endmodule
