// Ray setup test

module vtu_ray_setup_tb;
  import vtu_pkg::*;
  import vtu_math_model::*;
  import vtu_math_stimulus::*;

  typedef struct {
    logic [RAY_ID_BITS-1:0] ray;
    ray_const_t             ray_const;
    dda_state_t             state;
    bit                     miss;
    logic [RAY_BITS-1:0]    data;
  } expected_t;

  logic                   clk;
  logic                   rst_n;
  logic                   in_valid;
  logic                   in_ready;
  logic [RAY_ID_BITS-1:0] in_ray;
  logic [RAY_BITS-1:0]    in_data;
  logic                   out_valid;
  logic                   out_ready;
  logic [RAY_ID_BITS-1:0] out_ray;
  ray_const_t             out_const;
  dda_state_t             out_state;
  logic                   out_miss;

  logic [RAY_BITS-1:0]    rays [$];
  expected_t              expected [$];
  int                     checked;
  int                     errors;
  int                     misses;
  logic                   taken;
  bit                     pressure;
  bit                     streaming;
  longint                 cycle;
  longint                 last_accept;
  longint                 widest_gap;

  vtu_ray_setup dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_ray      (in_ray),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_ray     (out_ray),
    .out_const   (out_const),
    .out_state   (out_state),
    .out_miss    (out_miss)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Cases chosen by hand
  task automatic directed();
    // flat directions inside and on every face
    rays.push_back(pack(100 << 10, 200 << 10, 300 << 10, 0, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(0, 0, 0, 0, 0, 0, 0, 5));
    rays.push_back(pack(FACE - 1, FACE - 1, FACE - 1, 0, 0, 0, 7, 8));
    rays.push_back(pack(-1, 2048, 2048, 0, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(2048, FACE, 2048, 0, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(2048, 2048, -1, 0, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(0, 0, 0, 0, 0, 0, 9, 9));

    // start outside each of the six faces and head in
    rays.push_back(pack(-(500 << 10), 1000 << 10, 1000 << 10, UNIT, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(5000 << 10, 1000 << 10, 1000 << 10, -UNIT, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(1000 << 10, -(500 << 10), 1000 << 10, 0, UNIT, 0, 0, int'(T_INF)));
    rays.push_back(pack(1000 << 10, 5000 << 10, 1000 << 10, 0, -UNIT, 0, 0, int'(T_INF)));
    rays.push_back(pack(1000 << 10, 1000 << 10, -(500 << 10), 0, 0, UNIT, 0, int'(T_INF)));
    rays.push_back(pack(1000 << 10, 1000 << 10, 5000 << 10, 0, 0, -UNIT, 0, int'(T_INF)));

    // start outside each face and head away
    rays.push_back(pack(-(500 << 10), 1000 << 10, 1000 << 10, -UNIT, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(1000 << 10, 5000 << 10, 1000 << 10, 0, UNIT, 0, 0, int'(T_INF)));

    // negative directions on all axes, from inside and from beyond the far corner
    rays.push_back(pack(3000 << 10, 2000 << 10, 1000 << 10, -UNIT, -2 * UNIT, -3 * UNIT, 0, int'(T_INF)));
    rays.push_back(pack(5000 << 10, 5000 << 10, 5000 << 10, -UNIT, -UNIT, -UNIT, 0, int'(T_INF)));

    // graze an edge: through the corner point (0, 4096) of the x-y face
    rays.push_back(pack(-(1 << 10), (4097 << 10), 2048 << 10, UNIT, -UNIT, 0, 0, int'(T_INF)));
    rays.push_back(pack(-(1 << 10), (4097 << 10) - 1, 2048 << 10, UNIT, -UNIT, 0, 0, int'(T_INF)));
    rays.push_back(pack(-(1 << 10), (4097 << 10) + 1, 2048 << 10, UNIT, -UNIT, 0, 0, int'(T_INF)));

    // run along a face and an edge
    rays.push_back(pack(0, 0, 2048 << 10, 0, 0, UNIT, 0, int'(T_INF)));
    rays.push_back(pack(FACE - 1, 0, 2048 << 10, 0, 0, -UNIT, 0, int'(T_INF)));

    // t minimum beyond the entry, at the exit and beyond it
    rays.push_back(pack(-(500 << 10), 1000 << 10, 1000 << 10, UNIT, 0, 0, 600 << 10, int'(T_INF)));
    rays.push_back(pack(-(500 << 10), 1000 << 10, 1000 << 10, UNIT, 0, 0, 4596 << 10, int'(T_INF)));
    rays.push_back(pack(-(500 << 10), 1000 << 10, 1000 << 10, UNIT, 0, 0, 4597 << 10, int'(T_INF)));

    // t maximum before the entry
    rays.push_back(pack(-(500 << 10), 1000 << 10, 1000 << 10, UNIT, 0, 0, 0, 500 << 10));

    // crossings that saturate at T_INF and at 0
    rays.push_back(pack(-(1 << 23), 1000 << 10, 1000 << 10, 1, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack((1 << 23) - 1, 1000 << 10, 1000 << 10, -1, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack((1 << 23) - 1, 1000 << 10, 1000 << 10, (1 << 23) - 1, 0, 0, 0, int'(T_INF)));
    rays.push_back(pack(-(1 << 23), -(1 << 23), -(1 << 23), -(1 << 23), -(1 << 23), -(1 << 23), 0, int'(T_INF)));

    // tiny and huge reciprocals
    rays.push_back(pack(10 << 10, 20 << 10, 30 << 10, 1, -1, 512, 0, int'(T_INF)));
    rays.push_back(pack(10 << 10, 20 << 10, 30 << 10, 513, -513, -512, 0, int'(T_INF)));
    rays.push_back(pack(10 << 10, 20 << 10, 30 << 10, (1 << 23) - 1, -(1 << 23), 1 << 22, 0, int'(T_INF)));
  endtask

  // Drive the rays with random gaps
  always @(posedge clk) begin
    taken <= in_valid && in_ready;
  end

  initial begin
    int gap;
    in_valid = 1'b0;
    in_ray   = '0;
    in_data  = '0;
    gap      = 0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (!in_valid || taken) begin
        in_valid = 1'b0;
        if (gap > 0) begin
          gap--;
        end else if (rays.size() != 0) begin
          in_valid = 1'b1;
          in_data  = rays.pop_front();
          in_ray   = RAY_ID_BITS'($urandom());
          gap      = streaming ? 0 : $urandom_range(0, 3) == 0 ? $urandom_range(1, 30) : 0;
        end
      end
    end
  end

  // Predict each taken ray and measure the spacing of transfers
  always @(posedge clk) begin
    expected_t item;
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_ready) begin
      item.ray  = in_ray;
      item.data = in_data;
      setup(in_data, item.ray_const, item.state, item.miss);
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
        $display("FAIL setup: result without a ray");
      end else begin
        item = expected.pop_front();
        misses += int'(item.miss);
        if (out_ray != item.ray || out_miss != item.miss || out_const != item.ray_const
            || (!item.miss && out_state != item.state)) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL setup ray %h", item.data);
            $display("  miss %0d expected %0d, ray %0d expected %0d", out_miss, item.miss, out_ray, item.ray);
            $display("  const %h", out_const);
            $display("  want  %h", item.ray_const);
            $display("  state %h", out_state);
            $display("  want  %h", item.state);
          end
        end
      end
    end
  end

  // Wait until every ray has come back
  task automatic drain();
    int timeout;
    timeout = 0;
    while ((rays.size() != 0 || expected.size() != 0 || in_valid) && timeout < 1000000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 1000000) begin
      errors++;
      $display("FAIL setup: timed out with %0d rays left", rays.size() + expected.size());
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
      count = 20000;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("setup: directed cases");
    directed();
    drain();

    $display("setup: %0d random rays with gaps and back pressure", count);
    pressure = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0) begin
        rays.push_back(aimed());
      end else begin
        rays.push_back(pack(random_origin(), random_origin(), random_origin(), random_inv(), random_inv(),
                            random_inv(), random_time(0), random_time(1)));
      end
    end
    drain();

    $display("setup: 200 rays back to back");
    pressure    = 1'b0;
    streaming   = 1'b1;
    last_accept = -1;
    for (int i = 0; i < 200; i++) begin
      rays.push_back(aimed());
    end
    drain();
    streaming = 1'b0;

    $display("setup: %0d rays checked, %0d misses, %0d errors, one ray every %0d cycles", checked, misses,
             errors, widest_gap);
    if (widest_gap > 24) begin
      errors++;
      $display("FAIL setup: a ray every %0d cycles, more than 24", widest_gap);
    end
    if (errors == 0) begin
      $display("TEST PASS vtu_ray_setup");
    end else begin
      $display("TEST FAIL vtu_ray_setup");
    end
    $finish;
  end

endmodule
