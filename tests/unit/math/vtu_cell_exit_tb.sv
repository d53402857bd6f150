// Empty cell exit test

module vtu_cell_exit_tb;
  import vtu_pkg::*;
  import vtu_math_model::*;
  import vtu_math_stimulus::*;

  typedef struct {
    logic [RAY_ID_BITS-1:0] ray;
    ray_const_t             ray_const;
    dda_state_t             state;
    logic [1:0]             level;
  } skip_t;

  typedef struct {
    skip_t      skip;
    dda_state_t state;
    bit         miss;
  } expected_t;

  logic                   clk;
  logic                   rst_n;
  logic                   in_valid;
  logic                   in_ready;
  logic [RAY_ID_BITS-1:0] in_ray;
  ray_const_t             in_const;
  dda_state_t             in_state;
  logic [1:0]             in_level;
  logic                   out_valid;
  logic                   out_ready;
  logic [RAY_ID_BITS-1:0] out_ray;
  dda_state_t             out_state;
  logic                   out_miss;

  skip_t                  skips [$];
  expected_t              expected [$];
  logic                   taken;
  int                     checked;
  int                     errors;
  int                     misses;
  bit                     pressure;
  bit                     streaming;
  longint                 cycle;
  longint                 last_accept;
  longint                 widest_gap;

  vtu_cell_exit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_ray      (in_ray),
    .in_const    (in_const),
    .in_state    (in_state),
    .in_level    (in_level),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_ray     (out_ray),
    .out_state   (out_state),
    .out_miss    (out_miss)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Queue a skip
  task automatic add(input ray_const_t ray_const, input dda_state_t state, input logic [1:0] level);
    skip_t item;
    item.ray       = RAY_ID_BITS'($urandom());
    item.ray_const = ray_const;
    item.state     = state;
    item.level     = level;
    skips.push_back(item);
  endtask

  // Follow a ray through a chain of skips from its first voxel
  task automatic walk(input logic [RAY_BITS-1:0] data);
    ray_const_t ray_const;
    dda_state_t state;
    dda_state_t next;
    bit         miss;
    logic [1:0] level;
    setup(data, ray_const, state, miss);
    if (miss) begin
      return;
    end
    for (int i = 0; i < 8; i++) begin
      level = 2'($urandom_range(0, 2));
      add(ray_const, state, level);
      skip(ray_const, state, level, next, miss);
      if (miss) begin
        return;
      end
      state = next;
    end
  endtask

  // Skip from any voxel with any ray
  task automatic scatter();
    ray_const_t ray_const;
    dda_state_t state;
    bit         miss;
    setup(scattered(), ray_const, state, miss);
    for (int a = 0; a < 3; a++) begin
      if ($urandom_range(0, 4) == 0) begin
        ray_const.dir[a] = FIX_BITS'($urandom());
      end
      state.voxel[a] = random_coord();
    end
    state.t = FIX_BITS'($urandom());
    if ($urandom_range(0, 1) == 0) begin
      ray_const.t_end = T_INF;
    end
    add(ray_const, state, 2'($urandom_range(0, 2)));
  endtask

  // Cases chosen by hand
  task automatic directed();
    ray_const_t ray_const;
    dda_state_t state;
    dda_state_t next;
    bit         miss;
    logic [1:0] level;

    // leave the volume through each face from a cell at that face
    for (int a = 0; a < 3; a++) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int l = 0; l < 3; l++) begin
          setup(pack(2000 << 10, 2000 << 10, 2000 << 10, a == 0 ? (sign ? -UNIT : UNIT) : 0,
                     a == 1 ? (sign ? -UNIT : UNIT) : 0, a == 2 ? (sign ? -UNIT : UNIT) : 0, 0, int'(T_INF)),
                ray_const, state, miss);
          state.voxel[a] = sign ? 12'd0 + 12'(l) : 12'd4095 - 12'(l);
          add(ray_const, state, 2'(l));
        end
      end
    end

    // flat directions on one and two axes
    setup(pack(100 << 10, 200 << 10, 300 << 10, UNIT, 0, 0, 0, int'(T_INF)), ray_const, state, miss);
    add(ray_const, state, 2'd0);
    add(ray_const, state, 2'd2);
    setup(pack(100 << 10, 200 << 10, 300 << 10, 0, -UNIT, 3 * UNIT, 0, int'(T_INF)), ray_const, state, miss);
    add(ray_const, state, 2'd1);

    // every direction flat, so every face is at T_INF
    setup(pack(100 << 10, 200 << 10, 300 << 10, 0, 0, 0, 0, int'(T_INF)), ray_const, state, miss);
    add(ray_const, state, 2'd1);

    // t_end exactly at the exit and one above it
    setup(pack(10 << 10, 20 << 10, 30 << 10, UNIT, UNIT / 2, -UNIT / 3, 0, int'(T_INF)), ray_const, state, miss);
    level = 2'd1;
    skip(ray_const, state, level, next, miss);
    ray_const.t_end = next.t;
    add(ray_const, state, level);
    ray_const.t_end = next.t + 1;
    add(ray_const, state, level);

    // ties between faces go to x, then y, then z
    setup(pack(4 << 10, 4 << 10, 4 << 10, UNIT, UNIT, UNIT, 0, int'(T_INF)), ray_const, state, miss);
    add(ray_const, state, 2'd0);
    setup(pack(4 << 10, 4 << 10, 4 << 10, -UNIT, UNIT, -UNIT, 0, int'(T_INF)), ray_const, state, miss);
    add(ray_const, state, 2'd1);
    setup(pack(4 << 10, 4 << 10, 4 << 10, UNIT / 2, UNIT, UNIT, 0, int'(T_INF)), ray_const, state, miss);
    add(ray_const, state, 2'd0);

    // crossings that saturate at T_INF and at 0
    setup(pack(-(1 << 23), 20 << 10, 30 << 10, 1, 1, 1, 0, int'(T_INF)), ray_const, state, miss);
    state.voxel = '{12'd4095, 12'd4095, 12'd4095};
    add(ray_const, state, 2'd2);
    setup(pack((1 << 23) - 1, 20 << 10, 30 << 10, (1 << 23) - 1, -(1 << 23), 1, 0, int'(T_INF)), ray_const,
          state, miss);
    state.voxel = '{12'd0, 12'd100, 12'd1000};
    add(ray_const, state, 2'd0);
  endtask

  // Drive the skips with random gaps
  always @(posedge clk) begin
    taken <= in_valid && in_ready;
  end

  initial begin
    int    gap;
    skip_t item;
    in_valid = 1'b0;
    in_ray   = '0;
    in_const = '0;
    in_state = '0;
    in_level = '0;
    gap      = 0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (!in_valid || taken) begin
        in_valid = 1'b0;
        if (gap > 0) begin
          gap--;
        end else if (skips.size() != 0) begin
          item     = skips.pop_front();
          in_valid = 1'b1;
          in_ray   = item.ray;
          in_const = item.ray_const;
          in_state = item.state;
          in_level = item.level;
          gap      = streaming ? 0 : $urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : 0;
        end
      end
    end
  end

  // Predict each taken skip and measure the spacing of transfers
  always @(posedge clk) begin
    expected_t item;
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_ready) begin
      item.skip.ray       = in_ray;
      item.skip.ray_const = in_const;
      item.skip.state     = in_state;
      item.skip.level     = in_level;
      skip(in_const, in_state, in_level, item.state, item.miss);
      expected.push_back(item);
      if (streaming && last_accept >= 0 && cycle - last_accept > widest_gap) begin
        widest_gap <= cycle - last_accept;
      end
      last_accept <= cycle;
    end
  end

  // Take results, with back pressure when asked for
  always @(negedge clk) begin
    out_ready <= pressure ? $urandom_range(0, 2) == 0 : 1'b1;
  end

  always @(posedge clk) begin
    expected_t item;
    if (rst_n && out_valid && out_ready) begin
      checked++;
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL exit: result without a skip");
      end else begin
        item = expected.pop_front();
        misses += int'(item.miss);
        if (out_ray != item.skip.ray || out_miss != item.miss || (!item.miss && out_state != item.state)) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL exit level %0d const %h", item.skip.level, item.skip.ray_const);
            $display("  voxel %0d %0d %0d", item.skip.state.voxel[0], item.skip.state.voxel[1],
                     item.skip.state.voxel[2]);
            $display("  miss %0d expected %0d, ray %0d expected %0d", out_miss, item.miss, out_ray,
                     item.skip.ray);
            $display("  state %h", out_state);
            $display("  want  %h", item.state);
          end
        end
      end
    end
  end

  // Wait until every skip has come back
  task automatic drain();
    int timeout;
    timeout = 0;
    while ((skips.size() != 0 || expected.size() != 0 || in_valid) && timeout < 1000000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 1000000) begin
      errors++;
      $display("FAIL exit: timed out with %0d skips left", skips.size() + expected.size());
    end
  endtask

  initial begin
    int count;
    rst_n       = 1'b0;
    checked     = 0;
    errors      = 0;
    misses      = 0;
    pressure    = 1'b0;
    streaming   = 1'b0;
    cycle       = 0;
    last_accept = -1;
    widest_gap  = 0;
    if (!$value$plusargs("rays=%d", count)) begin
      count = 10000;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("exit: directed cases");
    directed();
    drain();

    $display("exit: skip chains of %0d rays and %0d scattered skips, with gaps and back pressure", count, count);
    pressure = 1'b1;
    for (int i = 0; i < count; i++) begin
      walk(aimed());
      scatter();
    end
    drain();

    $display("exit: skip chains back to back");
    pressure    = 1'b0;
    streaming   = 1'b1;
    last_accept = -1;
    for (int i = 0; i < 100; i++) begin
      walk(aimed());
    end
    drain();
    streaming = 1'b0;

    $display("exit: %0d skips checked, %0d misses, %0d errors, one skip every %0d cycles", checked, misses, errors,
             widest_gap);
    if (widest_gap > 4) begin
      errors++;
      $display("FAIL exit: a skip every %0d cycles, more than 4", widest_gap);
    end
    if (errors == 0) begin
      $display("TEST PASS vtu_cell_exit");
    end else begin
      $display("TEST FAIL vtu_cell_exit");
    end
    $finish;
  end

endmodule
