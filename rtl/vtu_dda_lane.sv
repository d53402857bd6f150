// DDA lane

module vtu_dda_lane
  import vtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      load,
  input  logic [RAY_ID_BITS-1:0]    load_ray,
  input  logic [TAG_BITS-1:0]       load_tag,
  input  logic [FIX_BITS-1:0]       load_t_max,
  input  logic [FIX_BITS-1:0]       load_t_end,
  input  logic [2:0][FIX_BITS-3:0]  load_tdelta,
  input  logic [2:0]                load_negative,
  input  dda_state_t                load_state,
  input  logic [NODE_ADDR_BITS-1:0] load_lower,
  input  logic [VALUE_BITS-1:0]     load_value_base,

  input  logic                      mask_load,
  input  logic [511:0]              mask_data,
  input  logic [63:0]               plane_data,
  input  logic                      first_active,

  input  logic                      commit,
  input  logic                      clear,

  output logic                      empty,
  output logic                      ready,
  output logic                      finished,
  output logic                      finished_miss,
  output logic                      leaving,
  output logic                      leaving_lost,

  output logic                      step_test,
  output logic                      step_hit,

  output logic [RAY_ID_BITS-1:0]    ray,
  output logic [TAG_BITS-1:0]       tag,
  output logic [FIX_BITS-1:0]       t_max,
  output logic [FIX_BITS-1:0]       t_end,
  output logic [2:0][FIX_BITS-3:0]  tdelta,
  output logic [2:0]                negative,
  output dda_state_t                state,
  output logic [NODE_ADDR_BITS-1:0] lower,
  output logic [VALUE_BITS-1:0]     value_base,
  output logic [511:0]              mask
);

  localparam logic [2:0] LANE_EMPTY   = 3'd0;
  localparam logic [2:0] LANE_LOADING = 3'd1;
  localparam logic [2:0] LANE_READY   = 3'd2;
  localparam logic [2:0] LANE_HIT     = 3'd3;
  localparam logic [2:0] LANE_MISS    = 3'd4;
  localparam logic [2:0] LANE_LEAVE   = 3'd5;
  localparam logic [2:0] LANE_LOST    = 3'd6;

  localparam logic [FIX_BITS-1:0]   T_INF = '1;
  localparam logic [COORD_BITS-1:0] COORD_LAST = '1;

  // Compare two crossing times as a tree of 4-bit groups
  // Written out because a carry chain of 24 stages does not fit beside the
  // lookups and the commit in one cycle.
  function automatic logic at_most(input logic [FIX_BITS-1:0] left, input logic [FIX_BITS-1:0] right);
    localparam int GROUPS = FIX_BITS / 4;
    logic [GROUPS-1:0] less;
    logic [GROUPS-1:0] equal;
    logic              result;
    for (int g = 0; g < GROUPS; g++) begin
      less[g]  = left[4*g +: 4] < right[4*g +: 4];
      equal[g] = left[4*g +: 4] == right[4*g +: 4];
    end
    result = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      result = less[g] || equal[g] && result;
    end
    return result;
  endfunction

  logic [2:0]                 status;
  logic                       clk_const;
  logic                       clk_mask;
  logic                       clk_state;
  logic                       clk_plane;
  logic [63:0]                plane;
  logic [63:0]                next_plane;
  logic [2:0]                 next_z;
  logic [5:0]                 row_bit;

  logic                       tmax_x_first_y;
  logic                       tmax_x_first_z;
  logic                       tmax_y_first_z;
  logic [2:0]                 axis;
  logic [2:0]                 past_end;
  logic [2:0]                 at_face;
  logic [2:0]                 leaf_edge;
  logic [2:0]                 lower_edge;
  logic [2:0]                 candidate_active;
  logic [2:0][COORD_BITS-1:0] next_coord;
  logic [2:0][FIX_BITS-1:0]   next_tmax;
  logic                       step_miss;
  logic                       step_leave;
  logic                       step_lost;
  dda_state_t                 next_state;

  // Decode the status
  assign empty         = status == LANE_EMPTY;
  assign ready         = status == LANE_READY;
  assign finished      = status == LANE_HIT || status == LANE_MISS;
  assign finished_miss = status == LANE_MISS;
  assign leaving       = status == LANE_LEAVE || status == LANE_LOST;
  assign leaving_lost  = status == LANE_LOST;

  // Pick the axis that crosses first, ties to x, then y, then z
  assign tmax_x_first_y = at_most(state.tmax[0], state.tmax[1]);
  assign tmax_x_first_z = at_most(state.tmax[0], state.tmax[2]);
  assign tmax_y_first_z = at_most(state.tmax[1], state.tmax[2]);
  assign axis[0] = tmax_x_first_y && tmax_x_first_z;
  assign axis[1] = !tmax_x_first_y && tmax_y_first_z;
  assign axis[2] = !tmax_x_first_z && !tmax_y_first_z;

  // Prepare the advance on every axis
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [FIX_BITS:0] sum;
      past_end[a]   = at_most(t_end, state.tmax[a]);
      at_face[a]    = negative[a] ? state.voxel[a] == '0 : state.voxel[a] == COORD_LAST;
      leaf_edge[a]  = negative[a] ? state.voxel[a][2:0] == 3'd0 : state.voxel[a][2:0] == 3'd7;
      lower_edge[a] = negative[a] ? state.voxel[a][5:0] == 6'd0 : state.voxel[a][5:0] == 6'd63;
      next_coord[a] = negative[a] ? state.voxel[a] - COORD_BITS'(1) : state.voxel[a] + COORD_BITS'(1);
      sum           = {1'b0, state.tmax[a]} + (FIX_BITS+1)'(tdelta[a]);
      next_tmax[a]  = sum[FIX_BITS] ? T_INF : sum[FIX_BITS-1:0];
    end
  end

  // Look up the three candidate voxels while the minimum is chosen
  // The lane keeps the z-plane of its voxel, so the x and y candidates come from
  // it and only the z candidate needs the next plane of the mask.
  assign next_z     = next_coord[2][2:0];
  assign next_plane = mask[64*next_z +: 64];
  assign row_bit    = {state.voxel[1][2:0], state.voxel[0][2:0]};

  assign candidate_active[0] = plane[{state.voxel[1][2:0], next_coord[0][2:0]}];
  assign candidate_active[1] = plane[{next_coord[1][2:0], state.voxel[0][2:0]}];
  assign candidate_active[2] = next_plane[row_bit];

  // Classify the step
  assign step_miss  = |(axis & (past_end | at_face));
  assign step_leave = !step_miss && |(axis & leaf_edge);
  assign step_lost  = |(axis & lower_edge);
  assign step_test  = !step_miss && !step_leave;
  assign step_hit   = step_test && |(axis & candidate_active);

  // Advance the walk state on the chosen axis
  always_comb begin
    next_state = state;
    for (int a = 0; a < 3; a++) begin
      if (axis[a]) begin
        next_state.t        = state.tmax[a];
        next_state.voxel[a] = next_coord[a];
        next_state.tmax[a]  = next_tmax[a];
      end
    end
  end

  // Track the lane's ray
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= LANE_EMPTY;
    end else if (clear) begin
      status <= LANE_EMPTY;
    end else if (load) begin
      status <= LANE_LOADING;
    end else if (mask_load) begin
      status <= first_active ? LANE_HIT : LANE_READY;
    end else if (commit) begin
      if (step_miss) begin
        status <= LANE_MISS;
      end else if (step_leave) begin
        status <= step_lost ? LANE_LOST : LANE_LEAVE;
      end else if (step_hit) begin
        status <= LANE_HIT;
      end
    end
  end

  // Load the ray's constants
  vtu_clock_gate u_const_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .clk_gated   (clk_const)
  );

  always_ff @(posedge clk_const) begin
    ray        <= load_ray;
    tag        <= load_tag;
    t_max      <= load_t_max;
    t_end      <= load_t_end;
    tdelta     <= load_tdelta;
    negative   <= load_negative;
    lower      <= load_lower;
    value_base <= load_value_base;
  end

  // Load the leaf mask
  vtu_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_load),
    .test_enable (test_enable),
    .clk_gated   (clk_mask)
  );

  always_ff @(posedge clk_mask) begin
    mask <= mask_data;
  end

  // Load or advance the walk state
  // The gate opens for any ready lane because the commit of a standby lane
  // arrives late in the cycle; the commit itself selects the data.
  vtu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load || status == LANE_READY),
    .test_enable (test_enable),
    .clk_gated   (clk_state)
  );

  always_ff @(posedge clk_state) begin
    if (load) begin
      state <= load_state;
    end else if (commit) begin
      state <= next_state;
    end
  end

  // Keep the z-plane of the walk's voxel
  vtu_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (mask_load || status == LANE_READY),
    .test_enable (test_enable),
    .clk_gated   (clk_plane)
  );

  always_ff @(posedge clk_plane) begin
    if (mask_load) begin
      plane <= plane_data;
    end else if (commit && axis[2]) begin
      plane <= next_plane;
    end
  end

endmodule
