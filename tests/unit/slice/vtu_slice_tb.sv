// Slice smoke test
module vtu_slice_tb;
  import vtu_pkg::*;
  import vtu_ref_pkg::*;

  localparam int RAYS = 1500;
  localparam int STALL_LIMIT = 40000;
  localparam logic [35:0] UPPER_NODE = 36'h100;
  localparam logic [35:0] LOWER_AREA = 36'h1000;
  localparam logic [35:0] LEAF_AREA = 36'h100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic ray_in_valid;
  logic [RAY_BITS-1:0] ray_in_data;
  logic ray_in_credit;
  logic hit_out_valid;
  logic [HIT_BITS-1:0] hit_out_data;
  logic hit_out_credit;
  logic desc_req_valid;
  logic [RAY_ID_BITS-1:0] desc_req_ray;
  logic [3*COORD_BITS-1:0] desc_req_voxel;
  logic desc_rsp_valid;
  logic [RAY_ID_BITS-1:0] desc_rsp_ray;
  logic desc_rsp_empty;
  logic desc_rsp_level;
  logic [NODE_ADDR_BITS-1:0] desc_rsp_node;
  logic miss_req_valid;
  logic miss_req_leaf;
  logic [SLOT_BITS-1:0] miss_req_slot;
  logic [NODE_ADDR_BITS-1:0] miss_req_node;
  logic miss_req_credit;
  logic fill_valid;
  logic fill_leaf;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [2:0] fill_word;
  logic [WORD_BITS-1:0] fill_data;
  logic fill_credit;
  logic flush;
  logic busy;
  logic [2:0] steps;
  logic [7:0] scan_out;

  vtu_slice u_slice (
    .clk, .rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out,
    .ray_in_valid, .ray_in_data, .ray_in_credit,
    .hit_out_valid, .hit_out_data, .hit_out_credit,
    .desc_req_valid, .desc_req_ray, .desc_req_voxel,
    .desc_rsp_valid, .desc_rsp_ray, .desc_rsp_empty, .desc_rsp_level, .desc_rsp_node,
    .miss_req_valid, .miss_req_leaf, .miss_req_slot, .miss_req_node, .miss_req_credit,
    .fill_valid, .fill_leaf, .fill_slot, .fill_word, .fill_data, .fill_credit,
    .flush, .busy, .steps
  );

  always #1 clk = !clk;

  // stimulus and expectations
  logic [RAY_BITS-1:0] rays [RAYS];
  logic [95:0] expected [RAYS];
  bit returned [RAYS];
  longint expected_steps;
  longint counted_steps;
  int hits_expected;
  int skips_expected;

  // top-side state
  int cycle;
  int sent;
  int received;
  int ray_credits;
  int desc_outstanding;
  int fill_credits;
  int last_progress;
  int failures;
  int late_hit_credits [$];
  int late_miss_credits [$];

  typedef struct {
    int ready_at;
    logic [RAY_ID_BITS-1:0] ray;
    logic empty;
    logic level;
    logic [35:0] node;
  } answer_t;
  answer_t answers [$];

  typedef struct {
    int ready_at;
    logic leaf;
    logic [SLOT_BITS-1:0] slot;
    logic [35:0] node;
    int next_word;
  } fill_t;
  fill_t fills [$];

  // Build a word of a node: mask, count of earlier set bits, child base
  function automatic logic [127:0] node_word(logic [63:0] mask, int count, logic [35:0] base);
    return {16'h0, base, 12'(count), mask};
  endfunction

  // workload: a cold volume larger than the caches, or a warm corner that fits them
  bit warm;
  bit long_walks;
  bit fast;
  bit flush_test;
  bit flush_request;
  int send_limit;
  bit slow;

  // Lay out a small tree: one upper node, its lower nodes and their leaves
  task automatic build_volume();
    logic [63:0] upper_mask [64];
    logic [63:0] lower_mask [8];
    int upper_count;
    int lower_count;
    int lower_index;
    int leaf_index;
    int value_base;
    logic [35:0] lower_node;
    logic [35:0] leaf_node;
    int density;
    logic [511:0] active;

    clear_volume();
    root_valid[0] = 1'b1;
    root_key[0] = 6'd0;
    root_node[0] = UPPER_NODE;

    // choose the lower cells in the 256-voxel corner
    for (int w = 0; w < 64; w++) upper_mask[w] = '0;
    for (int c = 0; c < 4096; c++) begin
      logic [3:0] x;
      logic [3:0] y;
      logic [3:0] z;
      x = c[3:0];
      y = c[7:4];
      z = c[11:8];
      if (warm ? c == 0 : x < 4 && y < 4 && z < 4 && $urandom_range(0, 99) < 70) upper_mask[c / 64][c % 64] = 1'b1;
    end
    upper_count = 0;
    for (int w = 0; w < 64; w++) begin
      memory[UPPER_NODE + 36'(w)] = node_word(upper_mask[w], upper_count, LOWER_AREA);
      upper_count += $countones(upper_mask[w]);
    end

    // fill each lower node with leaves
    leaf_index = 0;
    value_base = 0;
    for (lower_index = 0; lower_index < upper_count; lower_index++) begin
      lower_node = LOWER_AREA + 36'(8 * lower_index);
      for (int w = 0; w < 8; w++) begin
        lower_mask[w] = '0;
        for (int b = 0; b < 64; b++) begin
          if (warm) lower_mask[w][b] = w < 4 && b[5:3] < 3'd4 && b[2:0] < 3'd4;
          else lower_mask[w][b] = ($urandom_range(0, 99) < 35);
        end
      end
      lower_count = 0;
      for (int w = 0; w < 8; w++) begin
        memory[lower_node + 36'(w)] = node_word(lower_mask[w], lower_count, LEAF_AREA + 36'(5 * leaf_index));
        lower_count += $countones(lower_mask[w]);
      end
      for (int k = 0; k < lower_count; k++) begin
        leaf_node = LEAF_AREA + 36'(5 * (leaf_index + k));
        density = warm ? 2 : ($urandom_range(0, 9) == 0) ? 200 : $urandom_range(0, 8);
        for (int i = 0; i < 512; i++) active[i] = ($urandom_range(0, 999) < density);
        memory[leaf_node] = 128'(value_base);
        for (int w = 0; w < 4; w++) memory[leaf_node + 36'(w + 1)] = active[128 * w +: 128];
        value_base += $countones(active);
      end
      leaf_index += lower_count;
    end
    $display("vtu_slice: volume of %0d lower nodes, %0d leaves, %0d active voxels", upper_count, leaf_index, value_base);
  endtask

  // Compute the records and voxel tests of a range of rays
  task automatic expect_rays(int first, int last);
    trace_t result;
    for (int i = first; i < last; i++) begin
      result = trace(rays[i]);
      expected[i] = result.record;
      expected_steps += longint'(result.steps);
      hits_expected += int'(result.hit);
      skips_expected += int'(result.skips_of_8) + int'(result.skips_of_64) + int'(result.skips_of_1024);
    end
    $display("vtu_slice: rays %0d to %0d: %0d hits, %0d voxel tests, %0d empty-cell skips expected so far",
             first, last - 1, hits_expected, expected_steps, skips_expected);
  endtask

  // Give every leaf a new value base and a dense new mask, keeping the tree
  // A leaf left in the cache from before then gives wrong records.
  task automatic rewrite_leaves();
    logic [35:0] address;
    logic [127:0] word;
    if (memory.first(address)) begin
      do begin
        if (address >= LEAF_AREA) begin
          if ((address - LEAF_AREA) % 5 == 0) begin
            memory[address] = 128'($urandom_range(0, 500000));
          end else begin
            for (int i = 0; i < 128; i++) word[i] = ($urandom_range(0, 999) < 300);
            memory[address] = word;
          end
        end
      end while (memory.next(address));
    end
  endtask

  // Draw a ray through or near the populated corner
  function automatic logic [RAY_BITS-1:0] draw_ray(int index);
    logic [RAY_BITS-1:0] ray;
    longint origin;
    longint inverse;
    longint t_min;
    longint t_max;
    real direction;
    ray = '0;
    ray[15:0] = 16'(index);
    for (int a = 0; a < 3; a++) begin
      origin = warm ? longint'($urandom_range(1024, 31 * 1024)) : longint'($urandom_range(0, 400 * 1024)) - 100 * 1024;
      if (long_walks) origin = longint'($urandom_range(1024, 4 * 1024));
      ray[16 + 24 * a +: 24] = 24'(origin);
      direction = (real'($urandom_range(0, 2000)) - 1000.0) / 1000.0;
      if (long_walks) direction = real'($urandom_range(600, 1000)) / 1000.0;
      if ($urandom_range(0, 19) == 0 || direction == 0.0) begin
        inverse = 0;
      end else begin
        inverse = longint'(4096.0 / direction);
        if (inverse > 8388607) inverse = 8388607;
        if (inverse < -8388607) inverse = -8388607;
      end
      ray[88 + 24 * a +: 24] = 24'(inverse);
    end
    t_min = (!warm && $urandom_range(0, 3) == 0) ? longint'($urandom_range(0, 50 * 1024)) : 0;
    t_max = (!warm && $urandom_range(0, 3) == 0) ? longint'($urandom_range(0, 400 * 1024)) : 64'd16777215;
    if (long_walks) t_max = 30 * 1024;
    ray[160 +: 24] = 24'(t_min);
    ray[184 +: 24] = 24'(t_max);
    return ray;
  endfunction

  // Answer a descent as the top's upper level would
  function automatic answer_t descend(logic [RAY_ID_BITS-1:0] ray, logic [35:0] voxel);
    answer_t answer;
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] z;
    logic [5:0] key;
    logic [11:0] child;
    logic [127:0] word;
    int entry;
    x = voxel[11:0];
    y = voxel[23:12];
    z = voxel[35:24];
    answer.ray = ray;
    answer.empty = 1'b1;
    answer.level = 1'b1;
    answer.node = '0;
    key = {z[11:10], y[11:10], x[11:10]};
    entry = -1;
    for (int i = 15; i >= 0; i--) if (root_valid[i] && root_key[i] == key) entry = i;
    if (entry < 0) return answer;
    child = {z[9:6], y[9:6], x[9:6]};
    word = read_word(root_node[entry] + 36'(child[11:6]));
    answer.level = 1'b0;
    if (!word[child[5:0]]) return answer;
    answer.empty = 1'b0;
    answer.node = word[111:76] + 36'(8 * child_number(word, child[5:0]));
    return answer;
  endfunction

  // Count the slice's rarer events, to show that the run reaches them
  int event_park;
  int event_defer;
  int event_claim;
  int event_writeback;
  int event_force;
  int event_reject;
  int event_lower_fill;
  int event_leaf_fill;
  int window_start;
  int window_end;
  longint window_steps;

  always @(posedge clk) begin
    if (rst_n) begin
      event_park += int'(u_slice.exit_valid && u_slice.exit_park);
      event_defer += int'(u_slice.exit_valid && u_slice.exit_defer);
      event_claim += int'(u_slice.claim_pick);
      event_writeback += int'(u_slice.wb_grant);
      event_force += int'(u_slice.lower_force || u_slice.leaf_force);
      event_reject += int'(u_slice.read_valid && !u_slice.read_taken);
      event_lower_fill += int'(u_slice.lower_fill_done);
      event_leaf_fill += int'(u_slice.leaf_fill_done);
    end
  end

  // Act as the top, one cycle at a time
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      ray_in_valid <= 1'b0;
      hit_out_credit <= 1'b0;
      desc_rsp_valid <= 1'b0;
      miss_req_credit <= 1'b0;
      fill_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      // pulse the flush on request
      flush <= flush_request;
      flush_request = 1'b0;

      // count voxel tests, also over the middle three fifths of the records
      counted_steps += longint'(steps);
      if (received >= RAYS / 5 && received < RAYS * 4 / 5) begin
        window_steps += longint'(steps);
        if (window_start == 0) window_start = cycle;
        window_end = cycle;
      end

      // send rays against credits, after the first cycles
      if (ray_in_credit) ray_credits++;
      ray_in_valid <= 1'b0;
      if (cycle > 4 && sent < send_limit && ray_credits > 0 && $urandom_range(0, 3) != 0) begin
        ray_in_valid <= 1'b1;
        ray_in_data <= rays[sent];
        sent++;
        ray_credits--;
      end

      // check records and return their credits later
      hit_out_credit <= 1'b0;
      if (hit_out_valid) begin
        int tag;
        tag = int'(hit_out_data[15:0]);
        if (tag >= RAYS || returned[tag]) begin
          failures++;
          $display("FAIL cycle %0d: unexpected record for tag %0d", cycle, tag);
        end else begin
          returned[tag] = 1'b1;
          if (hit_out_data != expected[tag]) begin
            failures++;
            if (failures < 20) $display("FAIL tag %0d: record %h, expected %h", tag, hit_out_data, expected[tag]);
          end
        end
        received++;
        last_progress = cycle;
        late_hit_credits.push_back(cycle + (fast ? 1 : $urandom_range(1, 6)));
      end
      if (late_hit_credits.size() > 0 && late_hit_credits[0] <= cycle) begin
        void'(late_hit_credits.pop_front());
        hit_out_credit <= 1'b1;
      end

      // answer descents in order after a few cycles
      if (desc_req_valid) begin
        answer_t answer;
        answer = descend(desc_req_ray, desc_req_voxel);
        answer.ready_at = cycle + (fast ? $urandom_range(0, 2) : $urandom_range(4, 9));
        if (answers.size() > 0 && answer.ready_at < answers[$].ready_at) answer.ready_at = answers[$].ready_at;
        answers.push_back(answer);
        desc_outstanding++;
        if (desc_outstanding > DESC_CREDITS) begin
          failures++;
          $display("FAIL cycle %0d: %0d descents outstanding", cycle, desc_outstanding);
        end
      end
      desc_rsp_valid <= 1'b0;
      if (answers.size() > 0 && answers[0].ready_at <= cycle) begin
        answer_t answer;
        answer = answers.pop_front();
        desc_rsp_valid <= 1'b1;
        desc_rsp_ray <= answer.ray;
        desc_rsp_empty <= answer.empty;
        desc_rsp_level <= answer.level;
        desc_rsp_node <= answer.node;
        desc_outstanding--;
      end

      // take misses, return their queue credits, and fill two at a time
      miss_req_credit <= 1'b0;
      if (miss_req_valid) begin
        fill_t fill;
        fill.ready_at = cycle + (fast ? $urandom_range(0, 3) : slow ? $urandom_range(40, 120) : $urandom_range(6, 30));
        fill.leaf = miss_req_leaf;
        fill.slot = miss_req_slot;
        fill.node = miss_req_node;
        fill.next_word = 0;
        fills.push_back(fill);
        late_miss_credits.push_back(cycle + (fast ? 1 : $urandom_range(1, 8)));
      end
      if (late_miss_credits.size() > 0 && late_miss_credits[0] <= cycle) begin
        void'(late_miss_credits.pop_front());
        miss_req_credit <= 1'b1;
      end
      if (fill_credit) fill_credits++;
      fill_valid <= 1'b0;
      if (fills.size() > 0 && fill_credits > 0 && (fast || $urandom_range(0, 4) != 0)) begin
        int pick;
        pick = (fills.size() > 1 && $urandom_range(0, 1) == 1) ? 1 : 0;
        if (fills[pick].ready_at > cycle) pick = 0;
        if (fills[pick].ready_at <= cycle) begin
          fill_valid <= 1'b1;
          fill_leaf <= fills[pick].leaf;
          fill_slot <= fills[pick].slot;
          fill_word <= 3'(fills[pick].next_word);
          fill_data <= read_word(fills[pick].node + 36'(fills[pick].next_word));
          fill_credits--;
          fills[pick].next_word++;
          if (fills[pick].next_word == (fills[pick].leaf ? LEAF_WORDS : LOWER_WORDS)) fills.delete(pick);
        end
      end
    end
  end

  initial begin
    failures = 0;
    sent = 0;
    received = 0;
    ray_credits = RAY_CREDITS;
    fill_credits = FILL_CREDITS;
    desc_outstanding = 0;
    expected_steps = 0;
    counted_steps = 0;
    hits_expected = 0;
    skips_expected = 0;
    last_progress = 0;
    window_start = 0;
    window_end = 0;
    window_steps = 0;
    event_park = 0;
    event_defer = 0;
    event_claim = 0;
    event_writeback = 0;
    event_force = 0;
    event_reject = 0;
    event_lower_fill = 0;
    event_leaf_fill = 0;
    ray_in_data = '0;
    desc_rsp_ray = '0;
    desc_rsp_empty = 1'b0;
    desc_rsp_level = 1'b0;
    desc_rsp_node = '0;
    fill_leaf = 1'b0;
    fill_slot = '0;
    fill_word = '0;
    fill_data = '0;
    long_walks = $test$plusargs("long");
    fast = $test$plusargs("fast");
    slow = $test$plusargs("slow");
    warm = long_walks || $test$plusargs("warm");
    flush_test = $test$plusargs("flush");
    flush_request = 1'b0;
    send_limit = flush_test ? RAYS / 2 : RAYS;
    build_volume();
    for (int i = 0; i < RAYS; i++) begin
      rays[i] = draw_ray(i);
      returned[i] = 1'b0;
    end

    // Repeat the first half backwards after a flush, so the new rays meet the
    // leaves that the last old rays left in the cache
    if (flush_test) begin
      for (int i = RAYS / 2; i < RAYS; i++) begin
        rays[i] = rays[RAYS - 1 - i];
        rays[i][15:0] = 16'(i);
      end
    end
    expect_rays(0, send_limit);

    // Hold the reset for 8 cycles, then run until every record is back
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (received < RAYS) begin
      @(posedge clk);

      // Flush an idle slice halfway, then walk the rest through a new volume
      if (flush_test && send_limit < RAYS && received == send_limit && !busy) begin
        repeat (4) @(posedge clk);
        flush_request = 1'b1;
        repeat (4) @(posedge clk);
        $display("vtu_slice: flushed at cycle %0d, new leaves for the other %0d rays", cycle, RAYS - send_limit);
        rewrite_leaves();
        expect_rays(send_limit, RAYS);
        send_limit = RAYS;
      end
      if (cycle % 20000 == 19999) $display("vtu_slice: cycle %0d, %0d rays sent, %0d records back", cycle + 1, sent, received);
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("FAIL cycle %0d: no record for %0d cycles, %0d of %0d back", cycle, STALL_LIMIT, received, RAYS);
        failures++;
        break;
      end
    end

    // Let the counts settle and check the slice is idle
    repeat (20) @(posedge clk);
    if (busy) begin
      failures++;
      $display("FAIL: busy after the last record");
    end
    if (counted_steps != expected_steps) begin
      failures++;
      $display("FAIL: %0d voxel tests counted, %0d expected", counted_steps, expected_steps);
    end
    $display("vtu_slice: %0d records in %0d cycles, %0d voxel tests (%0.3f per engine cycle)",
             received, cycle, counted_steps, real'(counted_steps) / real'(cycle) / real'(ENGINES));
    $display("vtu_slice: %0d voxel tests in the middle %0d cycles (%0.3f per engine cycle)",
             window_steps, window_end - window_start + 1,
             real'(window_steps) / real'(window_end - window_start + 1) / real'(ENGINES));
    $display("vtu_slice: %0d lower fills, %0d leaf fills, %0d parks, %0d deferrals, %0d claims",
             event_lower_fill, event_leaf_fill, event_park, event_defer, event_claim);
    $display("vtu_slice: %0d lane writebacks, %0d forced fill writes, %0d store reads refused",
             event_writeback, event_force, event_reject);
    if (failures == 0) $display("vtu_slice: PASS");
    else $display("vtu_slice: FAIL (%0d)", failures);
    $finish;
  end
endmodule
