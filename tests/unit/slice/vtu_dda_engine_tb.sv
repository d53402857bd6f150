// DDA engine test
module vtu_dda_engine_tb;
  import vtu_pkg::*;

  localparam longint T_INF = 64'd16777215;
  localparam int TRIALS = 4000;

  // one ray of the behavioural model
  typedef struct {
    longint voxel [3];
    longint tmax [3];
    longint tdelta [3];
    longint step [3];
    longint t;
    longint t_end;
    logic [511:0] mask;
    int outcome;
    int tests;
  } walk_t;

  localparam int OUT_HIT = 1;
  localparam int OUT_MISS = 2;
  localparam int OUT_LEAVE = 3;
  localparam int OUT_LOST = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [ENGINE_LANES-1:0] load;
  logic [RAY_ID_BITS-1:0] load_ray;
  logic [TAG_BITS-1:0] load_tag;
  logic [FIX_BITS-1:0] load_t_max;
  logic [FIX_BITS-1:0] load_t_end;
  logic [2:0][FIX_BITS-3:0] load_tdelta;
  logic [2:0] load_negative;
  dda_state_t load_state;
  logic [NODE_ADDR_BITS-1:0] load_lower;
  logic [VALUE_BITS-1:0] load_value_base;
  logic [ENGINE_LANES-1:0] mask_load;
  logic [511:0] mask_data;
  logic [63:0] plane_data;
  logic first_active;
  logic [ENGINE_LANES-1:0] clear;
  logic [ENGINE_LANES-1:0] empty;
  logic [ENGINE_LANES-1:0] finished;
  logic [ENGINE_LANES-1:0] finished_miss;
  logic [ENGINE_LANES-1:0] leaving;
  logic [ENGINE_LANES-1:0] leaving_lost;
  logic test;
  logic [ENGINE_LANES-1:0][RAY_ID_BITS-1:0] ray;
  logic [ENGINE_LANES-1:0][TAG_BITS-1:0] tag;
  logic [ENGINE_LANES-1:0][FIX_BITS-1:0] t_max;
  logic [ENGINE_LANES-1:0][FIX_BITS-1:0] t_end;
  logic [ENGINE_LANES-1:0][2:0][FIX_BITS-3:0] tdelta;
  logic [ENGINE_LANES-1:0][2:0] negative;
  dda_state_t [ENGINE_LANES-1:0] state;
  logic [ENGINE_LANES-1:0][NODE_ADDR_BITS-1:0] lower;
  logic [ENGINE_LANES-1:0][VALUE_BITS-1:0] value_base;
  logic [ENGINE_LANES-1:0][511:0] mask;

  walk_t walk;
  int failures = 0;
  int total_tests = 0;
  int engine_tests = 0;
  int idle_cycles = 0;

  vtu_dda_engine u_engine (.*, .test_enable(1'b0));

  always #1 clk = !clk;

  function automatic logic [8:0] bit_of(longint voxel [3]);
    return {voxel[2][2:0], voxel[1][2:0], voxel[0][2:0]};
  endfunction

  // Walk one leaf by the leaf visit rule
  function automatic void model(inout walk_t w);
    int axis;
    longint moved;
    longint t_new;
    w.tests = 1;
    if (w.mask[bit_of(w.voxel)]) begin
      w.outcome = OUT_HIT;
      return;
    end
    forever begin
      axis = 0;
      if (w.tmax[1] < w.tmax[axis]) axis = 1;
      if (w.tmax[2] < w.tmax[axis]) axis = 2;
      t_new = w.tmax[axis];
      moved = w.voxel[axis] + w.step[axis];
      w.tmax[axis] = (w.tmax[axis] + w.tdelta[axis] > T_INF) ? T_INF : w.tmax[axis] + w.tdelta[axis];
      if (t_new >= w.t_end || moved < 0 || moved > 4095) begin
        w.outcome = OUT_MISS;
        return;
      end
      w.t = t_new;
      if ((moved >>> 3) != (w.voxel[axis] >>> 3)) begin
        w.outcome = ((moved >>> 6) != (w.voxel[axis] >>> 6)) ? OUT_LOST : OUT_LEAVE;
        w.voxel[axis] = moved;
        return;
      end
      w.voxel[axis] = moved;
      w.tests++;
      if (w.mask[bit_of(w.voxel)]) begin
        w.outcome = OUT_HIT;
        return;
      end
    end
  endfunction

  // Draw a ray inside one leaf, with edge cases mixed in
  function automatic walk_t draw();
    walk_t w;
    int density;
    for (int a = 0; a < 3; a++) begin
      case ($urandom_range(0, 5))
        0: w.voxel[a] = 0;
        1: w.voxel[a] = 4095;
        default: w.voxel[a] = $urandom_range(0, 4095);
      endcase
      w.step[a] = $urandom_range(0, 1) ? 1 : -1;
      case ($urandom_range(0, 7))
        0: begin
          w.tmax[a] = T_INF;
          w.tdelta[a] = 0;
        end
        2, 3: begin
          w.tmax[a] = $urandom_range(100, 104);
          w.tdelta[a] = $urandom_range(0, 3) * 4;
        end
        1: begin
          w.tmax[a] = T_INF - $urandom_range(0, 3000);
          w.tdelta[a] = $urandom_range(0, 4194303);
        end
        default: begin
          w.tmax[a] = $urandom_range(0, 2000000);
          w.tdelta[a] = $urandom_range(0, 600000);
        end
      endcase
    end
    w.t = $urandom_range(0, 1000);
    w.t_end = ($urandom_range(0, 9) == 0) ? T_INF : $urandom_range(0, 4000000);
    density = $urandom_range(0, 40);
    for (int i = 0; i < 512; i++) w.mask[i] = ($urandom_range(0, 999) < density);
    return w;
  endfunction

  task automatic load_lane(int lane, walk_t w, int id);
    @(negedge clk);
    load = ENGINE_LANES'(1 << lane);
    load_ray = RAY_ID_BITS'(id);
    load_tag = TAG_BITS'(id * 7);
    load_t_max = FIX_BITS'(id);
    load_t_end = FIX_BITS'(w.t_end);
    load_lower = NODE_ADDR_BITS'(id);
    load_value_base = VALUE_BITS'(id);
    load_state.t = FIX_BITS'(w.t);
    for (int a = 0; a < 3; a++) begin
      load_state.voxel[a] = COORD_BITS'(w.voxel[a]);
      load_state.tmax[a] = FIX_BITS'(w.tmax[a]);
      load_tdelta[a] = (FIX_BITS-2)'(w.tdelta[a]);
      load_negative[a] = w.step[a] < 0;
    end
    @(negedge clk);
    load = '0;
    mask_load = ENGINE_LANES'(1 << lane);
    mask_data = w.mask;
    plane_data = w.mask[64 * w.voxel[2][2:0] +: 64];
    first_active = w.mask[bit_of(w.voxel)];
    @(negedge clk);
    mask_load = '0;
  endtask

  // Compare a finished lane with the model
  task automatic check_lane(int lane, walk_t expect_walk, int trial);
    int outcome;
    outcome = finished_miss[lane] ? OUT_MISS : finished[lane] ? OUT_HIT : leaving_lost[lane] ? OUT_LOST : OUT_LEAVE;
    if (outcome != expect_walk.outcome) begin
      failures++;
      if (failures < 10) $display("FAIL trial %0d lane %0d: outcome %0d, expected %0d", trial, lane, outcome, expect_walk.outcome);
      return;
    end
    if (outcome == OUT_MISS) return;
    if (state[lane].t != FIX_BITS'(expect_walk.t)) begin
      failures++;
      if (failures < 10) $display("FAIL trial %0d lane %0d: t %0d, expected %0d", trial, lane, state[lane].t, expect_walk.t);
    end
    for (int a = 0; a < 3; a++) begin
      if (state[lane].voxel[a] != COORD_BITS'(expect_walk.voxel[a])
          || (outcome != OUT_HIT && state[lane].tmax[a] != FIX_BITS'(expect_walk.tmax[a]))) begin
        failures++;
        if (failures < 10) $display("FAIL trial %0d lane %0d axis %0d: voxel %0d tmax %0d, expected %0d %0d", trial, lane, a,
                                    state[lane].voxel[a], state[lane].tmax[a], expect_walk.voxel[a], expect_walk.tmax[a]);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && test) engine_tests++;
  end

  initial begin
    walk_t start [ENGINE_LANES];
    walk_t expect_walk [ENGINE_LANES];
    int waited;
    load = '0;
    mask_load = '0;
    clear = '0;
    load_ray = '0;
    load_tag = '0;
    load_t_max = '0;
    load_t_end = '0;
    load_tdelta = '0;
    load_negative = '0;
    load_state = '0;
    load_lower = '0;
    load_value_base = '0;
    mask_data = '0;
    plane_data = '0;
    first_active = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("vtu_dda_engine: %0d trials of %0d rays", TRIALS, ENGINE_LANES);
    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int lane = 0; lane < ENGINE_LANES; lane++) begin
        walk = draw();
        start[lane] = walk;
        model(walk);
        expect_walk[lane] = walk;
        total_tests += walk.tests - 1;
      end
      for (int lane = 0; lane < ENGINE_LANES; lane++) begin
        load_lane(lane, start[lane], ENGINE_LANES * trial + lane);
      end
      waited = 0;
      while (!((finished | leaving) == '1)) begin
        @(negedge clk);
        waited++;
        if (waited > 2000) begin
          $display("FAIL trial %0d: lanes never finished", trial);
          $finish;
        end
      end
      for (int lane = 0; lane < ENGINE_LANES; lane++) begin
        check_lane(lane, expect_walk[lane], trial);
      end
      @(negedge clk);
      clear = '1;
      @(negedge clk);
      clear = '0;
      if (trial % 1000 == 999) $display("vtu_dda_engine: %0d trials, %0d failures", trial + 1, failures);
    end
    @(negedge clk);
    if (engine_tests != total_tests) begin
      failures++;
      $display("FAIL engine tests %0d, model %0d", engine_tests, total_tests);
    end
    $display("vtu_dda_engine: %0d engine tests counted, model %0d", engine_tests, total_tests);
    if (failures == 0) $display("vtu_dda_engine: PASS");
    else $display("vtu_dda_engine: FAIL (%0d)", failures);
    $finish;
  end
endmodule
