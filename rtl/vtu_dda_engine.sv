// DDA engine

module vtu_dda_engine
  import vtu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic [1:0]                      load,
  input  logic [RAY_ID_BITS-1:0]          load_ray,
  input  logic [TAG_BITS-1:0]             load_tag,
  input  logic [FIX_BITS-1:0]             load_t_max,
  input  logic [FIX_BITS-1:0]             load_t_end,
  input  logic [2:0][FIX_BITS-3:0]        load_tdelta,
  input  logic [2:0]                      load_negative,
  input  dda_state_t                      load_state,
  input  logic [NODE_ADDR_BITS-1:0]       load_lower,
  input  logic [VALUE_BITS-1:0]           load_value_base,

  input  logic [1:0]                      mask_load,
  input  logic [511:0]                    mask_data,
  input  logic [63:0]                     plane_data,
  input  logic                            first_active,

  input  logic [1:0]                      clear,

  output logic [1:0]                      empty,
  output logic [1:0]                      finished,
  output logic [1:0]                      finished_miss,
  output logic [1:0]                      leaving,
  output logic [1:0]                      leaving_lost,
  output logic                            test,

  output logic [1:0][RAY_ID_BITS-1:0]     ray,
  output logic [1:0][TAG_BITS-1:0]        tag,
  output logic [1:0][FIX_BITS-1:0]        t_max,
  output logic [1:0][FIX_BITS-1:0]        t_end,
  output logic [1:0][2:0][FIX_BITS-3:0]   tdelta,
  output logic [1:0][2:0]                 negative,
  output dda_state_t [1:0]                state,
  output logic [1:0][NODE_ADDR_BITS-1:0]  lower,
  output logic [1:0][VALUE_BITS-1:0]      value_base,
  output logic [1:0][511:0]               mask
);

  logic       active;
  logic [1:0] ready;
  logic [1:0] step_test;
  logic [1:0] step_hit;
  logic [1:0] commit;
  logic       active_tests;
  logic       active_stays;

  // Instantiate the active and standby lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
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

  // Step the active lane, or the standby lane in a cycle without a test
  // When the active ray leaves, ends or has no step to make, the standby ray
  // commits its prepared step in the same cycle, so the engine loses no cycle.
  // A standby step that tests no voxel commits at once, so a visit of one
  // voxel costs the engine no cycle.
  assign active_tests = ready[active] && step_test[active];
  assign commit[0]    = ready[0] && (!active || !active_tests || !step_test[0]);
  assign commit[1]    = ready[1] && (active || !active_tests || !step_test[1]);
  assign test         = active_tests || (commit[!active] && step_test[!active]);

  // Keep the active lane while it walks, else turn to the other lane
  assign active_stays = active_tests && !step_hit[active];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!active_stays) begin
      active <= !active;
    end
  end

endmodule
