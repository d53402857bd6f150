// DDA engine

module vtu_dda_engine
  import vtu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_enable,

  input  logic [ENGINE_LANES-1:0]                    load,
  input  logic [RAY_ID_BITS-1:0]                     load_ray,
  input  logic [TAG_BITS-1:0]                        load_tag,
  input  logic [FIX_BITS-1:0]                        load_t_max,
  input  logic [FIX_BITS-1:0]                        load_t_end,
  input  logic [2:0][FIX_BITS-3:0]                   load_tdelta,
  input  logic [2:0]                                 load_negative,
  input  dda_state_t                                 load_state,
  input  logic [NODE_ADDR_BITS-1:0]                  load_lower,
  input  logic [VALUE_BITS-1:0]                      load_value_base,

  input  logic [ENGINE_LANES-1:0]                    mask_load,
  input  logic [511:0]                               mask_data,
  input  logic [63:0]                                plane_data,
  input  logic                                       first_active,

  input  logic [ENGINE_LANES-1:0]                    clear,

  output logic [ENGINE_LANES-1:0]                    empty,
  output logic [ENGINE_LANES-1:0]                    finished,
  output logic [ENGINE_LANES-1:0]                    finished_miss,
  output logic [ENGINE_LANES-1:0]                    leaving,
  output logic [ENGINE_LANES-1:0]                    leaving_lost,
  output logic                                       test,

  output logic [ENGINE_LANES-1:0][RAY_ID_BITS-1:0]    ray,
  output logic [ENGINE_LANES-1:0][TAG_BITS-1:0]       tag,
  output logic [ENGINE_LANES-1:0][FIX_BITS-1:0]       t_max,
  output logic [ENGINE_LANES-1:0][FIX_BITS-1:0]       t_end,
  output logic [ENGINE_LANES-1:0][2:0][FIX_BITS-3:0]  tdelta,
  output logic [ENGINE_LANES-1:0][2:0]                negative,
  output dda_state_t [ENGINE_LANES-1:0]               state,
  output logic [ENGINE_LANES-1:0][NODE_ADDR_BITS-1:0] lower,
  output logic [ENGINE_LANES-1:0][VALUE_BITS-1:0]     value_base,
  output logic [ENGINE_LANES-1:0][511:0]              mask
);

  localparam int LANE_BITS = $clog2(ENGINE_LANES);

  logic [ENGINE_LANES-1:0] ready;
  logic [ENGINE_LANES-1:0] step_test;
  logic [ENGINE_LANES-1:0] step_hit;
  logic [ENGINE_LANES-1:0] commit;
  logic [ENGINE_LANES-1:0] walking;
  logic [ENGINE_LANES-1:0] waiting;
  logic [ENGINE_LANES-1:0] active;
  logic [ENGINE_LANES-1:0] standby;
  logic [LANE_BITS-1:0]    active_index;
  logic [LANE_BITS-1:0]    standby_index;
  logic [LANE_BITS-1:0]    turn;
  logic                    active_found;
  logic                    active_tests;
  logic                    standby_tests;

  // Instantiate the lanes
  for (genvar l = 0; l < ENGINE_LANES; l++) begin : g_lane
    vtu_dda_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .load            (load[l]),
      .load_ray        (load_ray),
      .load_tag        (load_tag),
      .load_t_max      (load_t_max),
      .load_t_end      (load_t_end),
      .load_tdelta     (load_tdelta),
      .load_negative   (load_negative),
      .load_state      (load_state),
      .load_lower      (load_lower),
      .load_value_base (load_value_base),
      .mask_load       (mask_load[l]),
      .mask_data       (mask_data),
      .plane_data      (plane_data),
      .first_active    (first_active),
      .commit          (commit[l]),
      .clear           (clear[l]),
      .empty           (empty[l]),
      .ready           (ready[l]),
      .finished        (finished[l]),
      .finished_miss   (finished_miss[l]),
      .leaving         (leaving[l]),
      .leaving_lost    (leaving_lost[l]),
      .step_test       (step_test[l]),
      .step_hit        (step_hit[l]),
      .ray             (ray[l]),
      .tag             (tag[l]),
      .t_max           (t_max[l]),
      .t_end           (t_end[l]),
      .tdelta          (tdelta[l]),
      .negative        (negative[l]),
      .state           (state[l]),
      .lower           (lower[l]),
      .value_base      (value_base[l]),
      .mask            (mask[l])
    );
  end

  // Choose the active and standby lanes from registers
  // The lane that walked last cycle stays active. Otherwise a lane that waited
  // with a test to make goes first, then any ready lane, in turn after the last
  // active lane so that no waiting ray is passed over. The standby lane is the
  // next such lane after the active one.
  always_comb begin
    active_found = |ready;
    active_index = turn;
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (ready[l]) begin
        active_index = LANE_BITS'(l);
      end
    end
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (ready[l] && LANE_BITS'(l) > turn) begin
        active_index = LANE_BITS'(l);
      end
    end
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (waiting[l]) begin
        active_index = LANE_BITS'(l);
      end
    end
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (waiting[l] && LANE_BITS'(l) > turn) begin
        active_index = LANE_BITS'(l);
      end
    end
    for (int l = 0; l < ENGINE_LANES; l++) begin
      if (walking[l]) begin
        active_index = LANE_BITS'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < ENGINE_LANES; l++) begin
      active[l] = active_found && active_index == LANE_BITS'(l);
    end
  end

  always_comb begin
    standby_index = active_index;
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (ready[l] && !active[l]) begin
        standby_index = LANE_BITS'(l);
      end
    end
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (ready[l] && LANE_BITS'(l) > active_index) begin
        standby_index = LANE_BITS'(l);
      end
    end
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (waiting[l] && !active[l]) begin
        standby_index = LANE_BITS'(l);
      end
    end
    for (int l = ENGINE_LANES - 1; l >= 0; l--) begin
      if (waiting[l] && LANE_BITS'(l) > active_index) begin
        standby_index = LANE_BITS'(l);
      end
    end
    for (int l = 0; l < ENGINE_LANES; l++) begin
      standby[l] = standby_index == LANE_BITS'(l) && !active[l];
    end
  end

  // Step the active lane, or the standby lane in a cycle without a test
  // When the active ray leaves, ends or has no step to make, the standby ray
  // commits its prepared step in the same cycle, so the engine loses no cycle.
  // Any other step that tests no voxel commits at once, so a visit of one
  // voxel costs the engine no cycle.
  assign active_tests  = |(active & ready & step_test);
  assign standby_tests = |(standby & ready & step_test) && !active_tests;
  assign test          = active_tests || standby_tests;

  always_comb begin
    for (int l = 0; l < ENGINE_LANES; l++) begin
      commit[l] = ready[l] && (active[l] || !step_test[l] || standby[l] && !active_tests);
    end
  end

  // Note the lane that walks on and the lanes that wait with a test to make
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= '0;
      waiting <= '0;
      turn    <= '0;
    end else begin
      walking <= commit & step_test & ~step_hit;
      waiting <= ready & step_test & ~commit;
      if (active_found) begin
        turn <= active_index;
      end
    end
  end

endmodule
