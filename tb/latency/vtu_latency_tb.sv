// Restart and descent latency bench
`timescale 1ps / 1ps

module vtu_latency_tb;
  import vtu_pkg::*;

  // Bounds of the specification, in core cycles
  localparam int RESTART_BOUND = 7;
  localparam int DESCENT_BOUND = 8;
  localparam int FILL_WAIT_BOUND = 2;

  localparam int LANES = ENGINE_LANES * ENGINES;
  localparam int SAME_CYCLE_PASSES = 28;
  localparam int HALF_PERIOD = 588;
  localparam longint CYCLE_LIMIT = 100000;
  localparam int NW = 0;
  localparam logic [35:0] UPPER_BASE = 36'h1000;
  localparam logic [35:0] LOWER_BASE = 36'h2000;
  localparam logic [35:0] LEAF_BASE = 36'h8000;
  localparam int ONE = 1024;
  localparam int PLUS = 4096;

  // Event definitions
  // A restart starts in the first cycle in which the engine's lane shows the ray
  // leaving its leaf (cycle 1, the arbitration) and ends in the first cycle in
  // which a lane holds the ray with its first voxel tested, which is the cycle
  // in which the slice counts that test. A descent starts in the
  // first cycle in which the slice's output register holds the request and ends
  // in the cycle at whose end the slice's input register takes the response.
  // Both counts include their first and last cycles.

  localparam int RESTART_CLEAN = 0;
  localparam int RESTART_SAME_CYCLE = 1;
  localparam int RESTART_FILL = 2;
  localparam int RESTART_HELD = 3;
  localparam int RESTART_TURNED_AWAY = 4;
  localparam int RESTART_KINDS = 5;

  localparam int DESCENT_CLEAN = 0;
  localparam int DESCENT_BANK = 1;
  localparam int DESCENT_SLOT = 2;
  localparam int DESCENT_KINDS = 3;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       s_axi_aresetn = 1'b0;
  logic                       clk_axi_phase = 1'b0;
  logic                       ray_valid = 1'b0;
  logic                       ray_ready;
  logic [RAY_BITS-1:0]        ray_data = '0;
  logic                       hit_valid;
  logic                       hit_ready = 1'b1;
  logic [HIT_BITS-1:0]        hit_data;
  logic                       fetch_req_valid;
  logic                       fetch_req_ready = 1'b1;
  logic [FETCH_ADDR_BITS-1:0] fetch_req_addr;
  logic                       fetch_rsp_valid = 1'b0;
  logic [WORD_BITS-1:0]       fetch_rsp_data = '0;
  logic                       fetch_rsp_credit;
  logic                       s_axi_awvalid = 1'b0;
  logic                       s_axi_awready;
  logic [11:0]                s_axi_awaddr = '0;
  logic                       s_axi_wvalid = 1'b0;
  logic                       s_axi_wready;
  logic [31:0]                s_axi_wdata = '0;
  logic [3:0]                 s_axi_wstrb = '0;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready = 1'b0;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_arvalid = 1'b0;
  logic                       s_axi_arready;
  logic [11:0]                s_axi_araddr = '0;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready = 1'b0;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;
  logic [SCAN_CHAINS-1:0]     scan_out;

  vtu u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .clk_axi_phase    (clk_axi_phase),
    .ray_valid        (ray_valid),
    .ray_ready        (ray_ready),
    .ray_data         (ray_data),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_data         (hit_data),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_addr   (fetch_req_addr),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_credit (fetch_rsp_credit),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // bench state
  longint cycle = 0;
  int     errors = 0;
  int     tighten = 0;
  int     restart_bound;
  int     descent_bound;
  int     fill_wait_bound;
  bit     phase_natural = 1'b0;
  string  phase_name = "reset";

  // volume
  bit          leaf_present [int];

  // rays
  logic [207:0] ray_queue [$];
  int           rays_queued = 0;
  logic [95:0]  expected [logic [15:0]];
  int           records = 0;
  logic [15:0]  next_tag = 16'd1;
  int           dispatch_order [$];

  // L1 model
  typedef struct {
    logic [35:0] node;
    longint      due;
  } fetch_t;
  fetch_t       fetch_queue [$];
  int           fetch_credits = 0;
  bit           fetch_hold = 1'b0;
  int           fetch_latency = 8;
  int           fetch_jitter = 0;
  longint       fetch_last_due = 0;
  logic [31:0]  lfsr = 32'h1234_5678;

  // restart probe
  typedef struct {
    bit     active;
    longint start;
    int     others;
    int     forced;
    int     held;
    bit     turned_away;
  } restart_t;
  restart_t     restart [RAY_SLOTS];
  int           restart_count [RESTART_KINDS];
  int           restart_low [RESTART_KINDS];
  int           restart_high [RESTART_KINDS];
  int           restart_over [RESTART_KINDS];
  int           restart_excluded = 0;
  int           same_cycle_meetings = 0;

  // fill probe
  bit           fill_tracking = 1'b0;
  logic [1:0]   fill_tracked;
  longint       fill_since = 0;
  int           fill_waits [4];
  int           fill_words = 0;

  // descent probe
  typedef struct {
    longint      start;
    logic [5:0]  ray;
    logic [35:0] voxel;
    bit          served;
    bit          seen;
    int          others;
    int          slot_wait;
    int          behind;
    longint      want;
  } descent_t;
  typedef struct {
    int          slice;
    longint      start;
    int          latency;
    int          waited;
    int          allowed;
    int          kind;
    longint      want;
    logic [35:0] voxel;
  } descent_result_t;
  descent_t        descents [SLICES][$];
  descent_result_t descent_results [$];
  int              descent_count [DESCENT_KINDS];
  int              descent_low [DESCENT_KINDS];
  int              descent_high [DESCENT_KINDS];
  int              descent_over [DESCENT_KINDS];

  // Run the core clock
  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("latency: ERROR watchdog expired in phase %s at cycle %0d", phase_name, cycle);
      $display("check_latency: FAIL (watchdog)");
      $finish;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("latency: ERROR [%0d] %s", cycle, text);
  endfunction

  // Build the volume

  function automatic int leaf_index(int x, int y, int z);
    return ((z >> 3) << 14) | ((y >> 3) << 7) | (x >> 3);
  endfunction

  function automatic void add_leaf(int x, int y, int z);
    leaf_present[leaf_index(x, y, z)] = 1'b1;
  endfunction

  // Lay the image out in child order under root entry 0
  // Every lower node follows the last in one pool, and every leaf in another,
  // so each node word's child base is the pool address of its first child. The
  // leaves have no active voxel, so every ray ends at its t maximum.
  function automatic void build_volume();
    bit          lower_present [int];
    logic [127:0] word;
    int          count;
    int          nodes;
    logic [35:0] node;
    logic [35:0] leaf_next;
    logic [35:0] leaf_base;
    int          leaves;
    int          xl;
    int          yl;
    int          zl;
    int          child;

    vtu_ref_pkg::clear_volume();
    foreach (leaf_present[index]) begin
      xl = index & 127;
      yl = (index >> 7) & 127;
      zl = index >> 14;
      lower_present[((zl >> 3) << 8) | ((yl >> 3) << 4) | (xl >> 3)] = 1'b1;
    end

    // upper node
    count = 0;
    for (int w = 0; w < UPPER_WORDS; w++) begin
      word = '0;
      word[NODE_COUNT_LSB +: NODE_COUNT_BITS] = NODE_COUNT_BITS'(count);
      word[NODE_BASE_LSB +: NODE_ADDR_BITS] = LOWER_BASE;
      for (int b = 0; b < 64; b++) begin
        if (lower_present.exists(64 * w + b)) begin
          word[b] = 1'b1;
          count++;
        end
      end
      vtu_ref_pkg::memory[UPPER_BASE + 36'(w)] = word;
    end

    // lower nodes and their leaves
    nodes = 0;
    leaf_next = LEAF_BASE;
    for (int c = 0; c < 4096; c++) begin
      if (!lower_present.exists(c)) begin
        continue;
      end
      node = LOWER_BASE + 36'(8 * nodes);
      nodes++;
      leaf_base = leaf_next;
      leaves = 0;
      for (int w = 0; w < LOWER_WORDS; w++) begin
        word = '0;
        word[NODE_COUNT_LSB +: NODE_COUNT_BITS] = NODE_COUNT_BITS'(leaves);
        word[NODE_BASE_LSB +: NODE_ADDR_BITS] = leaf_base;
        for (int b = 0; b < 64; b++) begin
          child = 64 * w + b;
          xl = 8 * (c & 15) + (child & 7);
          yl = 8 * ((c >> 4) & 15) + ((child >> 3) & 7);
          zl = 8 * (c >> 8) + (child >> 6);
          if (leaf_present.exists((zl << 14) | (yl << 7) | xl)) begin
            word[b] = 1'b1;
            leaves++;
          end
        end
        vtu_ref_pkg::memory[node + 36'(w)] = word;
      end
      for (child = 0; child < 512; child++) begin
        xl = 8 * (c & 15) + (child & 7);
        yl = 8 * ((c >> 4) & 15) + ((child >> 3) & 7);
        zl = 8 * (c >> 8) + (child >> 6);
        if (!leaf_present.exists((zl << 14) | (yl << 7) | xl)) begin
          continue;
        end
        for (int w = 0; w < LEAF_WORDS; w++) begin
          vtu_ref_pkg::memory[leaf_next + 36'(w)] = '0;
        end
        leaf_next += 36'(LEAF_WORDS);
      end
    end

    vtu_ref_pkg::root_valid[0] = 1'b1;
    vtu_ref_pkg::root_key[0] = '0;
    vtu_ref_pkg::root_node[0] = UPPER_BASE;
    $display("latency: volume of %0d lower nodes and %0d leaves", nodes, leaf_present.num());
  endfunction

  // Drive the clock phase, the L1 model, the ray and hit ports and the probes
  // Everything acts between edges, so every sample sees the cycle's settled values.
  always @(negedge clk) begin
    phase_natural = !phase_natural;
    clk_axi_phase = phase_natural;
    drive_fetch();
    drive_rays();
    take_records();
    if (rst_n) begin
      watch_dispatch();
      watch_restarts();
      watch_fills();
      watch_descents();
    end
  end

  // Answer node fetches in order after a latency, against the tile's credits
  function automatic void drive_fetch();
    fetch_t request;
    int     latency;
    fetch_rsp_valid = 1'b0;
    if (!rst_n) begin
      fetch_queue.delete();
      fetch_credits = 0;
      return;
    end
    if (fetch_req_valid && fetch_req_ready) begin
      if (fetch_req_addr[3:0] != 4'd0) begin
        fail($sformatf("fetch address %010h is not word aligned", fetch_req_addr));
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      latency = fetch_latency + (fetch_jitter > 0 ? int'(lfsr % 32'(fetch_jitter + 1)) : 0);
      request.node = fetch_req_addr[39:4];
      request.due = cycle + longint'(latency);
      if (request.due < fetch_last_due) begin
        request.due = fetch_last_due;
      end
      fetch_last_due = request.due;
      fetch_queue.push_back(request);
    end
    if (!fetch_hold && fetch_queue.size() > 0 && fetch_queue[0].due <= cycle && fetch_credits > 0) begin
      fetch_rsp_valid = 1'b1;
      fetch_rsp_data = vtu_ref_pkg::read_word(fetch_queue[0].node);
      fetch_credits--;
      void'(fetch_queue.pop_front());
    end
    if (fetch_rsp_credit) begin
      fetch_credits++;
    end
  endfunction

  // Offer the queued rays in order
  function automatic void drive_rays();
    ray_valid = 1'b0;
    if (!rst_n || ray_queue.size() == 0) begin
      return;
    end
    ray_valid = 1'b1;
    ray_data = ray_queue[0];
    if (ray_ready) begin
      void'(ray_queue.pop_front());
    end
  endfunction

  // Check every record against the reference model
  function automatic void take_records();
    logic [15:0] tag;
    if (!rst_n || !hit_valid || !hit_ready) begin
      return;
    end
    tag = hit_data[15:0];
    records++;
    if (!expected.exists(tag)) begin
      fail($sformatf("record for unknown tag %04h", tag));
    end else begin
      if (hit_data !== expected[tag]) begin
        fail($sformatf("record %024h for tag %04h, expected %024h", hit_data, tag, expected[tag]));
      end
      expected.delete(tag);
    end
  endfunction

  // Confirm that each ray reached the slice that its place in the stream names
  function automatic void watch_dispatch();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (u_dut.ray_in_valid[slice]) begin
        if (dispatch_order.size() == 0) begin
          fail($sformatf("slice %0d got a ray that was not sent", slice));
        end else begin
          if (dispatch_order[0] != slice) begin
            fail($sformatf("slice %0d got a ray meant for slice %0d", slice, dispatch_order[0]));
          end
          void'(dispatch_order.pop_front());
        end
      end
    end
  endfunction

  // Time every restart of the north-west slice from its leaf exit
  function automatic void watch_restarts();
    logic [RAY_ID_BITS-1:0] ray;
    int                     leaving;
    int                     others;
    int                     kind;
    int                     latency;
    int                     allowed;
    bit                     first_out [LANES];

    // find every lane in its first cycle out of a leaf under the same lower node
    leaving = 0;
    for (int l = 0; l < LANES; l++) begin
      first_out[l] = u_dut.u_slice_nw.lane_leaving[l] && !u_dut.u_slice_nw.lane_lost[l]
                     && !u_dut.u_slice_nw.lane_tried[l];
      if (first_out[l]) begin
        leaving++;
      end
    end
    if (leaving > 1) begin
      same_cycle_meetings++;
    end

    // open a record for each, with what else wanted the lower-node port in that cycle
    for (int l = 0; l < LANES; l++) begin
      if (!first_out[l]) begin
        continue;
      end
      ray = u_dut.u_slice_nw.lane_ray[l];
      others = leaving - 1 + (u_dut.u_slice_nw.u_restart.store_wants ? 1 : 0);
      restart[ray].active = 1'b1;
      restart[ray].start = cycle;
      restart[ray].others = others;
      restart[ray].forced = u_dut.u_slice_nw.lower_force ? 1 : 0;
      restart[ray].held = 0;
      restart[ray].turned_away = !u_dut.u_slice_nw.lane_take[l];
    end

    // count the cycles that each ray spends held in a stage or waiting for a forced fill
    if (u_dut.u_slice_nw.u_restart.p2_valid && !u_dut.u_slice_nw.u_restart.advance2) begin
      count_hold(u_dut.u_slice_nw.u_restart.p2.ray, 1'b0);
    end
    if (u_dut.u_slice_nw.u_restart.p3_valid && !u_dut.u_slice_nw.u_restart.advance3) begin
      count_hold(u_dut.u_slice_nw.u_restart.p3.ray, 1'b0);
    end
    if (u_dut.u_slice_nw.u_restart.p4_valid && !u_dut.u_slice_nw.u_restart.advance4) begin
      count_hold(u_dut.u_slice_nw.u_restart.p4.ray, 1'b0);
    end
    if (u_dut.u_slice_nw.u_restart.p5_valid && !u_dut.u_slice_nw.u_restart.advance5) begin
      count_hold(u_dut.u_slice_nw.u_restart.p5.ray, u_dut.u_slice_nw.leaf_force);
    end

    // drop a ray that leaves the pipeline without a leaf to walk
    if (u_dut.u_slice_nw.u_restart.exit_valid) begin
      ray = u_dut.u_slice_nw.u_restart.exit_ray;
      if (restart[ray].active) begin
        restart[ray].active = 1'b0;
        restart_excluded++;
      end
    end

    // close a record when its lane has the first voxel tested
    for (int l = 0; l < LANES; l++) begin
      if (!u_dut.u_slice_nw.lane_mask_load[l]) begin
        continue;
      end
      ray = u_dut.u_slice_nw.lane_ray[l];
      if (!restart[ray].active) begin
        continue;
      end
      restart[ray].active = 1'b0;
      latency = int'(cycle + 1 - restart[ray].start + 1);
      allowed = restart_bound + restart[ray].others + restart[ray].forced + restart[ray].held;
      if (restart[ray].others > 0) begin
        kind = RESTART_SAME_CYCLE;
      end else if (restart[ray].turned_away && restart[ray].forced == 0) begin
        kind = RESTART_TURNED_AWAY;
      end else if (restart[ray].forced > 0) begin
        kind = RESTART_FILL;
      end else if (restart[ray].held > 0) begin
        kind = RESTART_HELD;
      end else begin
        kind = RESTART_CLEAN;
      end
      note_restart(kind, latency, allowed, ray);
    end
  endfunction

  function automatic void count_hold(logic [RAY_ID_BITS-1:0] ray, logic forced);
    if (!restart[ray].active) begin
      return;
    end
    if (forced) begin
      restart[ray].forced++;
    end else begin
      restart[ray].held++;
    end
  endfunction

  function automatic void note_restart(int kind, int latency, int allowed, logic [RAY_ID_BITS-1:0] ray);
    string entry;
    entry = "taken at once";
    if (restart[ray].turned_away) begin
      entry = "written back";
    end
    if (restart_count[kind] == 0 || latency < restart_low[kind]) begin
      restart_low[kind] = latency;
    end
    if (restart_count[kind] == 0 || latency > restart_high[kind]) begin
      restart_high[kind] = latency;
    end
    restart_count[kind]++;
    $display("latency: [%0d] %s: restart of ray %0d took %0d cycles (%s: %0d other, %0d forced fill, %0d held, %s)",
             cycle, phase_name, ray, latency, restart_name(kind), restart[ray].others, restart[ray].forced,
             restart[ray].held, entry);
    if (kind != RESTART_TURNED_AWAY && latency > allowed) begin
      restart_over[kind]++;
      $display("latency: OVER restart of ray %0d in cycle %0d took %0d cycles, bound %0d (%s)", ray, cycle, latency,
               allowed, restart_name(kind));
    end
  endfunction

  function automatic string restart_name(int kind);
    case (kind)
      RESTART_CLEAN:       return "uncontended";
      RESTART_SAME_CYCLE:  return "with another restart in the same cycle";
      RESTART_FILL:        return "delayed by a forced fill write";
      RESTART_HELD:        return "held in the pipeline";
      default:             return "turned away by a full pipeline";
    endcase
  endfunction

  // Time each fill word of the north-west slice at the head of its buffer
  function automatic void watch_fills();
    int waited;
    if (!u_dut.u_slice_nw.u_miss_unit.head_valid
        || !(u_dut.u_slice_nw.u_miss_unit.head_lower_port || u_dut.u_slice_nw.u_miss_unit.head_leaf_port)) begin
      fill_tracking = 1'b0;
      return;
    end
    if (!fill_tracking || u_dut.u_slice_nw.u_miss_unit.fill_head != fill_tracked) begin
      fill_tracking = 1'b1;
      fill_tracked = u_dut.u_slice_nw.u_miss_unit.fill_head;
      fill_since = cycle;
    end
    if (u_dut.u_slice_nw.u_miss_unit.head_write) begin
      waited = int'(cycle - fill_since);
      fill_waits[waited > 3 ? 3 : waited]++;
      fill_words++;
      fill_tracking = 1'b0;
      if (waited > 0) begin
        $display("latency: [%0d] %s: fill word waited %0d cycles for its port", cycle, phase_name, waited);
      end
    end
  endfunction

  // Bank and word of a descent at voxel {z, y, x}, from the interface's upper-node layout
  function automatic int bank_of(logic [35:0] voxel);
    logic [5:0] word;
    word = {voxel[33:30], voxel[21:20]};
    return (int'(word[1:0]) + int'(word[3:2]) + int'(word[5:4])) % 4;
  endfunction

  function automatic int word_of(logic [35:0] voxel, logic [3:0] entry);
    return int'({entry, voxel[33:30], voxel[21:20]});
  endfunction

  // Time every descent from the slice's output register to its input register
  function automatic void watch_descents();
    bit          wanting [4];
    int          head [4];
    logic [35:0] head_voxel [4];
    int          others;
    descent_t    finished;
    descent_result_t result;

    // find each slice's head at the top and whether it wants a bank this cycle
    for (int slice = 0; slice < SLICES; slice++) begin
      wanting[slice] = 1'b0;
      head[slice] = -1;
      if (!u_dut.u_upper_cache.head_valid[slice]) begin
        continue;
      end
      for (int i = 0; i < descents[slice].size(); i++) begin
        if (!descents[slice][i].served) begin
          head[slice] = i;
          break;
        end
      end
      if (head[slice] < 0) begin
        fail($sformatf("slice %0d has a descent at the top that it never sent", slice));
        continue;
      end
      head_voxel[slice] = descents[slice][head[slice]].voxel;
      if (u_dut.u_upper_cache.head_ray[slice] != descents[slice][head[slice]].ray) begin
        fail($sformatf("slice %0d: the top's head is ray %0d, expected %0d", slice,
                       u_dut.u_upper_cache.head_ray[slice], descents[slice][head[slice]].ray));
      end
      if (u_dut.u_upper_cache.match_hit[slice]) begin
        if (u_dut.u_upper_cache.slot_state[u_dut.u_upper_cache.match_entry[slice]] == 2'd2) begin
          wanting[slice] = 1'b1;
        end else begin
          descents[slice][head[slice]].slot_wait++;
        end
      end
    end

    // count the other heads that want the same bank for another word when a head first wants one
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!wanting[slice] || descents[slice][head[slice]].seen) begin
        continue;
      end
      others = 0;
      for (int other = 0; other < SLICES; other++) begin
        if (other != slice && wanting[other] && bank_of(head_voxel[other]) == bank_of(head_voxel[slice])
            && word_of(head_voxel[other], u_dut.u_upper_cache.match_entry[other])
               != word_of(head_voxel[slice], u_dut.u_upper_cache.match_entry[slice])) begin
          others++;
        end
      end
      descents[slice][head[slice]].seen = 1'b1;
      descents[slice][head[slice]].others = others;
      descents[slice][head[slice]].want = cycle;
    end

    // mark the served heads; the descents queued behind a waiting head wait with it
    for (int slice = 0; slice < SLICES; slice++) begin
      if (head[slice] < 0) begin
        continue;
      end
      if (u_dut.u_upper_cache.served[slice]) begin
        descents[slice][head[slice]].served = 1'b1;
        continue;
      end
      for (int i = head[slice] + 1; i < descents[slice].size(); i++) begin
        descents[slice][i].behind++;
        if (!wanting[slice]) begin
          descents[slice][i].slot_wait++;
        end
      end
    end

    // close the answered descents and open the new ones
    for (int slice = 0; slice < SLICES; slice++) begin
      if (u_dut.desc_rsp_valid[slice]) begin
        if (descents[slice].size() == 0 || !descents[slice][0].served) begin
          fail($sformatf("slice %0d got a descent answer with no descent served", slice));
        end else begin
          finished = descents[slice].pop_front();
          if (u_dut.desc_rsp_ray[slice] != finished.ray) begin
            fail($sformatf("slice %0d got the answer for ray %0d, expected %0d", slice, u_dut.desc_rsp_ray[slice],
                           finished.ray));
          end
          result.slice = slice;
          result.start = finished.start;
          result.latency = int'(cycle - finished.start + 1);
          result.waited = finished.slot_wait;
          result.allowed = descent_bound + finished.others + finished.behind;
          result.want = finished.want;
          result.voxel = finished.voxel;
          result.kind = DESCENT_CLEAN;
          if (finished.others > 0 || finished.behind > 0) begin
            result.kind = DESCENT_BANK;
          end else if (finished.slot_wait > 0) begin
            result.kind = DESCENT_SLOT;
          end
          note_descent(result);
          descent_results.push_back(result);
        end
      end
      if (u_dut.desc_req_valid[slice]) begin
        finished = '{start: cycle, ray: u_dut.desc_req_ray[slice], voxel: u_dut.desc_req_voxel[slice], served: 1'b0,
                     seen: 1'b0, others: 0, slot_wait: 0, behind: 0, want: 0};
        descents[slice].push_back(finished);
      end
    end
  endfunction

  function automatic void note_descent(descent_result_t result);
    int kind;
    kind = result.kind;
    if (descent_count[kind] == 0 || result.latency - result.waited < descent_low[kind]) begin
      descent_low[kind] = result.latency - result.waited;
    end
    if (descent_count[kind] == 0 || result.latency - result.waited > descent_high[kind]) begin
      descent_high[kind] = result.latency - result.waited;
    end
    descent_count[kind]++;
    $display("latency: [%0d] %s: descent of slice %0d at voxel %0d,%0d,%0d (bank %0d) took %0d cycles (%s: %0d waiting for the slot, bound %0d)",
             cycle, phase_name, result.slice, result.voxel[11:0], result.voxel[23:12], result.voxel[35:24],
             bank_of(result.voxel), result.latency, descent_name(kind), result.waited, result.allowed);
    if (result.latency - result.waited > result.allowed) begin
      descent_over[kind]++;
      $display("latency: OVER descent of slice %0d in cycle %0d took %0d cycles, bound %0d (%s)", result.slice, cycle,
               result.latency - result.waited, result.allowed, descent_name(kind));
    end
  endfunction

  function automatic string descent_name(int kind);
    case (kind)
      DESCENT_CLEAN: return "no other descent on its bank";
      DESCENT_BANK:  return "other descents on its bank or ahead in its queue, counted without any slot wait";
      default:       return "waited for its upper slot, counted without that wait";
    endcase
  endfunction

  // AXI4-Lite writes, acting at the core edges that clk_axi rises with
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      if (u_dut.axi_tick) begin
        address_done |= s_axi_awvalid && s_axi_awready;
        data_done |= s_axi_wvalid && s_axi_wready;
      end
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    while (!(u_dut.axi_tick && s_axi_bvalid)) begin
      @(negedge clk);
    end
    if (s_axi_bresp != 2'b00) begin
      fail($sformatf("write of %08h to %03h answered %0d", data, address, s_axi_bresp));
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  // Point root entry 0 at the upper node, which also clears upper slot 0
  task automatic write_root();
    axi_write(12'h104, UPPER_BASE[31:0]);
    axi_write(12'h108, 32'(UPPER_BASE[35:32]));
    axi_write(12'h100, 32'h8000_0000);
  endtask

  // Queue rays, each to the slice that its place in the stream names
  function automatic logic [207:0] make_ray(int x, int y, int z, int inverse_x, int inverse_y, int inverse_z, int t_max);
    logic [207:0] ray;
    ray = {24'(t_max), 24'd0, 24'(inverse_z), 24'(inverse_y), 24'(inverse_x),
           24'(z * ONE + ONE / 2), 24'(y * ONE + ONE / 2), 24'(x * ONE + ONE / 2), 16'd0};
    return ray;
  endfunction

  function automatic void queue_ray(logic [207:0] ray);
    vtu_ref_pkg::trace_t trace;
    ray[15:0] = next_tag;
    next_tag++;
    trace = vtu_ref_pkg::trace(ray);
    expected[ray[15:0]] = trace.record;
    ray_queue.push_back(ray);
    dispatch_order.push_back((rays_queued >> 3) & 3);
    rays_queued++;
  endfunction

  // Fill the dispatcher's group until the next ray starts a group of the slice
  // A filler has an empty t range, so it ends at setup without a descent.
  function automatic void pad_to(int slice);
    while (rays_queued % 8 != 0 || ((rays_queued >> 3) & 3) != slice) begin
      queue_ray({24'd0, 24'd0, 24'd0, 24'd0, 24'(PLUS), 24'(ONE / 2), 24'(ONE / 2), 24'(ONE / 2), 16'd0});
    end
  endfunction

  function automatic int outstanding();
    return expected.num();
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_records();
    longint start;
    start = cycle;
    while (outstanding() > 0 || ray_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%0d records missing in phase %s", outstanding(), phase_name));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    wait_records();
    while (!u_dut.idle) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic begin_phase(input string name);
    phase_name = name;
    $display("latency: phase %s at cycle %0d", name, cycle);
  endtask

  // Scenarios

  // Walk a warm row of leaves with one ray at a time
  task automatic lone_restarts();
    begin_phase("lone ray");
    pad_to(NW);
    queue_ray(make_ray(32, 4, 4, PLUS, 0, 0, 29 * ONE));
    wait_idle();
    pad_to(NW);
    queue_ray(make_ray(32, 4, 4, PLUS, 0, 0, 29 * ONE));
    wait_idle();
    pad_to(NW);
    queue_ray(make_ray(63, 4, 4, -PLUS, 0, 0, 29 * ONE));
    wait_idle();
  endtask

  // Let two lanes of the engine leave their leaves in one cycle
  // The edge ray starts on the last voxel of a leaf, so its step out commits in
  // the cycle after its first test, because a step that tests no voxel commits
  // at once. The walker crosses one empty cell and then a row of warm leaves, 8
  // voxels each, so it leaves a leaf every 14 cycles. Both want the pipeline in
  // one cycle when the edge ray is loaded in the cycle of the walker's last test
  // in a leaf. The slice sets up one ray at a time, so the edge ray is sent
  // after the walker's descent request, from which it reaches a lane in a fixed
  // time, and one cycle later in each pass.
  task automatic same_cycle_restarts();
    logic [207:0] walker;
    logic [207:0] edge_ray;
    int           met;
    int           previous;
    begin_phase("two lanes leave together");
    walker = make_ray(24, 4, 4, PLUS, 0, 0, 37 * ONE);
    edge_ray = make_ray(39, 20, 4, PLUS, 0, 0, 12 * ONE);
    pad_to(NW);
    queue_ray(walker);
    queue_ray(edge_ray);
    wait_idle();
    met = 0;
    for (int delay = 0; delay < SAME_CYCLE_PASSES; delay++) begin
      pad_to(NW);
      wait_idle();
      queue_ray(walker);
      while (!u_dut.desc_req_valid[NW]) begin
        @(negedge clk);
      end
      wait_cycles(delay);
      previous = same_cycle_meetings;
      queue_ray(edge_ray);
      wait_idle();
      if (same_cycle_meetings > previous) begin
        met++;
      end
    end
    $display("latency: two lanes left together in %0d of %0d passes", met, SAME_CYCLE_PASSES);
    if (met == 0) begin
      fail("no two lanes left their leaves in one cycle");
    end
  endtask

  // Crowd one slice with rays that walk warm leaves
  // Eight rays share the engine's lanes, so restarts queue in the pipeline,
  // wait for an empty lane and meet the ray store's own restarts.
  // Rays along the rows at z = 12 under lower node 1, 0, 0 evict their own
  // leaves, so they keep fill words coming while the warm rays restart.
  task automatic crowded_slice();
    begin_phase("crowded warm slice");
    for (int round = 0; round < 16; round++) begin
      fetch_latency = 2 + round;
      fetch_jitter = round % 3;
      pad_to(NW);
      for (int row = 0; row < 4; row++) begin
        if (round >= 2 && (row == 3 || row == round % 3)) begin
          queue_ray(make_ray(64 + round % 5, 8 * (round % 4) + 4, 12, PLUS, 0, 0, 63 * ONE));
          queue_ray(make_ray(127 - round % 7, 8 * ((round + 2) % 4) + 4, 12, -PLUS, 0, 0, 63 * ONE));
        end else begin
          queue_ray(make_ray(32, 8 * row + 4, 4, PLUS, 0, 0, 29 * ONE));
          queue_ray(make_ray(63, 8 * row + 4, 4, -PLUS, 0, 0, 29 * ONE));
        end
      end
      wait_idle();
    end
    fetch_latency = 8;
    fetch_jitter = 0;
  endtask

  // Run a busy, cold slice so that fill words meet restarts
  task automatic busy_slice();
    begin_phase("busy slice with fills");
    for (int round = 0; round < 4; round++) begin
      axi_write(12'h00C, 32'h1);
      wait_cycles(4);
      fetch_latency = 4 + 5 * round;
      fetch_jitter = 2 * round;
      pad_to(NW);
      for (int ray = 0; ray < 8; ray++) begin
        if (ray % 2 == 0) begin
          queue_ray(make_ray(64 + (ray % 3), 4 + 8 * (ray / 2), 4, PLUS, 0, 0, 63 * ONE));
        end else begin
          queue_ray(make_ray(127 - (ray % 3), 4 + 8 * (ray / 2), 12, -PLUS, 0, 0, 63 * ONE));
        end
      end
      wait_idle();
    end
    fetch_latency = 8;
    fetch_jitter = 0;
  endtask

  // Release four descents from the four slices in one cycle
  // Each slice's ray first descends while the upper slot fills, so all four heads
  // find the slot valid in the same cycle. The caches of each slice are warm from
  // a first pass, so rays whose first descents share a read or use four banks walk
  // alike and leave their lower nodes together for their second descents.
  task automatic four_descents(input string name, input int x [4], input int z [4], input int judged_y);
    logic [207:0] rays [4];
    longint       pass_start;
    longint       together;
    int           found;
    int           effective;
    begin_phase(name);
    for (int slice = 0; slice < SLICES; slice++) begin
      rays[slice] = make_ray(x[slice], 224, z[slice], 0, PLUS, 0, 40 * ONE);
    end

    // warm each slice's lower node and leaves
    for (int slice = 0; slice < SLICES; slice++) begin
      pad_to(slice);
      queue_ray(rays[slice]);
    end
    wait_idle();

    // hold the upper fill until every head waits for it
    write_root();
    fetch_hold = 1'b1;
    pass_start = cycle;
    for (int slice = 0; slice < SLICES; slice++) begin
      pad_to(slice);
      queue_ray(rays[slice]);
    end
    while (!(u_dut.u_upper_cache.head_valid == 4'hF && outstanding() == SLICES && ray_queue.size() == 0)) begin
      @(negedge clk);
      if (cycle - pass_start > 5000) begin
        fail($sformatf("%s: the four descents never queued", name));
        break;
      end
    end
    wait_cycles(16);
    fetch_hold = 1'b0;
    wait_idle();

    // judge the four descents at the judged y, which must meet at the top in one cycle
    found = 0;
    together = -1;
    foreach (descent_results[i]) begin
      if (descent_results[i].start < pass_start || descent_results[i].voxel[23:12] != 12'(judged_y)) begin
        continue;
      end
      if (together < 0) begin
        together = descent_results[i].want;
      end
      if (descent_results[i].want != together) begin
        fail($sformatf("%s: slice %0d reached the banks in cycle %0d, not %0d", name, descent_results[i].slice,
                       descent_results[i].want, together));
      end
      found++;
      effective = descent_results[i].latency - descent_results[i].waited;
      $display("latency: %s: slice %0d, bank %0d: %0d cycles, bound %0d: %s", name, descent_results[i].slice,
               bank_of(descent_results[i].voxel), effective, descent_results[i].allowed,
               effective <= descent_results[i].allowed ? "PASS" : "FAIL");
      if (effective > descent_results[i].allowed) begin
        errors++;
      end
    end
    if (found != SLICES) begin
      fail($sformatf("%s: %0d descents at y %0d, expected %0d", name, found, judged_y, SLICES));
    end
  endtask

  // Summaries

  function automatic bit summarize_restarts();
    bit    passed;
    string verdict;
    string rule;
    passed = 1'b1;
    for (int kind = 0; kind < RESTART_KINDS; kind++) begin
      if (restart_count[kind] == 0) begin
        $display("latency: restart, %s: not seen", restart_name(kind));
        if (kind == RESTART_CLEAN || kind == RESTART_SAME_CYCLE) begin
          passed = 1'b0;
        end
        continue;
      end
      if (kind == RESTART_TURNED_AWAY) begin
        $display("latency: restart, %s: %0d samples, %0d to %0d cycles, no bound stated", restart_name(kind),
                 restart_count[kind], restart_low[kind], restart_high[kind]);
        continue;
      end
      verdict = "PASS";
      if (restart_over[kind] != 0) begin
        verdict = $sformatf("FAIL (%0d over)", restart_over[kind]);
      end
      rule = "";
      if (kind != RESTART_CLEAN) begin
        rule = " plus one for each contender or held cycle";
      end
      $display("latency: restart, %s: %0d samples, %0d to %0d cycles, bound %0d%s: %s", restart_name(kind),
               restart_count[kind], restart_low[kind], restart_high[kind], restart_bound, rule, verdict);
      if (restart_over[kind] != 0) begin
        passed = 1'b0;
      end
    end
    $display("latency: restart, left the pipeline for a miss or an empty cell: %0d, not timed", restart_excluded);
    return passed;
  endfunction

  function automatic bit summarize_fills();
    int worst;
    worst = 0;
    for (int waited = 0; waited < 4; waited++) begin
      if (fill_waits[waited] > 0) begin
        worst = waited;
      end
    end
    $display("latency: fill words at the head: %0d, waited 0: %0d, 1: %0d, 2: %0d, more: %0d", fill_words,
             fill_waits[0], fill_waits[1], fill_waits[2], fill_waits[3]);
    if (fill_waits[1] + fill_waits[2] + fill_waits[3] == 0) begin
      $display("latency: fill wait: no fill word met a restart: FAIL");
      return 1'b0;
    end
    $display("latency: fill wait: at most %0d cycles, bound %0d: %s", worst, fill_wait_bound,
             worst <= fill_wait_bound ? "PASS" : "FAIL");
    return worst <= fill_wait_bound;
  endfunction

  function automatic bit summarize_descents();
    bit    passed;
    string verdict;
    string rule;
    passed = 1'b1;
    for (int kind = 0; kind < DESCENT_KINDS; kind++) begin
      if (descent_count[kind] == 0) begin
        $display("latency: descent, %s: not seen", descent_name(kind));
        if (kind == DESCENT_CLEAN) begin
          passed = 1'b0;
        end
        continue;
      end
      verdict = "PASS";
      if (descent_over[kind] != 0) begin
        verdict = $sformatf("FAIL (%0d over)", descent_over[kind]);
      end
      rule = "";
      if (kind != DESCENT_CLEAN) begin
        rule = " plus one for each such descent and waiting cycle";
      end
      $display("latency: descent, %s: %0d samples, %0d to %0d cycles, bound %0d%s: %s", descent_name(kind),
               descent_count[kind], descent_low[kind], descent_high[kind], descent_bound, rule, verdict);
      if (descent_over[kind] != 0) begin
        passed = 1'b0;
      end
    end
    return passed;
  endfunction

  // Main sequence
  initial begin
    bit passed;
    if (!$value$plusargs("tighten=%d", tighten)) begin
      tighten = 0;
    end
    restart_bound = RESTART_BOUND - tighten;
    descent_bound = DESCENT_BOUND - tighten;
    fill_wait_bound = FILL_WAIT_BOUND - tighten;
    $display("latency: bounds restart %0d, descent %0d, fill wait %0d cycles, %0d tighter than the specification's",
             restart_bound, descent_bound, fill_wait_bound, tighten);

    // restart rows along x under lower node 0, 0, 0; a busy region under 1, 0, 0
    for (int row = 0; row < 4; row++) begin
      for (int leaf = 4; leaf < 8; leaf++) begin
        add_leaf(8 * leaf, 8 * row + 4, 4);
      end
    end
    for (int row = 0; row < 4; row++) begin
      for (int leaf = 8; leaf < 16; leaf++) begin
        add_leaf(8 * leaf, 8 * row + 4, 4);
        add_leaf(8 * leaf, 8 * row + 4, 12);
      end
    end

    // descent columns along y, leaving lower nodes at y = 256 into empty cells
    for (int node = 0; node < 4; node++) begin
      for (int leaf = 28; leaf < 32; leaf++) begin
        add_leaf(4, 8 * leaf, 64 * node + 4);
        add_leaf(64 * node + 4, 8 * leaf, 4);
        add_leaf(4, 8 * leaf, 64 * (3 * node + 4) + 4);
      end
    end
    build_volume();

    // reset both domains, then program the root table
    for (int i = 0; i < RAY_SLOTS; i++) begin
      restart[i] = '{active: 1'b0, start: 0, others: 0, forced: 0, held: 0, turned_away: 1'b0};
    end
    wait_cycles(20);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(20);
    begin_phase("root table");
    write_root();

    lone_restarts();
    same_cycle_restarts();
    crowded_slice();
    busy_slice();
    four_descents("four descents in one region, four banks", '{4, 4, 4, 4}, '{4, 68, 132, 196}, 256);
    four_descents("four descents to one word", '{4, 68, 132, 196}, '{4, 4, 4, 4}, 256);
    four_descents("four descents to one bank, four words", '{4, 4, 4, 4}, '{4, 452, 644, 836}, 224);

    // verdict
    begin_phase("summary");
    passed = errors == 0;
    passed &= summarize_restarts();
    passed &= summarize_fills();
    passed &= summarize_descents();
    if (records != rays_queued) begin
      fail($sformatf("%0d records for %0d rays", records, rays_queued));
      passed = 1'b0;
    end
    $display("latency: %0d rays, %0d records, %0d errors, %0d cycles", rays_queued, records, errors, cycle);
    $display("check_latency: %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
