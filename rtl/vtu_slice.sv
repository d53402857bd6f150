// Traversal slice
module vtu_slice
  import vtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                scan_out,

  input  logic                      ray_in_valid,
  input  logic [RAY_BITS-1:0]       ray_in_data,
  output logic                      ray_in_credit,

  output logic                      hit_out_valid,
  output logic [HIT_BITS-1:0]       hit_out_data,
  input  logic                      hit_out_credit,

  output logic                      desc_req_valid,
  output logic [RAY_ID_BITS-1:0]    desc_req_ray,
  output logic [3*COORD_BITS-1:0]   desc_req_voxel,
  input  logic                      desc_rsp_valid,
  input  logic [RAY_ID_BITS-1:0]    desc_rsp_ray,
  input  logic                      desc_rsp_empty,
  input  logic                      desc_rsp_level,
  input  logic [NODE_ADDR_BITS-1:0] desc_rsp_node,

  output logic                      miss_req_valid,
  output logic                      miss_req_leaf,
  output logic [SLOT_BITS-1:0]      miss_req_slot,
  output logic [NODE_ADDR_BITS-1:0] miss_req_node,
  input  logic                      miss_req_credit,

  input  logic                      fill_valid,
  input  logic                      fill_leaf,
  input  logic [SLOT_BITS-1:0]      fill_slot,
  input  logic [2:0]                fill_word,
  input  logic [WORD_BITS-1:0]      fill_data,
  output logic                      fill_credit,

  input  logic                      flush,
  output logic                      busy,
  output logic [2:0]                steps
);

  localparam int LANES = ENGINE_LANES * ENGINES;
  localparam int SOURCES = LANES + 2;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int SKIP_ENTRIES = 4;
  localparam int SETUP_UNITS = ENGINES;
  localparam int SETUP_BITS = SETUP_UNITS > 1 ? $clog2(SETUP_UNITS) : 1;

  logic                              reset_n;
  logic                              test_enable;

  // boundary inputs
  logic                              arrive_valid;
  logic [RAY_BITS-1:0]               arrive_data;
  logic                              clk_arrive;
  logic                              hit_credit_in;
  logic                              miss_credit_in;
  logic                              fill_in_valid;
  logic                              fill_in_leaf;
  logic [SLOT_BITS-1:0]              fill_in_slot;
  logic [2:0]                        fill_in_word;
  logic [WORD_BITS-1:0]              fill_in_data;
  logic                              clk_fill_in;
  logic                              flush_in;

  // ray store
  logic                              free_valid;
  logic [RAY_ID_BITS-1:0]            free_ray;
  logic                              wb_request;
  logic [RAY_ID_BITS-1:0]            wb_ray;
  logic [$clog2(LANES)-1:0]          wb_lane;
  logic                              wb_grant;
  logic                              skip_request;
  logic                              skip_descend;
  logic                              skip_grant;
  logic                              setup_request;
  logic                              setup_grant;
  logic                              claim_pick;
  logic [RAY_ID_BITS-1:0]            claim_pick_ray;
  logic                              claim_cancel;
  logic                              claim_free;
  logic                              claim_owned;
  logic [RAY_ID_BITS-1:0]            claim_ray;
  logic                              claim_leaf;
  logic [SLOT_BITS-1:0]              claim_slot;
  logic                              claim_owner_ready;
  logic                              pipe_ready;
  logic                              skip_ready;
  logic                              answer_pop;
  logic                              read_valid;
  logic [RAY_ID_BITS-1:0]            read_ray;
  logic                              read_pipe;
  logic                              read_descent;
  logic                              read_skip;
  logic                              read_setup;
  logic                              read_answer;
  logic [RAY_BITS-1:0]               read_raw;
  ray_const_t                        read_const;
  dda_state_t                        read_state;
  logic [NODE_ADDR_BITS-1:0]         read_lower;
  logic [NODE_ADDR_BITS-1:0]         read_leaf;
  logic                              read_leaf_retry;
  logic                              read_taken;
  logic                              pipe_taken;
  logic                              store_busy;

  // descent port
  logic                              descent_ready;
  logic                              answer_valid;
  logic [RAY_ID_BITS-1:0]            answer_ray;
  logic                              answer_empty;
  logic                              answer_level;
  logic [NODE_ADDR_BITS-1:0]         answer_node;
  logic                              descent_busy;

  // ray setup
  logic                              setup_in_ready;
  logic                              setup_out_valid;
  logic                              setup_out_ready;
  logic [RAY_ID_BITS-1:0]            setup_out_ray;
  ray_const_t                        setup_out_const;
  dda_state_t                        setup_out_state;
  logic                              setup_out_miss;
  logic [SETUP_BITS-1:0]             setup_take;
  logic [SETUP_BITS-1:0]             setup_turn;
  logic [SETUP_UNITS-1:0]            unit_in_ready;
  logic [SETUP_UNITS-1:0]            unit_out_valid;
  logic [SETUP_UNITS-1:0]            unit_out_ready;
  logic [SETUP_UNITS-1:0][RAY_ID_BITS-1:0] unit_out_ray;
  ray_const_t [SETUP_UNITS-1:0]      unit_out_const;
  dda_state_t [SETUP_UNITS-1:0]      unit_out_state;
  logic [SETUP_UNITS-1:0]            unit_out_miss;

  // cell exit with its side table
  logic                              skip_hold_valid;
  logic [RAY_ID_BITS-1:0]            skip_hold_ray;
  ray_const_t                        skip_hold_const;
  dda_state_t                        skip_hold_state;
  logic [1:0]                        skip_hold_level;
  logic                              clk_skip_hold;
  logic                              skip_load;
  logic                              skip_in_ready;
  logic                              skip_out_valid;
  logic                              skip_out_ready;
  logic [RAY_ID_BITS-1:0]            skip_out_ray;
  dda_state_t                        skip_out_state;
  logic                              skip_out_miss;
  logic [SKIP_ENTRIES-1:0]           side_valid;
  logic [SKIP_ENTRIES-1:0][RAY_ID_BITS-1:0]    side_ray;
  logic [SKIP_ENTRIES-1:0][FIX_BITS-1:0]       side_t_max;
  logic [SKIP_ENTRIES-1:0][TAG_BITS-1:0]       side_tag;
  logic [SKIP_ENTRIES-1:0][NODE_ADDR_BITS-1:0] side_lower;
  logic [SKIP_ENTRIES-1:0][2:0][5:0]           side_region;
  logic [SKIP_ENTRIES-1:0]           side_keep;
  logic [SKIP_ENTRIES-1:0]           clk_side;
  logic                              side_free;
  logic [1:0]                        side_new;
  logic [1:0]                        side_out;
  logic                              side_same_region;

  // engines and lanes
  logic [LANES-1:0]                     lane_load;
  logic [LANES-1:0]                     lane_mask_load;
  logic [LANES-1:0]                     lane_clear;
  logic [LANES-1:0]                     lane_empty;
  logic [LANES-1:0]                     lane_idle;
  logic [LANES-1:0]                     lane_finished;
  logic [LANES-1:0]                     lane_finished_miss;
  logic [LANES-1:0]                     lane_leaving;
  logic [LANES-1:0]                     lane_lost;
  logic [LANES-1:0]                     lane_take;
  logic [LANES-1:0]                     lane_tried;
  logic [LANES-1:0][RAY_ID_BITS-1:0]    lane_ray;
  logic [LANES-1:0][TAG_BITS-1:0]       lane_tag;
  logic [LANES-1:0][FIX_BITS-1:0]       lane_t_max;
  logic [LANES-1:0][FIX_BITS-1:0]       lane_t_end;
  logic [LANES-1:0][2:0][FIX_BITS-3:0]  lane_tdelta;
  logic [LANES-1:0][2:0]                lane_negative;
  dda_state_t [LANES-1:0]               lane_state;
  logic [LANES-1:0][NODE_ADDR_BITS-1:0] lane_lower;
  logic [LANES-1:0][VALUE_BITS-1:0]     lane_value_base;
  logic [LANES-1:0][511:0]              lane_mask;
  logic [ENGINES-1:0]                   engine_test;

  // restart load bus
  logic [RAY_ID_BITS-1:0]            load_ray;
  logic [TAG_BITS-1:0]               load_tag;
  logic [FIX_BITS-1:0]               load_t_max;
  logic [FIX_BITS-1:0]               load_t_end;
  logic [2:0][FIX_BITS-3:0]          load_tdelta;
  logic [2:0]                        load_negative;
  dda_state_t                        load_state;
  logic [NODE_ADDR_BITS-1:0]         load_lower;
  logic [63:0]                       plane_data;
  logic                              first_active;

  // restart exits
  logic                              exit_valid;
  logic [RAY_ID_BITS-1:0]            exit_ray;
  logic [FIX_BITS-1:0]               exit_t_max;
  dda_state_t                        exit_state;
  logic [NODE_ADDR_BITS-1:0]         exit_lower;
  logic [NODE_ADDR_BITS-1:0]         exit_leaf;
  logic                              exit_leaf_retry;
  logic                              exit_park;
  logic                              exit_defer;
  logic                              exit_cell;
  logic                              restart_busy;

  // restart to the caches and the miss unit
  logic [RAY_ID_BITS-1:0]            query_ray;
  logic                              query_hold;
  logic                              query_leaf;
  logic [SLOT_BITS-1:0]              query_slot;
  logic [NODE_ADDR_BITS-1:0]         lower_hash_node;
  logic [4:0]                        lower_hash_slot;
  logic                              lower_read;
  logic [4:0]                        lower_read_slot;
  logic [2:0]                        lower_read_word;
  // Node word bits 127:112 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]              lower_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                              lower_early_equal;
  logic [4:0]                        lower_lookup_slot;
  logic [4:0]                        next_lower_slot;
  logic [NODE_ADDR_BITS-1:0]         lower_lookup_node;
  logic                              lower_equal;
  logic                              lower_hit;
  logic                              lower_pending;
  logic                              lower_filling;
  logic                              lower_allocate;
  logic [LOWER_SLOTS-1:0]            lower_filling_slots;
  logic [NODE_ADDR_BITS-1:0]         leaf_node;
  logic [SLOT_BITS-1:0]              leaf_early_slot;
  logic [NODE_ADDR_BITS+2:0]         leaf_early_key;
  logic                              leaf_early_equal;
  logic [NODE_ADDR_BITS+2:0]         leaf_key;
  logic [SLOT_BITS-1:0]              leaf_slot;
  logic [SLOT_BITS-1:0]              next_leaf_slot;
  logic                              leaf_equal;
  logic                              leaf_hit;
  logic                              leaf_pending;
  logic                              leaf_filling;
  logic                              leaf_allocate;
  logic                              leaf_read;
  logic [SLOT_BITS-1:0]              leaf_read_slot;
  logic [511:0]                      leaf_read_data;
  logic [VALUE_BITS-1:0]             leaf_value_base;
  logic [LEAF_SLOTS-1:0]             leaf_filling_slots;
  logic                              lower_force;
  logic                              lower_wanted;
  logic                              leaf_wanted;
  logic                              leaf_force;
  logic                              miss_room;
  logic                              held_lower;
  logic                              held_leaf;
  logic                              hold_lower_set;
  logic                              hold_leaf_set;
  logic [RAY_ID_BITS-1:0]            hold_lower_ray;
  logic [RAY_ID_BITS-1:0]            hold_leaf_ray;
  logic                              release_lower;
  logic                              release_leaf;
  logic [RAY_ID_BITS-1:0]            release_leaf_ray;
  logic                              resolve_lower;
  logic                              resolve_lower_defer;
  logic                              resolve_leaf;
  logic                              resolve_leaf_defer;
  logic [RAY_SLOTS-1:0]              wake;
  logic [RAY_SLOTS-1:0]              woken;
  logic                              lower_fill_write;
  logic                              leaf_fill_write;
  logic [SLOT_BITS-1:0]              cache_fill_slot;
  logic [2:0]                        cache_fill_word;
  logic [WORD_BITS-1:0]              cache_fill_data;
  logic                              lower_fill_done;
  logic                              leaf_fill_done;
  logic                              miss_busy;

  // hit path
  logic [SOURCES-1:0]                source_request;
  logic [SOURCES-1:0]                source_grant;
  logic [SOURCE_BITS-1:0]            source_pointer;
  logic [SOURCE_BITS-1:0]            source_pick;
  logic                              source_found;
  logic                              stage_load;
  logic                              clk_stage;
  logic [RAY_ID_BITS-1:0]            pick_ray;
  logic                              pick_miss;
  logic [TAG_BITS-1:0]               pick_tag;
  logic [FIX_BITS-1:0]               pick_distance;
  logic [3*COORD_BITS-1:0]           pick_voxel;
  logic [511:0]                      pick_mask;
  logic [VALUE_BITS-1:0]             pick_value_base;
  logic                              hit_in_valid;
  logic                              hit_in_ready;
  logic [RAY_ID_BITS-1:0]            hit_in_ray;
  logic                              hit_in_miss;
  logic [TAG_BITS-1:0]               hit_in_tag;
  logic [FIX_BITS-1:0]               hit_in_distance;
  logic [3*COORD_BITS-1:0]           hit_in_voxel;
  logic [511:0]                      hit_in_mask;
  logic [VALUE_BITS-1:0]             hit_in_value_base;
  logic                              hit_out_ready;
  logic                              record_valid;
  logic [RAY_ID_BITS-1:0]            record_ray;
  logic [HIT_BITS-1:0]               record_data;
  logic [2:0]                        hit_credits;
  logic                              record_send;
  logic                              clk_hit_out;

  // counts
  logic                              first_test;
  logic [2:0]                        steps_now;
  logic [2:0]                        steps_last;

  // Register the reset and tie the scan ports, which are stitched in layout
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign test_enable = scan_en || test_mode;
  assign scan_out    = '0;

  // Capture the inputs at the boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrive_valid   <= 1'b0;
      hit_credit_in  <= 1'b0;
      miss_credit_in <= 1'b0;
      fill_in_valid  <= 1'b0;
      flush_in       <= 1'b0;
    end else begin
      arrive_valid   <= ray_in_valid;
      hit_credit_in  <= hit_out_credit;
      miss_credit_in <= miss_req_credit;
      fill_in_valid  <= fill_valid;
      flush_in       <= flush;
    end
  end

  vtu_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (ray_in_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_arrive)
  );

  always_ff @(posedge clk_arrive) begin
    arrive_data <= ray_in_data;
  end

  vtu_clock_gate u_fill_in_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_fill_in)
  );

  always_ff @(posedge clk_fill_in) begin
    fill_in_leaf <= fill_leaf;
    fill_in_slot <= fill_slot;
    fill_in_word <= fill_word;
    fill_in_data <= fill_data;
  end

  // Store the rays and schedule their next step
  vtu_ray_store u_ray_store (
    .clk               (clk),
    .rst_n             (reset_n),
    .arrive_valid      (arrive_valid),
    .arrive_data       (arrive_data),
    .free_valid        (free_valid),
    .free_ray          (free_ray),
    .exit_valid        (exit_valid),
    .exit_ray          (exit_ray),
    .exit_t_max        (exit_t_max),
    .exit_state        (exit_state),
    .exit_lower        (exit_lower),
    .exit_leaf         (exit_leaf),
    .exit_leaf_retry   (exit_leaf_retry),
    .exit_park         (exit_park),
    .exit_defer        (exit_defer),
    .exit_cell         (exit_cell),
    .wb_request        (wb_request),
    .wb_ray            (wb_ray),
    .wb_t_max          (lane_t_max[wb_lane]),
    .wb_state          (lane_state[wb_lane]),
    .wb_lower          (lane_lower[wb_lane]),
    .wb_descend        (lane_lost[wb_lane]),
    .wb_grant          (wb_grant),
    .skip_request      (skip_request),
    .skip_ray          (skip_out_ray),
    .skip_t_max        (side_t_max[side_out]),
    .skip_state        (skip_out_state),
    .skip_lower        (side_lower[side_out]),
    .skip_descend      (skip_descend),
    .skip_grant        (skip_grant),
    .setup_request     (setup_request),
    .setup_ray         (setup_out_ray),
    .setup_const       (setup_out_const),
    .setup_state       (setup_out_state),
    .setup_grant       (setup_grant),
    .wake              (wake),
    .woken             (woken),
    .claim_free        (claim_free),
    .claim_owned       (claim_owned),
    .claim_ray         (claim_ray),
    .claim_owner_ready (claim_owner_ready),
    .claim_pick        (claim_pick),
    .claim_pick_ray    (claim_pick_ray),
    .claim_cancel      (claim_cancel),
    .pipe_ready        (pipe_ready),
    .descent_ready     (descent_ready),
    .skip_ready        (skip_ready),
    .setup_ready       (setup_in_ready),
    .answer_valid      (answer_valid),
    .answer_ray        (answer_ray),
    .answer_empty      (answer_empty),
    .answer_pop        (answer_pop),
    .read_valid        (read_valid),
    .read_ray          (read_ray),
    .read_pipe         (read_pipe),
    .read_descent      (read_descent),
    .read_skip         (read_skip),
    .read_setup        (read_setup),
    .read_answer       (read_answer),
    .read_raw          (read_raw),
    .read_const        (read_const),
    .read_state        (read_state),
    .read_lower        (read_lower),
    .read_leaf         (read_leaf),
    .read_leaf_retry   (read_leaf_retry),
    .read_taken        (read_taken),
    .busy              (store_busy)
  );

  // Tell the store whether its read was taken by the unit it was meant for
  assign skip_load  = read_valid && read_skip && skip_ready;
  assign read_taken = read_pipe ? pipe_taken
                    : read_descent ? descent_ready
                    : read_skip ? skip_ready
                    : setup_in_ready;

  // Set up new rays, with one unit for each engine
  // A new ray goes to the lowest free unit. The units offer their results in
  // turn to the ray store and the hit path, one unit at a time.
  always_comb begin
    setup_take = '0;
    for (int u = SETUP_UNITS - 1; u >= 0; u--) begin
      if (unit_in_ready[u]) begin
        setup_take = SETUP_BITS'(u);
      end
    end
  end

  assign setup_in_ready = |unit_in_ready;

  for (genvar u = 0; u < SETUP_UNITS; u++) begin : g_setup
    vtu_ray_setup u_ray_setup (
      .clk         (clk),
      .rst_n       (reset_n),
      .test_enable (test_enable),
      .in_valid    (read_valid && read_setup && setup_take == SETUP_BITS'(u)),
      .in_ready    (unit_in_ready[u]),
      .in_ray      (read_ray),
      .in_data     (read_raw),
      .out_valid   (unit_out_valid[u]),
      .out_ready   (unit_out_ready[u]),
      .out_ray     (unit_out_ray[u]),
      .out_const   (unit_out_const[u]),
      .out_state   (unit_out_state[u]),
      .out_miss    (unit_out_miss[u])
    );

    assign unit_out_ready[u] = setup_out_ready && setup_turn == SETUP_BITS'(u);
  end

  assign setup_out_valid = unit_out_valid[setup_turn];
  assign setup_out_ray   = unit_out_ray[setup_turn];
  assign setup_out_const = unit_out_const[setup_turn];
  assign setup_out_state = unit_out_state[setup_turn];
  assign setup_out_miss  = unit_out_miss[setup_turn];

  // Turn to the next unit with a result once the offered one is taken or absent
  if (SETUP_UNITS > 1) begin : g_setup_turn
    logic [SETUP_BITS-1:0] setup_next;

    always_comb begin
      setup_next = setup_turn;
      for (int u = SETUP_UNITS - 1; u >= 0; u--) begin
        if (unit_out_valid[u]) begin
          setup_next = SETUP_BITS'(u);
        end
      end
      for (int u = SETUP_UNITS - 1; u >= 0; u--) begin
        if (unit_out_valid[u] && SETUP_BITS'(u) > setup_turn) begin
          setup_next = SETUP_BITS'(u);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        setup_turn <= '0;
      end else if (!setup_out_valid || setup_out_ready) begin
        setup_turn <= setup_next;
      end
    end
  end else begin : g_setup_single
    assign setup_turn = '0;
  end

  assign setup_request   = setup_out_valid && !setup_out_miss;
  assign setup_out_ready = setup_out_miss ? source_grant[LANES] : setup_grant;

  // Send descents and queue their answers
  vtu_descent_port u_descent_port (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (test_enable),
    .send           (read_valid && read_descent && descent_ready),
    .send_ray       (read_ray),
    .send_voxel     (read_state.voxel),
    .send_ready     (descent_ready),
    .desc_req_valid (desc_req_valid),
    .desc_req_ray   (desc_req_ray),
    .desc_req_voxel (desc_req_voxel),
    .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_ray   (desc_rsp_ray),
    .desc_rsp_empty (desc_rsp_empty),
    .desc_rsp_level (desc_rsp_level),
    .desc_rsp_node  (desc_rsp_node),
    .answer_valid   (answer_valid),
    .answer_ray     (answer_ray),
    .answer_empty   (answer_empty),
    .answer_level   (answer_level),
    .answer_node    (answer_node),
    .answer_pop     (answer_pop),
    .busy           (descent_busy)
  );

  // Hold the next empty-cell skip for the cell exit unit
  // The ray's t maximum, tag and lower node wait in a side table while the
  // unit works, because its result carries only the new walk state.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skip_hold_valid <= 1'b0;
    end else if (skip_load) begin
      skip_hold_valid <= 1'b1;
    end else if (skip_in_ready) begin
      skip_hold_valid <= 1'b0;
    end
  end

  vtu_clock_gate u_skip_hold_gate (
    .clk         (clk),
    .enable      (skip_load),
    .test_enable (test_enable),
    .clk_gated   (clk_skip_hold)
  );

  always_ff @(posedge clk_skip_hold) begin
    skip_hold_ray   <= read_ray;
    skip_hold_const <= read_const;
    skip_hold_state <= read_state;
    skip_hold_level <= read_answer ? (answer_level ? 2'd2 : 2'd1) : 2'd0;
  end

  always_comb begin
    side_free = 1'b0;
    side_new  = '0;
    side_out  = '0;
    for (int e = SKIP_ENTRIES - 1; e >= 0; e--) begin
      if (!side_valid[e]) begin
        side_free = 1'b1;
        side_new  = 2'(e);
      end
      if (side_valid[e] && side_ray[e] == skip_out_ray) begin
        side_out = 2'(e);
      end
    end
  end

  assign skip_ready = !skip_hold_valid && side_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_valid <= '0;
    end else begin
      if (skip_out_valid && skip_out_ready) begin
        side_valid[side_out] <= 1'b0;
      end
      if (skip_load) begin
        side_valid[side_new] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < SKIP_ENTRIES; e++) begin : g_side
    vtu_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (skip_load && side_new == 2'(e)),
      .test_enable (test_enable),
      .clk_gated   (clk_side[e])
    );

    logic [RAY_ID_BITS-1:0]    ray_entry;
    logic [FIX_BITS-1:0]       t_max_entry;
    logic [TAG_BITS-1:0]       tag_entry;
    logic [NODE_ADDR_BITS-1:0] lower_entry;
    logic [2:0][5:0]           region_entry;
    logic                      keep_entry;

    always_ff @(posedge clk_side[e]) begin
      ray_entry   <= read_ray;
      t_max_entry <= read_const.t_max;
      tag_entry   <= read_const.tag;
      lower_entry <= read_lower;
      keep_entry  <= !read_answer;
      for (int a = 0; a < 3; a++) begin
        region_entry[a] <= read_state.voxel[a][11:6];
      end
    end

    assign side_ray[e]    = ray_entry;
    assign side_t_max[e]  = t_max_entry;
    assign side_tag[e]    = tag_entry;
    assign side_lower[e]  = lower_entry;
    assign side_region[e] = region_entry;
    assign side_keep[e]   = keep_entry;
  end

  vtu_cell_exit u_cell_exit (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .in_valid    (skip_hold_valid),
    .in_ready    (skip_in_ready),
    .in_ray      (skip_hold_ray),
    .in_const    (skip_hold_const),
    .in_state    (skip_hold_state),
    .in_level    (skip_hold_level),
    .out_valid   (skip_out_valid),
    .out_ready   (skip_out_ready),
    .out_ray     (skip_out_ray),
    .out_state   (skip_out_state),
    .out_miss    (skip_out_miss)
  );

  // Restart under the same lower node when a skip of 8 stays inside it
  // Every entry compares its region beside its ray match, so that no
  // multiplexer waits for the number of the matching entry.
  always_comb begin
    side_same_region = 1'b0;
    for (int e = 0; e < SKIP_ENTRIES; e++) begin
      logic same;
      same = side_valid[e] && side_keep[e] && side_ray[e] == skip_out_ray;
      for (int a = 0; a < 3; a++) begin
        same &= skip_out_state.voxel[a][11:6] == side_region[e][a];
      end
      side_same_region |= same;
    end
  end

  assign skip_request   = skip_out_valid && !skip_out_miss;
  assign skip_descend   = !side_same_region;
  assign skip_out_ready = skip_out_miss ? source_grant[LANES+1] : skip_grant;

  // Walk the leaves
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    vtu_dda_engine u_engine (
      .clk             (clk),
      .rst_n           (reset_n),
      .test_enable     (test_enable),
      .load            (lane_load[ENGINE_LANES*e +: ENGINE_LANES]),
      .load_ray        (load_ray),
      .load_tag        (load_tag),
      .load_t_max      (load_t_max),
      .load_t_end      (load_t_end),
      .load_tdelta     (load_tdelta),
      .load_negative   (load_negative),
      .load_state      (load_state),
      .load_lower      (load_lower),
      .load_value_base (leaf_value_base),
      .mask_load       (lane_mask_load[ENGINE_LANES*e +: ENGINE_LANES]),
      .mask_data       (leaf_read_data),
      .plane_data      (plane_data),
      .first_active    (first_active),
      .clear           (lane_clear[ENGINE_LANES*e +: ENGINE_LANES]),
      .empty           (lane_empty[ENGINE_LANES*e +: ENGINE_LANES]),
      .finished        (lane_finished[ENGINE_LANES*e +: ENGINE_LANES]),
      .finished_miss   (lane_finished_miss[ENGINE_LANES*e +: ENGINE_LANES]),
      .leaving         (lane_leaving[ENGINE_LANES*e +: ENGINE_LANES]),
      .leaving_lost    (lane_lost[ENGINE_LANES*e +: ENGINE_LANES]),
      .test            (engine_test[e]),
      .ray             (lane_ray[ENGINE_LANES*e +: ENGINE_LANES]),
      .tag             (lane_tag[ENGINE_LANES*e +: ENGINE_LANES]),
      .t_max           (lane_t_max[ENGINE_LANES*e +: ENGINE_LANES]),
      .t_end           (lane_t_end[ENGINE_LANES*e +: ENGINE_LANES]),
      .tdelta          (lane_tdelta[ENGINE_LANES*e +: ENGINE_LANES]),
      .negative        (lane_negative[ENGINE_LANES*e +: ENGINE_LANES]),
      .state           (lane_state[ENGINE_LANES*e +: ENGINE_LANES]),
      .lower           (lane_lower[ENGINE_LANES*e +: ENGINE_LANES]),
      .value_base      (lane_value_base[ENGINE_LANES*e +: ENGINE_LANES]),
      .mask            (lane_mask[ENGINE_LANES*e +: ENGINE_LANES])
    );
  end

  // Call a lane idle when no other lane of its engine has a walk to make
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_idle[l] = 1'b1;
      for (int k = ENGINE_LANES * (l / ENGINE_LANES); k < ENGINE_LANES * (l / ENGINE_LANES + 1); k++) begin
        if (k != l && !(lane_empty[k] || lane_finished[k] || lane_leaving[k])) begin
          lane_idle[l] = 1'b0;
        end
      end
    end
  end

  // Write back a leaving ray that the restart pipeline did not take
  // A lane offers its ray to the pipeline once, in its first cycle out, and asks
  // for the write from the next cycle on, so the request comes from registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_tried <= '0;
    end else begin
      lane_tried <= lane_leaving & ~lane_clear;
    end
  end

  always_comb begin
    wb_request = 1'b0;
    wb_lane    = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_leaving[l] && (lane_lost[l] || lane_tried[l])) begin
        wb_request = 1'b1;
        wb_lane    = l[$clog2(LANES)-1:0];
      end
    end
  end

  assign wb_ray = lane_ray[wb_lane];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_clear[l] = source_grant[l] || lane_take[l] || wb_grant && wb_lane == l[$clog2(LANES)-1:0];
    end
  end

  // Restart rays that leave a leaf under a cached lower node
  vtu_restart #(
    .LANES (LANES)
  ) u_restart (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_enable         (test_enable),
    .read_valid          (read_valid && read_pipe),
    .read_ray            (read_ray),
    .read_tag            (read_const.tag),
    .read_t_max          (read_const.t_max),
    .read_t_end          (read_const.t_end),
    .read_inv_dir        (read_const.inv_dir),
    .read_state          (read_state),
    .read_lower          (read_lower),
    .read_leaf           (read_leaf),
    .read_leaf_retry     (read_leaf_retry),
    .read_answer         (read_answer),
    .answer_node         (answer_node),
    .read_taken          (pipe_taken),
    .pipe_ready          (pipe_ready),
    .query_ray           (query_ray),
    .query_hold          (query_hold),
    .query_leaf          (query_leaf),
    .query_slot          (query_slot),
    .lane_empty          (lane_empty),
    .lane_idle           (lane_idle),
    .lane_leaving        (lane_leaving),
    .lane_lost           (lane_lost),
    .lane_tried          (lane_tried),
    .lane_ray            (lane_ray),
    .lane_tag            (lane_tag),
    .lane_t_max          (lane_t_max),
    .lane_t_end          (lane_t_end),
    .lane_tdelta         (lane_tdelta),
    .lane_negative       (lane_negative),
    .lane_state          (lane_state),
    .lane_lower          (lane_lower),
    .lane_take           (lane_take),
    .load                (lane_load),
    .load_ray            (load_ray),
    .load_tag            (load_tag),
    .load_t_max          (load_t_max),
    .load_t_end          (load_t_end),
    .load_tdelta         (load_tdelta),
    .load_negative       (load_negative),
    .load_state          (load_state),
    .load_lower          (load_lower),
    .mask_load           (lane_mask_load),
    .plane_data          (plane_data),
    .first_active        (first_active),
    .lower_hash_node     (lower_hash_node),
    .lower_hash_slot     (lower_hash_slot),
    .lower_early_equal   (lower_early_equal),
    .lower_read          (lower_read),
    .lower_read_slot     (lower_read_slot),
    .lower_read_word     (lower_read_word),
    .lower_read_data     (lower_read_data[NODE_BASE_LSB+NODE_ADDR_BITS-1:0]),
    .lower_lookup_slot   (lower_lookup_slot),
    .next_lower_slot     (next_lower_slot),
    .lower_lookup_node   (lower_lookup_node),
    .lower_equal         (lower_equal),
    .lower_hit           (lower_hit),
    .lower_pending       (lower_pending),
    .lower_filling       (lower_filling),
    .lower_allocate      (lower_allocate),
    .leaf_node           (leaf_node),
    .leaf_early_slot     (leaf_early_slot),
    .leaf_early_key      (leaf_early_key),
    .leaf_early_equal    (leaf_early_equal),
    .leaf_key            (leaf_key),
    .leaf_slot           (leaf_slot),
    .next_leaf_slot      (next_leaf_slot),
    .leaf_equal          (leaf_equal),
    .leaf_hit            (leaf_hit),
    .leaf_pending        (leaf_pending),
    .leaf_filling        (leaf_filling),
    .leaf_allocate       (leaf_allocate),
    .leaf_read           (leaf_read),
    .leaf_read_slot      (leaf_read_slot),
    .leaf_read_data      (leaf_read_data),
    .lower_force         (lower_force),
    .leaf_force          (leaf_force),
    .lower_wanted        (lower_wanted),
    .leaf_wanted         (leaf_wanted),
    .miss_room           (miss_room),
    .held_lower          (held_lower),
    .held_leaf           (held_leaf),
    .hold_lower_set      (hold_lower_set),
    .hold_leaf_set       (hold_leaf_set),
    .hold_lower_ray      (hold_lower_ray),
    .hold_leaf_ray       (hold_leaf_ray),
    .release_lower       (release_lower),
    .release_leaf        (release_leaf),
    .release_leaf_ray    (release_leaf_ray),
    .claim_owned         (claim_owned),
    .claim_ray           (claim_ray),
    .claim_leaf          (claim_leaf),
    .claim_slot          (claim_slot),
    .resolve_lower       (resolve_lower),
    .resolve_lower_defer (resolve_lower_defer),
    .resolve_leaf        (resolve_leaf),
    .resolve_leaf_defer  (resolve_leaf_defer),
    .exit_valid          (exit_valid),
    .exit_ray            (exit_ray),
    .exit_t_max          (exit_t_max),
    .exit_state          (exit_state),
    .exit_lower          (exit_lower),
    .exit_leaf           (exit_leaf),
    .exit_leaf_retry     (exit_leaf_retry),
    .exit_park           (exit_park),
    .exit_defer          (exit_defer),
    .exit_cell           (exit_cell),
    .busy                (restart_busy)
  );

  // Cache the lower nodes
  vtu_lower_cache u_lower_cache (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (test_enable),
    .flush          (flush_in),
    .hash_node      (lower_hash_node),
    .hash_slot      (lower_hash_slot),
    .early_equal    (lower_early_equal),
    .read_enable    (lower_read),
    .read_slot      (lower_read_slot),
    .read_word      (lower_read_word),
    .read_data      (lower_read_data),
    .lookup_slot    (lower_lookup_slot),
    .lookup_equal   (lower_equal),
    .lookup_hit     (lower_hit),
    .lookup_pending (lower_pending),
    .lookup_filling (lower_filling),
    .allocate       (lower_allocate),
    .allocate_slot  (lower_lookup_slot),
    .allocate_node  (lower_lookup_node),
    .fill_write     (lower_fill_write),
    .fill_slot      (cache_fill_slot[4:0]),
    .fill_word      (cache_fill_word),
    .fill_data      (cache_fill_data),
    .fill_done      (lower_fill_done),
    .filling_slots  (lower_filling_slots)
  );

  // Cache the leaf masks
  vtu_leaf_cache u_leaf_cache (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .flush           (flush_in),
    .early_slot      (leaf_early_slot),
    .early_key       (leaf_early_key),
    .early_equal     (leaf_early_equal),
    .lookup_slot     (leaf_slot),
    .lookup_equal    (leaf_equal),
    .lookup_hit      (leaf_hit),
    .lookup_pending  (leaf_pending),
    .lookup_filling  (leaf_filling),
    .allocate        (leaf_allocate),
    .allocate_slot   (leaf_slot),
    .allocate_key    (leaf_key),
    .read_enable     (leaf_read),
    .read_slot       (leaf_read_slot),
    .read_data       (leaf_read_data),
    .read_value_base (leaf_value_base),
    .fill_write      (leaf_fill_write),
    .fill_slot       (cache_fill_slot),
    .fill_word       (cache_fill_word),
    .fill_data       (cache_fill_data),
    .fill_done       (leaf_fill_done),
    .filling_slots   (leaf_filling_slots)
  );

  // Fetch missing nodes, write their fills and wake the waiting rays
  vtu_miss_unit u_miss_unit (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_enable         (test_enable),
    .fill_in_valid       (fill_in_valid),
    .fill_in_leaf        (fill_in_leaf),
    .fill_in_slot        (fill_in_slot),
    .fill_in_word        (fill_in_word),
    .fill_in_data        (fill_in_data),
    .fill_credit         (fill_credit),
    .lower_wanted        (lower_wanted),
    .leaf_wanted         (leaf_wanted),
    .lower_force         (lower_force),
    .leaf_force          (leaf_force),
    .lower_fill_write    (lower_fill_write),
    .leaf_fill_write     (leaf_fill_write),
    .fill_slot           (cache_fill_slot),
    .fill_word           (cache_fill_word),
    .fill_data           (cache_fill_data),
    .lower_fill_done     (lower_fill_done),
    .leaf_fill_done      (leaf_fill_done),
    .push_lower          (lower_allocate),
    .push_lower_slot     (lower_lookup_slot),
    .push_lower_node     (lower_lookup_node),
    .push_leaf           (leaf_allocate),
    .push_leaf_slot      (leaf_slot),
    .push_leaf_node      (leaf_node),
    .miss_room           (miss_room),
    .miss_req_valid      (miss_req_valid),
    .miss_req_leaf       (miss_req_leaf),
    .miss_req_slot       (miss_req_slot),
    .miss_req_node       (miss_req_node),
    .miss_req_credit     (miss_credit_in),
    .hold_lower_set      (hold_lower_set),
    .hold_lower_ray      (hold_lower_ray),
    .hold_lower_slot     (lower_lookup_slot),
    .hold_leaf_set       (hold_leaf_set),
    .hold_leaf_ray       (hold_leaf_ray),
    .hold_leaf_slot      (leaf_slot),
    .release_lower       (release_lower),
    .release_lower_ray   (hold_lower_ray),
    .release_leaf        (release_leaf),
    .release_leaf_ray    (release_leaf_ray),
    .held_lower_slot     (lower_lookup_slot),
    .next_lower_slot     (next_lower_slot),
    .held_lower          (held_lower),
    .held_leaf_slot      (leaf_slot),
    .next_leaf_slot      (next_leaf_slot),
    .held_leaf           (held_leaf),
    .query_ray           (query_ray),
    .query_hold          (query_hold),
    .query_leaf          (query_leaf),
    .query_slot          (query_slot),
    .wake                (wake),
    .woken               (woken),
    .claim_pick          (claim_pick),
    .claim_pick_ray      (claim_pick_ray),
    .claim_cancel        (claim_cancel),
    .resolve_lower       (resolve_lower),
    .resolve_lower_ray   (hold_lower_ray),
    .resolve_lower_defer (resolve_lower_defer),
    .resolve_lower_slot  (lower_lookup_slot),
    .resolve_leaf        (resolve_leaf),
    .resolve_leaf_ray    (hold_leaf_ray),
    .resolve_leaf_defer  (resolve_leaf_defer),
    .resolve_leaf_slot   (leaf_slot),
    .claim_free          (claim_free),
    .claim_owned         (claim_owned),
    .claim_ray           (claim_ray),
    .claim_leaf          (claim_leaf),
    .claim_slot          (claim_slot),
    .busy                (miss_busy)
  );

  // Let the claim's owner retry once its slot has no fill in progress
  // A cycle's delay is safe: only the owner can start a new fill in that slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_owner_ready <= 1'b0;
    end else begin
      claim_owner_ready <= claim_leaf ? !leaf_filling_slots[claim_slot]
                                      : !lower_filling_slots[claim_slot[4:0]];
    end
  end

  // Choose the next record in turn: lanes, then setup and skip misses
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      source_request[l] = lane_finished[l];
    end
    source_request[LANES]   = setup_out_valid && setup_out_miss;
    source_request[LANES+1] = skip_out_valid && skip_out_miss;
  end

  always_comb begin
    source_found = 1'b0;
    source_pick  = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (source_request[s]) begin
        source_found = 1'b1;
        source_pick  = SOURCE_BITS'(s);
      end
    end
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (source_request[s] && SOURCE_BITS'(s) >= source_pointer) begin
        source_pick = SOURCE_BITS'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_grant[s] = source_found && stage_load && source_pick == SOURCE_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_pointer <= '0;
    end else if (source_found && stage_load) begin
      source_pointer <= source_pick + SOURCE_BITS'(1);
    end
  end

  // Gather the chosen record's fields
  always_comb begin
    pick_ray        = lane_ray[0];
    pick_miss       = 1'b1;
    pick_tag        = '0;
    pick_distance   = '0;
    pick_voxel      = '0;
    pick_mask       = '0;
    pick_value_base = '0;
    for (int l = 0; l < LANES; l++) begin
      if (source_pick == SOURCE_BITS'(l)) begin
        pick_ray        = lane_ray[l];
        pick_miss       = lane_finished_miss[l];
        pick_tag        = lane_tag[l];
        pick_distance   = lane_finished_miss[l] ? lane_t_max[l] : lane_state[l].t;
        pick_voxel      = lane_state[l].voxel;
        pick_mask       = lane_mask[l];
        pick_value_base = lane_value_base[l];
      end
    end
    if (source_pick == SOURCE_BITS'(LANES)) begin
      pick_ray      = setup_out_ray;
      pick_tag      = setup_out_const.tag;
      pick_distance = setup_out_const.t_max;
    end
    if (source_pick == SOURCE_BITS'(LANES + 1)) begin
      pick_ray      = skip_out_ray;
      pick_tag      = side_tag[side_out];
      pick_distance = side_t_max[side_out];
    end
  end

  // Stage the record for the hit unit, freeing its lane or unit
  // The record register keeps the lane-mask multiplexer out of the hit unit's
  // first stage, which counts the mask bits in the cycle that it takes them.
  assign stage_load = !hit_in_valid || hit_in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_in_valid <= 1'b0;
    end else if (stage_load) begin
      hit_in_valid <= source_found;
    end
  end

  vtu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load && source_found),
    .test_enable (test_enable),
    .clk_gated   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    hit_in_ray        <= pick_ray;
    hit_in_miss       <= pick_miss;
    hit_in_tag        <= pick_tag;
    hit_in_distance   <= pick_distance;
    hit_in_voxel      <= pick_voxel;
    hit_in_mask       <= pick_mask;
    hit_in_value_base <= pick_value_base;
  end

  vtu_hit_unit u_hit_unit (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (test_enable),
    .in_valid      (hit_in_valid),
    .in_ready      (hit_in_ready),
    .in_ray        (hit_in_ray),
    .in_miss       (hit_in_miss),
    .in_tag        (hit_in_tag),
    .in_distance   (hit_in_distance),
    .in_voxel      (hit_in_voxel),
    .in_mask       (hit_in_mask),
    .in_value_base (hit_in_value_base),
    .out_valid     (record_valid),
    .out_ready     (hit_out_ready),
    .out_ray       (record_ray),
    .out_record    (record_data)
  );

  // Send records against the top's credits and free their rays with the credit
  assign hit_out_ready = hit_credits != '0;
  assign record_send   = record_valid && hit_out_ready;
  assign free_valid    = ray_in_credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_credits   <= 3'(HIT_CREDITS);
      hit_out_valid <= 1'b0;
      ray_in_credit <= 1'b0;
    end else begin
      hit_credits   <= hit_credits - 3'(record_send) + 3'(hit_credit_in);
      hit_out_valid <= record_send;
      ray_in_credit <= record_send;
    end
  end

  vtu_clock_gate u_hit_out_gate (
    .clk         (clk),
    .enable      (record_send),
    .test_enable (test_enable),
    .clk_gated   (clk_hit_out)
  );

  always_ff @(posedge clk_hit_out) begin
    hit_out_data <= record_data;
    free_ray     <= record_ray;
  end

  // Count voxel tests: engine steps now, first tests of the lanes loaded last cycle
  always_comb begin
    steps_now = 3'(first_test);
    for (int e = 0; e < ENGINES; e++) begin
      steps_now += 3'(engine_test[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_test <= 1'b0;
      steps_last <= '0;
      steps      <= '0;
      busy       <= 1'b0;
    end else begin
      first_test <= |lane_mask_load;
      steps_last <= steps_now;
      steps      <= steps_last;
      busy       <= store_busy || descent_busy || miss_busy || restart_busy
                    || |lower_filling_slots || |leaf_filling_slots;
    end
  end

endmodule
