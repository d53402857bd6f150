// Restart pipeline

module vtu_restart
  import vtu_pkg::*;
#(
  parameter int LANES = ENGINE_LANES * ENGINES
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic                                 read_valid,
  input  logic [RAY_ID_BITS-1:0]               read_ray,
  input  logic [TAG_BITS-1:0]                  read_tag,
  input  logic [FIX_BITS-1:0]                  read_t_max,
  input  logic [FIX_BITS-1:0]                  read_t_end,
  input  logic [2:0][FIX_BITS-1:0]             read_inv_dir,
  input  dda_state_t                           read_state,
  input  logic [NODE_ADDR_BITS-1:0]            read_lower,
  input  logic [NODE_ADDR_BITS-1:0]            read_leaf,
  input  logic                                 read_leaf_retry,
  input  logic                                 read_answer,
  input  logic [NODE_ADDR_BITS-1:0]            answer_node,
  output logic                                 read_taken,
  output logic                                 pipe_ready,

  output logic [RAY_ID_BITS-1:0]               query_ray,
  input  logic                                 query_hold,
  input  logic                                 query_leaf,
  input  logic [SLOT_BITS-1:0]                 query_slot,

  input  logic [LANES-1:0]                     lane_empty,
  input  logic [LANES-1:0]                     lane_idle,
  input  logic [LANES-1:0]                     lane_leaving,
  input  logic [LANES-1:0]                     lane_lost,
  input  logic [LANES-1:0]                     lane_tried,
  input  logic [LANES-1:0][RAY_ID_BITS-1:0]    lane_ray,
  input  logic [LANES-1:0][TAG_BITS-1:0]       lane_tag,
  input  logic [LANES-1:0][FIX_BITS-1:0]       lane_t_max,
  input  logic [LANES-1:0][FIX_BITS-1:0]       lane_t_end,
  input  logic [LANES-1:0][2:0][FIX_BITS-3:0]  lane_tdelta,
  input  logic [LANES-1:0][2:0]                lane_negative,
  input  dda_state_t [LANES-1:0]               lane_state,
  input  logic [LANES-1:0][NODE_ADDR_BITS-1:0] lane_lower,
  output logic [LANES-1:0]                     lane_take,

  output logic [LANES-1:0]                     load,
  output logic [RAY_ID_BITS-1:0]               load_ray,
  output logic [TAG_BITS-1:0]                  load_tag,
  output logic [FIX_BITS-1:0]                  load_t_max,
  output logic [FIX_BITS-1:0]                  load_t_end,
  output logic [2:0][FIX_BITS-3:0]             load_tdelta,
  output logic [2:0]                           load_negative,
  output dda_state_t                           load_state,
  output logic [NODE_ADDR_BITS-1:0]            load_lower,
  output logic [LANES-1:0]                     mask_load,
  output logic [63:0]                          plane_data,
  output logic                                 first_active,

  output logic [NODE_ADDR_BITS-1:0]            lower_hash_node,
  input  logic [4:0]                           lower_hash_slot,
  input  logic                                 lower_early_equal,
  output logic                                 lower_read,
  output logic [4:0]                           lower_read_slot,
  output logic [2:0]                           lower_read_word,
  input  logic [NODE_BASE_LSB+NODE_ADDR_BITS-1:0] lower_read_data,
  output logic [4:0]                           lower_lookup_slot,
  output logic [4:0]                           next_lower_slot,
  output logic [NODE_ADDR_BITS-1:0]            lower_lookup_node,
  output logic                                 lower_equal,
  input  logic                                 lower_hit,
  input  logic                                 lower_pending,
  input  logic                                 lower_filling,
  output logic                                 lower_allocate,

  output logic [NODE_ADDR_BITS-1:0]            leaf_node,
  output logic [SLOT_BITS-1:0]                 leaf_early_slot,
  output logic [NODE_ADDR_BITS+2:0]            leaf_early_key,
  input  logic                                 leaf_early_equal,
  output logic [NODE_ADDR_BITS+2:0]            leaf_key,
  output logic [SLOT_BITS-1:0]                 leaf_slot,
  output logic [SLOT_BITS-1:0]                 next_leaf_slot,
  output logic                                 leaf_equal,
  input  logic                                 leaf_hit,
  input  logic                                 leaf_pending,
  input  logic                                 leaf_filling,
  output logic                                 leaf_allocate,
  output logic                                 leaf_read,
  output logic [SLOT_BITS-1:0]                 leaf_read_slot,
  input  logic [511:0]                         leaf_read_data,

  input  logic                                 lower_force,
  input  logic                                 leaf_force,
  output logic                                 lower_wanted,
  output logic                                 leaf_wanted,
  input  logic                                 miss_room,
  input  logic                                 held_lower,
  input  logic                                 held_leaf,
  output logic                                 hold_lower_set,
  output logic                                 hold_leaf_set,
  output logic [RAY_ID_BITS-1:0]               hold_lower_ray,
  output logic [RAY_ID_BITS-1:0]               hold_leaf_ray,
  output logic                                 release_lower,
  output logic                                 release_leaf,
  output logic [RAY_ID_BITS-1:0]               release_leaf_ray,

  input  logic                                 claim_owned,
  input  logic [RAY_ID_BITS-1:0]               claim_ray,
  input  logic                                 claim_leaf,
  input  logic [SLOT_BITS-1:0]                 claim_slot,
  output logic                                 resolve_lower,
  output logic                                 resolve_lower_defer,
  output logic                                 resolve_leaf,
  output logic                                 resolve_leaf_defer,

  output logic                                 exit_valid,
  output logic [RAY_ID_BITS-1:0]               exit_ray,
  output logic [FIX_BITS-1:0]                  exit_t_max,
  output dda_state_t                           exit_state,
  output logic [NODE_ADDR_BITS-1:0]            exit_lower,
  output logic [NODE_ADDR_BITS-1:0]            exit_leaf,
  output logic                                 exit_leaf_retry,
  output logic                                 exit_park,
  output logic                                 exit_defer,
  output logic                                 exit_cell,

  output logic                                 busy
);

  localparam logic [1:0] MODE_LOWER       = 2'd0;
  localparam logic [1:0] MODE_LEAF_LOOKUP = 2'd1;
  localparam logic [1:0] MODE_LEAF_DIRECT = 2'd2;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int OFFSET_BITS = 15;

  // ray in flight
  typedef struct packed {
    logic [RAY_ID_BITS-1:0]     ray;
    logic [TAG_BITS-1:0]        tag;
    logic [FIX_BITS-1:0]        t_max;
    logic [FIX_BITS-1:0]        t_end;
    logic [2:0][FIX_BITS-3:0]   tdelta;
    logic [2:0]                 negative;
    dda_state_t                 state;
    logic [NODE_ADDR_BITS-1:0]  lower;
    logic [NODE_ADDR_BITS-1:0]  leaf;
    logic [1:0]                 mode;
    logic [SLOT_BITS-1:0]       leaf_slot;
    logic                       exit_park;
    logic                       exit_defer;
    logic                       exit_cell;
    logic                       leaf_retry;
  } flight_t;

  // entry
  flight_t                  entrant_store;
  flight_t                  entrant;
  logic                     lane_wants;
  logic [LANE_BITS-1:0]     lane_pick;
  logic                     store_wants;
  logic                     store_first;
  logic                     store_chosen;
  logic                     take_store;
  logic                     take_lane;
  logic                     entry_open;
  logic [SLOT_BITS-1:0]     leaf_place;

  // stages 2 to 5
  logic                     p2_valid;
  flight_t                  p2;
  logic                     p2_data;
  logic                     p2_holder;
  logic [4:0]               p2_lower_slot;
  logic                     p2_lower_equal;
  logic                     clk_p2;
  logic                     p3_valid;
  flight_t                  p3;
  logic [NODE_BASE_LSB+NODE_ADDR_BITS-1:0] p3_word;
  logic                     clk_p3;
  logic                     p4_valid;
  flight_t                  p4;
  logic [OFFSET_BITS:0]     p4_partial;
  logic [6:0]               p4_below;
  logic [NODE_ADDR_BITS-OFFSET_BITS-1:0] p4_base_high;
  logic [NODE_ADDR_BITS-OFFSET_BITS-1:0] p4_base_high_next;
  logic                     p4_leaf_equal;
  logic [OFFSET_BITS:0]     leaf_low;
  logic                     clk_p4;
  logic                     p5_valid;
  flight_t                  p5;
  logic                     clk_p5;
  logic                     p6_valid;
  logic [LANE_BITS-1:0]     p6_lane;
  logic [8:0]               p6_bit;

  logic                     advance2;
  logic                     advance3;
  logic                     advance4;
  logic                     advance5;
  logic                     free3;
  logic                     free4;
  logic                     free5;

  // stage 2 decision
  logic                     lookup2;
  logic                     claimed2;
  logic                     hit2;
  logic                     park2;
  logic                     allocate2;
  logic                     defer2;
  logic                     stall2;
  flight_t                  next3;

  // stage 3 count
  logic [5:0]               child_bit;
  logic [63:0]              child_mask;
  logic                     child_present;
  logic [63:0]              below;
  logic [6:0]               below_count;
  logic [NODE_COUNT_BITS-1:0] earlier_count;
  flight_t                  next4;

  // stage 4 decision
  logic                     lookup4;
  logic [NODE_ADDR_BITS-1:0] leaf_address;
  logic                     claimed4;
  logic                     window4;
  logic                     hit4;
  logic                     park4;
  logic                     allocate4;
  logic                     defer4;
  logic                     stall4;
  flight_t                  next5;

  // stage 5 lane choice
  logic                     lane_found;
  logic [LANE_BITS-1:0]     lane_choice;
  logic                     to_lane;

  // Prepare a ray from the ray store
  assign query_ray = read_ray;

  always_comb begin
    entrant_store            = '0;
    entrant_store.ray        = read_ray;
    entrant_store.tag        = read_tag;
    entrant_store.t_max      = read_t_max;
    entrant_store.t_end      = read_t_end;
    for (int a = 0; a < 3; a++) begin
      logic [FIX_BITS-1:0] magnitude;
      magnitude = read_inv_dir[a][FIX_BITS-1] ? -read_inv_dir[a] : read_inv_dir[a];
      entrant_store.tdelta[a]   = (FIX_BITS-2)'(magnitude >> 2);
      entrant_store.negative[a] = read_inv_dir[a][FIX_BITS-1];
    end
    entrant_store.state      = read_state;
    entrant_store.lower      = read_answer ? answer_node : read_lower;
    entrant_store.leaf       = read_leaf;
    entrant_store.leaf_slot  = query_slot;
    entrant_store.mode       = MODE_LOWER;
    if (query_hold && query_leaf) begin
      entrant_store.mode = MODE_LEAF_DIRECT;
    end else if (read_leaf_retry) begin
      entrant_store.mode = MODE_LEAF_LOOKUP;
    end
  end

  // Pick a leaving lane that keeps its lower node, in its first cycle out
  always_comb begin
    lane_wants = 1'b0;
    lane_pick  = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_leaving[l] && !lane_lost[l] && !lane_tried[l]) begin
        lane_wants = 1'b1;
        lane_pick  = LANE_BITS'(l);
      end
    end
  end

  // Arbitrate for the entry and the lower-node SRAM
  // A lane that loses is written back by the slice; a store read that loses is
  // read again later, and wins the next contest. The choice between the two
  // does not wait for the entry to open, so the entrant's lower tag match
  // starts from registers and the ray-store read.
  assign store_wants  = read_valid;
  assign store_chosen = store_wants && (store_first || !lane_wants);
  assign entry_open   = (!p2_valid || advance2) && !lower_force;
  assign take_store   = entry_open && store_chosen;
  assign take_lane    = entry_open && lane_wants && !take_store;
  assign read_taken   = take_store;
  assign pipe_ready   = !(p2_valid && p3_valid);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_take[l] = take_lane && lane_pick == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_first <= 1'b0;
    end else if (store_wants) begin
      store_first <= !take_store;
    end
  end

  always_comb begin
    entrant          = entrant_store;
    if (!store_chosen) begin
      entrant          = '0;
      entrant.ray      = lane_ray[lane_pick];
      entrant.tag      = lane_tag[lane_pick];
      entrant.t_max    = lane_t_max[lane_pick];
      entrant.t_end    = lane_t_end[lane_pick];
      entrant.tdelta   = lane_tdelta[lane_pick];
      entrant.negative = lane_negative[lane_pick];
      entrant.state    = lane_state[lane_pick];
      entrant.lower    = lane_lower[lane_pick];
      entrant.mode     = MODE_LOWER;
    end
  end

  // Tell the fill path which ports a restart may take this cycle
  // Both come from registers, so a fill word's wait does not hang on the
  // pipeline's own decisions.
  assign lower_wanted = store_wants || lane_wants || p2_valid && p2.mode == MODE_LOWER;
  assign leaf_wanted  = p5_valid && to_lane;

  // Place the entrant's leaf by its position: the leaf's x, y and z within a
  // block of 4 x 4 x 4 leaves, folded with the lower node's slot
  // Every leaf of such a block gets its own slot, and the slot is known before
  // stage 4 adds the child base, so only the tag match waits for the sum.
  assign leaf_place = {entrant.state.voxel[2][4:3], entrant.state.voxel[1][4:3], entrant.state.voxel[0][4:3]}
                      ^ {lower_hash_slot, 1'b0};

  // Read the lower-node word for the entrant, or again for a held stage 2
  assign lower_hash_node = entrant.lower;
  always_comb begin
    lower_read      = 1'b0;
    lower_read_slot = lower_hash_slot;
    lower_read_word = entrant.state.voxel[2][5:3];
    if (p2_valid && !advance2) begin
      lower_read      = p2.mode == MODE_LOWER && !lower_force;
      lower_read_slot = p2_lower_slot;
      lower_read_word = p2.state.voxel[2][5:3];
    end else if (take_store || take_lane) begin
      lower_read = entrant.mode == MODE_LOWER;
    end
  end

  // Stage 2: register the entrant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_data  <= 1'b0;
    end else begin
      if (take_store || take_lane) begin
        p2_valid <= 1'b1;
      end else if (advance2) begin
        p2_valid <= 1'b0;
      end
      p2_data <= lower_read;
    end
  end

  vtu_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (take_store || take_lane),
    .test_enable (test_enable),
    .clk_gated   (clk_p2)
  );

  always_ff @(posedge clk_p2) begin
    p2        <= entrant;
    p2_holder <= take_store && query_hold && !query_leaf;
    p2_lower_slot <= lower_hash_slot;
    p2_lower_equal <= lower_early_equal;
    if (entrant.mode != MODE_LEAF_DIRECT) begin
      p2.leaf_slot <= leaf_place;
    end
  end

  // Tell the miss unit which lower slot stage 2 holds next
  assign next_lower_slot = take_store || take_lane ? lower_hash_slot : p2_lower_slot;

  // Stage 2: look up the lower slot while the word arrives
  // The tag was matched as the ray entered, and only stage 2 allocates a lower
  // slot, as it advances, so the match holds while the stage waits. A lookup
  // waits whenever the miss queue is short of room, so that the stall does not
  // depend on the tag match.
  assign lower_lookup_slot = p2_lower_slot;
  assign lower_lookup_node = p2.lower;
  assign lower_equal       = p2_lower_equal;
  assign lookup2   = p2_valid && p2.mode == MODE_LOWER;
  assign claimed2  = claim_owned && !claim_leaf && claim_slot[4:0] == p2_lower_slot && claim_ray != p2.ray;
  assign hit2      = lower_hit && (!claimed2 || p2_holder);
  assign park2     = !hit2 && (lower_pending || !lower_filling && !held_lower && !claimed2 && !lower_hit);
  assign allocate2 = !hit2 && !lower_pending && !lower_filling && !held_lower && !claimed2 && !lower_hit;
  assign defer2    = !hit2 && !park2;
  assign stall2    = lookup2 && (!p2_data || !miss_room);
  assign advance2  = p2_valid && free3 && !stall2;

  assign lower_allocate  = advance2 && lookup2 && allocate2;
  assign hold_lower_set  = advance2 && lookup2 && park2;
  assign hold_lower_ray  = p2.ray;
  assign release_lower   = advance2 && lookup2 && hit2 && p2_holder;
  assign resolve_lower   = advance2 && lookup2;
  assign resolve_lower_defer = defer2;

  always_comb begin
    next3 = p2;
    if (lookup2) begin
      next3.exit_park  = park2;
      next3.exit_defer = defer2;
    end
  end

  // Stage 3: register the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (advance2) begin
      p3_valid <= 1'b1;
    end else if (advance3) begin
      p3_valid <= 1'b0;
    end
  end

  vtu_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (advance2),
    .test_enable (test_enable),
    .clk_gated   (clk_p3)
  );

  always_ff @(posedge clk_p3) begin
    p3      <= next3;
    p3_word <= lower_read_data;
  end

  assign free3    = !p3_valid || advance3;
  assign advance3 = p3_valid && free4;

  // Stage 3: count the set bits below the child's bit
  assign child_bit     = {p3.state.voxel[1][5:3], p3.state.voxel[0][5:3]};
  assign child_mask    = p3_word[NODE_MASK_LSB +: 64];
  assign child_present = child_mask[child_bit];
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      below[b] = child_mask[b] && 6'(b) < child_bit;
    end
  end

  assign below_count   = 7'($countones(below));
  assign earlier_count = p3_word[NODE_COUNT_LSB +: NODE_COUNT_BITS];

  always_comb begin
    next4 = p3;
    if (p3.mode == MODE_LOWER && !p3.exit_park && !p3.exit_defer) begin
      next4.exit_cell = !child_present;
    end
  end

  // Stage 4: register the base plus 5 times the earlier count, and the bits below
  // The two sums run beside the popcount, so stage 4 adds only 5 times its result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else if (advance3) begin
      p4_valid <= 1'b1;
    end else if (advance4) begin
      p4_valid <= 1'b0;
    end
  end

  vtu_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (advance3),
    .test_enable (test_enable),
    .clk_gated   (clk_p4)
  );

  always_ff @(posedge clk_p4) begin
    p4        <= next4;
    p4_partial        <= (OFFSET_BITS+1)'(p3_word[NODE_BASE_LSB +: OFFSET_BITS])
                         + (OFFSET_BITS+1)'({earlier_count, 2'b00}) + (OFFSET_BITS+1)'(earlier_count);
    p4_below          <= below_count;
    p4_base_high      <= p3_word[NODE_BASE_LSB + OFFSET_BITS +: NODE_ADDR_BITS - OFFSET_BITS];
    p4_base_high_next <= p3_word[NODE_BASE_LSB + OFFSET_BITS +: NODE_ADDR_BITS - OFFSET_BITS] + 1'b1;
    p4_leaf_equal     <= leaf_early_equal;
  end

  assign free4 = !p4_valid || advance4;

  // Tell the miss unit which leaf slot stage 4 holds next
  assign next_leaf_slot = advance3 ? p3.leaf_slot : p4.leaf_slot;

  // Stage 3: match the leaf tag for stage 4
  // Only stage 4 allocates a leaf slot, as it advances, so the match holds while
  // stage 4 waits.
  assign leaf_early_slot = p3.leaf_slot;
  assign leaf_early_key  = {p3.lower, p3.state.voxel[2][5], p3.state.voxel[1][5], p3.state.voxel[0][5]};

  // Stage 4: add the child base and look up the leaf slot
  // The leaf's address goes only to the miss request and the ray record; the
  // tag match used the lower node and the leaf's place, known a stage earlier.
  // Only the low bits are added here, and their carry picks the high part.
  assign leaf_low     = p4_partial + (OFFSET_BITS+1)'({p4_below, 2'b00}) + (OFFSET_BITS+1)'(p4_below);
  assign leaf_address = p4.mode != MODE_LOWER ? p4.leaf
                      : {leaf_low[OFFSET_BITS] ? p4_base_high_next : p4_base_high, leaf_low[OFFSET_BITS-1:0]};
  assign leaf_node    = leaf_address;
  assign lookup4      = p4_valid && p4.mode != MODE_LEAF_DIRECT
                        && !p4.exit_park && !p4.exit_defer && !p4.exit_cell;
  assign leaf_slot    = p4.leaf_slot;
  assign leaf_equal   = p4_leaf_equal;
  assign leaf_key     = {p4.lower, p4.state.voxel[2][5], p4.state.voxel[1][5], p4.state.voxel[0][5]};
  assign claimed4     = claim_owned && claim_leaf && claim_slot == p4.leaf_slot && claim_ray != p4.ray;
  assign window4      = p5_valid && !p5.exit_park && !p5.exit_defer && !p5.exit_cell && p5.leaf_slot == p4.leaf_slot;
  assign hit4         = leaf_hit && !claimed4;
  assign park4        = !hit4 && (leaf_pending || !leaf_filling && !held_leaf && !claimed4 && !window4 && !leaf_hit);
  assign allocate4    = !hit4 && !leaf_pending && !leaf_filling && !held_leaf && !claimed4 && !window4 && !leaf_hit;
  assign defer4       = !hit4 && !park4;
  assign stall4       = lookup4 && !miss_room;
  assign advance4     = p4_valid && free5 && !stall4;

  assign leaf_allocate      = advance4 && lookup4 && allocate4;
  assign hold_leaf_set      = advance4 && lookup4 && park4;
  assign hold_leaf_ray      = p4.ray;
  assign resolve_leaf       = advance4 && lookup4;
  assign resolve_leaf_defer = defer4;

  always_comb begin
    next5 = p4;
    if (lookup4) begin
      next5.leaf       = leaf_address;
      next5.exit_park  = park4;
      next5.exit_defer = defer4;
      next5.leaf_retry = 1'b1;
    end
  end

  // Stage 5: register the ray and its leaf slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else if (advance4) begin
      p5_valid <= 1'b1;
    end else if (advance5) begin
      p5_valid <= 1'b0;
    end
  end

  vtu_clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (advance4),
    .test_enable (test_enable),
    .clk_gated   (clk_p5)
  );

  always_ff @(posedge clk_p5) begin
    p5 <= next5;
  end

  assign free5 = !p5_valid || advance5;

  // Stage 5: find an empty lane, an idle engine's first
  always_comb begin
    lane_found  = 1'b0;
    lane_choice = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_empty[l]) begin
        lane_found  = 1'b1;
        lane_choice = LANE_BITS'(l);
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_empty[l] && lane_idle[l]) begin
        lane_choice = LANE_BITS'(l);
      end
    end
  end

  // Stage 5: read the leaf masks into the lane, or write the ray back
  assign to_lane  = !p5.exit_park && !p5.exit_defer && !p5.exit_cell;
  assign advance5 = p5_valid && (!to_lane || lane_found && !leaf_force);

  assign leaf_read      = p5_valid && to_lane && lane_found && !leaf_force;
  assign leaf_read_slot = p5.leaf_slot;
  assign release_leaf     = leaf_read && p5.mode == MODE_LEAF_DIRECT;
  assign release_leaf_ray = p5.ray;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      load[l] = leaf_read && lane_choice == LANE_BITS'(l);
    end
  end

  assign load_ray      = p5.ray;
  assign load_tag      = p5.tag;
  assign load_t_max    = p5.t_max;
  assign load_t_end    = p5.t_end;
  assign load_tdelta   = p5.tdelta;
  assign load_negative = p5.negative;
  assign load_state    = p5.state;
  assign load_lower    = p5.lower;

  assign exit_valid      = p5_valid && !to_lane;
  assign exit_ray        = p5.ray;
  assign exit_t_max      = p5.t_max;
  assign exit_state      = p5.state;
  assign exit_lower      = p5.lower;
  assign exit_leaf       = p5.leaf;
  assign exit_leaf_retry = p5.leaf_retry;
  assign exit_park       = p5.exit_park;
  assign exit_defer      = p5.exit_defer;
  assign exit_cell       = p5.exit_cell;

  // Stage 6: load the mask and test the first voxel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= leaf_read;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_read) begin
      p6_lane <= lane_choice;
      p6_bit  <= {p5.state.voxel[2][2:0], p5.state.voxel[1][2:0], p5.state.voxel[0][2:0]};
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mask_load[l] = p6_valid && p6_lane == LANE_BITS'(l);
    end
  end

  // Select the first voxel's z-plane for the lane and test the voxel in it
  assign plane_data   = leaf_read_data[64*p6_bit[8:6] +: 64];
  assign first_active = plane_data[p6_bit[5:0]];

  assign busy = p2_valid || p3_valid || p4_valid || p5_valid || p6_valid;

endmodule
