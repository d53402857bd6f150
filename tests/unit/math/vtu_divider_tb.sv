// Direction divider test

module vtu_divider_tb;
  import vtu_pkg::*;
  import vtu_math_model::*;

  logic                clk;
  logic                rst_n;
  logic                start;
  logic [FIX_BITS-1:0] inv_dir;
  logic                busy;
  logic [FIX_BITS-1:0] dir;
  int                  cases;
  int                  errors;
  int                  longest;

  vtu_divider dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (start),
    .inv_dir     (inv_dir),
    .busy        (busy),
    .dir         (dir)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Divide one value and compare with the reference
  task automatic divide(input logic [FIX_BITS-1:0] value);
    int cycles;
    @(negedge clk);
    start   = 1'b1;
    inv_dir = value;
    @(negedge clk);
    start   = 1'b0;
    inv_dir = $urandom();
    cycles  = 1;
    while (busy) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    cases++;
    if (signed_field(dir) != direction(signed_field(value))) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL divider inv %0d: dir %0d, expected %0d", signed_field(value), signed_field(dir),
                 direction(signed_field(value)));
      end
    end
  endtask

  initial begin
    int span;
    int limits [15] = '{0, 1, -1, 256, 257, 511, 512, 513, -512, -513, 4096, -4096, 8388607, -8388607, -8388608};
    start   = 1'b0;
    inv_dir = '0;
    rst_n   = 1'b0;
    cases   = 0;
    errors  = 0;
    longest = 0;
    if (!$value$plusargs("span=%d", span)) begin
      span = 70000;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Check the limits and the saturation edge
    $display("divider: limits");
    foreach (limits[i]) begin
      divide(FIX_BITS'(limits[i]));
    end

    // Sweep the small magnitudes
    $display("divider: every value from %0d to %0d", -span, span);
    for (int value = -span; value <= span; value++) begin
      divide(FIX_BITS'(value));
    end

    // Sample the rest of the range
    $display("divider: random values");
    for (int i = 0; i < 100000; i++) begin
      divide(FIX_BITS'($urandom()));
    end

    $display("divider: %0d cases, %0d errors, %0d cycles per division", cases, errors, longest);
    if (errors == 0) begin
      $display("TEST PASS vtu_divider");
    end else begin
      $display("TEST FAIL vtu_divider");
    end
    $finish;
  end

endmodule
