// Tile testbench
module vtu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vtu_ref_pkg::*;

  // reset settle times, in edges of the reset's own clock
  localparam int CORE_SETTLE = 6;
  localparam int AXI_SETTLE = 4;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;

  // node fetch credits
  localparam int FETCH_ENTRIES = 8;

  // slices, each with its own lower-node and leaf caches
  localparam int SLICE_COUNT = 4;

  // cycles without progress before a wait is judged stuck
  localparam longint RAY_STALL_LIMIT = 4000;
  localparam longint AXI_STALL_LIMIT = 3000;
  localparam int CREDIT_START_LIMIT = 4;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [11:0] REG_CYCLES = 12'h010;
  localparam logic [11:0] REG_STEPS = 12'h018;
  localparam logic [11:0] REG_RAYS = 12'h020;
  localparam logic [11:0] REG_RECORDS = 12'h028;
  localparam logic [11:0] REG_FETCHES = 12'h030;
  localparam logic [11:0] REG_ROOT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5654_5531;
  localparam logic [31:0] FLUSH = 32'd1;
  localparam logic [31:0] SNAPSHOT = 32'd2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int ROOT_KEY = 0;
  localparam int ROOT_LOW = 1;
  localparam int ROOT_HIGH = 2;
  localparam logic [31:0] ROOT_FIELDS [3] = '{32'h8000_003F, 32'hFFFF_FFFF, 32'h0000_000F};

  // tile ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         clk_axi_phase = 1'b0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [207:0] ray_data = '0;
  logic         hit_valid;
  logic         hit_ready = 1'b0;
  logic [95:0]  hit_data;
  logic         fetch_req_valid;
  logic         fetch_req_ready = 1'b0;
  logic [39:0]  fetch_req_addr;
  logic         fetch_rsp_valid = 1'b0;
  logic [127:0] fetch_rsp_data = '0;
  logic         fetch_rsp_credit;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  vtu dut (.*);

  // run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 1.176;
  longint cycle_limit = 200000;
  longint cycle = 0;
  int errors = 0;
  int engines = 0;

  // random sources: one for stimulus, one for per-cycle behaviour
  logic [63:0] stimulus_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] cycle_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(stimulus_state) % 32'(high - low + 1));
  endfunction

  function automatic real uniform();
    logic [31:0] value;
    value = next_random(stimulus_state);
    return real'(value) / 4294967296.0;
  endfunction

  function automatic int roll(int low, int high);
    return low + int'(next_random(cycle_state) % 32'(high - low + 1));
  endfunction

  function automatic bit odds(int percent);
    return roll(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic string response_name(logic [1:0] response);
    return (response == OKAY) ? "OKAY" : ((response == SLVERR) ? "SLVERR" : $sformatf("%b", response));
  endfunction

  function automatic string describe_record(logic [95:0] record);
    if (record[95:76] == VALUE_MISS)
      return $sformatf("miss t=%0d", record[39:16]);
    return $sformatf("hit t=%0d voxel (%0d, %0d, %0d) value %05h", record[39:16], record[51:40], record[63:52], record[75:64], record[95:76]);
  endfunction

  function automatic string describe_ray(logic [207:0] ray);
    return $sformatf("tag %0d origin (%0d, %0d, %0d) inverse (%0d, %0d, %0d) t %0d..%0d",
                     ray[15:0], origin_of(ray, 0), origin_of(ray, 1), origin_of(ray, 2),
                     inverse_of(ray, 0), inverse_of(ray, 1), inverse_of(ray, 2), ray[183:160], ray[207:184]);
  endfunction

  // core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reset, phase and divided clock state
  int core_reset_request = 0;
  bit core_reset_on_tick = 1'b0;
  int core_reset_length = 16;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int core_resets = 0;
  bit core_settled = 1'b0;
  bit core_judging = 1'b0;
  int axi_reset_request = 0;
  int axi_reset_length = 8;
  int axi_reset_edges = 0;
  int axi_resets = 0;
  bit axi_judging = 1'b0;
  bit axi_hold = 1'b1;
  logic [2:0] phase_samples = '0;
  logic axi_edge = 1'b0;
  logic clk_axi = 1'b0;
  bit phase_natural = 1'b0;
  int phase_drop_request = 0;
  int phase_hold_request = 0;
  int phase_hold = 0;

  // root table registers as the tile should hold them
  logic [31:0] root_registers [16][3];

  // scoreboard
  trace_t expected [logic [15:0]];
  logic [207:0] sent_ray [logic [15:0]];
  logic [15:0] next_tag = '0;
  int rays_accepted = 0;
  longint last_accept_cycle = 0;
  int records_taken = 0;
  int rays_dropped = 0;
  longint last_progress = 0;
  longint rays_since_reset = 0;
  longint records_since_reset = 0;
  longint steps_since_reset = 0;
  longint fetches_since_reset = 0;
  int inflight_floor = 0;
  bit race_active = 1'b0;
  logic [15:0] race_tag = '0;
  bit race_seen = 1'b0;
  logic [95:0] race_record = '0;
  longint race_counted_steps = 0;
  bit race_watch = 1'b0;
  longint race_arrival_edge = -1;
  longint race_record_edge = -1;

  // time each ray spends in the tile, from its transfer to its record's
  localparam longint STAY_BOUND = 16384;
  typedef struct packed {
    logic [15:0] tag;
    longint      at;
  } arrival_t;
  longint accepted_at [logic [15:0]];
  arrival_t arrivals [$];
  bit stay_judged = 1'b0;
  longint longest_stay = 0;
  logic [15:0] longest_stay_tag = '0;

  // event times that the latency run judges
  bit events_kept = 1'b0;
  longint node_requested [logic [35:0]];
  longint word_answered [logic [35:0]];
  longint ray_recorded [logic [15:0]];
  logic [207:0] kept_ray [logic [15:0]];
  longint transfer_gap [logic [15:0]];
  longint ready_low [$];

  // first answer to each word since the root table and the caches were last cleared
  longint word_kept [logic [35:0]];

  // requests for each word since the caches were last cleared
  int word_fetches [logic [35:0]];

  // coverage of the traversal cases
  int tally_hits = 0;
  int tally_misses = 0;
  int tally_entered = 0;
  int tally_zero_direction = 0;
  int tally_clipped = 0;
  int tally_leaf_changes = 0;
  int tally_skips_8 = 0;
  int tally_skips_64 = 0;
  int tally_skips_1024 = 0;
  int tally_top_value = 0;
  longint tally_steps = 0;
  longint tally_visits = 0;

  // ray port
  logic [207:0] ray_queue [$];
  int ray_gap_percent = 0;
  int random_rays_pending = 0;
  bit ray_taken = 1'b0;

  // hit port
  int hit_ready_percent = 100;
  int hit_stall = 0;
  int hit_hold_low = 0;
  int hit_hold_high = 0;
  bit hit_held = 1'b0;
  logic [95:0] hit_held_data = '0;

  // L1 model
  typedef struct packed {
    logic [39:0] address;
    longint due;
  } fetch_t;
  fetch_t fetch_queue [$];
  int fetch_credits = 0;
  int credits_granted = 0;
  longint last_credit_cycle = 0;
  int first_credit_edges = -1;
  int fetch_latency_min = 8;
  int fetch_latency_max = 30;
  int fetch_ready_percent = 100;
  int fetch_stall = 0;
  int response_percent = 100;
  longint last_due = 0;
  bit request_held = 1'b0;
  logic [39:0] request_held_address = '0;
  logic [39:0] last_request_address = '0;
  longint last_request_cycle = -10;
  int fetches_total = 0;
  logic [35:0] watch_node = '0;
  logic [35:0] watch_words = '0;
  int watch_hits = 0;

  // AXI4-Lite master, write side
  bit write_busy = 1'b0;
  bit write_aborted = 1'b0;
  bit write_started = 1'b0;
  longint write_post_cycle = 0;
  longint write_start_cycle = 0;
  longint write_accept_cycle = 0;
  longint write_handshake_edge = -1;
  longint write_response_edge = -1;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int aw_wait = 0;
  int w_wait = 0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  logic [1:0] write_response = '0;
  bit b_held = 1'b0;
  logic [1:0] b_held_response = '0;
  int bready_percent = 100;
  bit axi_shuffle = 1'b0;
  bit write_check = 1'b0;
  logic [1:0] write_expected = '0;
  string write_what = "";
  int write_root_entry = -1;
  int write_root_field = 0;

  // AXI4-Lite master, read side
  bit read_busy = 1'b0;
  bit read_aborted = 1'b0;
  bit read_started = 1'b0;
  longint read_post_cycle = 0;
  longint read_start_cycle = 0;
  longint read_handshake_edge = -1;
  longint read_response_edge = -1;
  logic [11:0] read_address = '0;
  int ar_wait = 0;
  bit ar_done = 1'b0;
  bit ar_fire = 1'b0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit r_held = 1'b0;
  logic [33:0] r_held_value = '0;
  int rready_percent = 100;
  bit read_check = 1'b0;
  logic [31:0] read_expected_data = '0;
  logic [31:0] read_mask = '0;
  logic [1:0] read_expected = '0;
  string read_what = "";

  // Every edge of clk: cycle count, phase samples and the master's clk_axi
  always @(posedge clk) begin
    cycle = cycle + 1;
    axi_edge = phase_samples[1] && !phase_samples[2];
    phase_samples = {phase_samples[1:0], clk_axi_phase};
    clk_axi = axi_edge;
    if (!rst_n)
      core_reset_edges++;
    else
      core_release_edges++;
    if (axi_edge && !s_axi_aresetn)
      axi_reset_edges++;
    if (cycle > cycle_limit || errors > 200) begin
      if (errors > 200)
        $display("[%0d] BENCH FAIL: stopped after %0d errors", cycle, errors);
      else
        $display("[%0d] BENCH FAIL: watchdog expired with %0d errors", cycle, errors);
      $finish;
    end
  end

  // Between edges: judge the outputs and drive every input; the AXI4-Lite master acts while its clk_axi is high
  always @(negedge clk) begin
    check_core_reset();
    drive_core_reset();
    drive_phase();
    drive_rays();
    take_records();
    serve_fetches();
    if (clk_axi) begin
      check_axi_reset();
      drive_axi_reset();
      run_write_channel();
      run_read_channel();
    end
    check_axi_stall();
    watch_stays();
    if (expected.size() < inflight_floor)
      inflight_floor = expected.size();
  end

  // Resets

  function automatic void clear_root_view();
    for (int i = 0; i < 16; i++) begin
      root_registers[i] = '{32'd0, 32'd0, 32'd0};
      root_valid[i] = 1'b0;
      root_key[i] = '0;
      root_node[i] = '0;
    end
    word_kept.delete();
    word_fetches.delete();
  endfunction

  function automatic void check_core_reset();
    if (rst_n || core_reset_edges < CORE_SETTLE)
      return;
    if (!core_settled) begin
      core_settled = 1'b1;
      core_judging = 1'b1;
      rays_dropped += expected.size();
      expected.delete();
      sent_ray.delete();
    end
    if (ray_ready)
      fail("ray_ready is high during the core reset");
    if (hit_valid)
      fail("hit_valid is high during the core reset");
    if (fetch_req_valid)
      fail("fetch_req_valid is high during the core reset");
    if (fetch_rsp_credit)
      fail("fetch_rsp_credit is high during the core reset");
  endfunction

  function automatic void drive_core_reset();
    if (rst_n) begin
      if (core_reset_request > 0 && (!core_reset_on_tick || axi_edge)) begin
        rst_n = 1'b0;
        core_reset_length = core_reset_request;
        core_reset_request = 0;
        core_reset_on_tick = 1'b0;
        core_reset_edges = 0;
        core_settled = 1'b0;
        core_resets++;
        clear_root_view();
      end
    end else if (core_reset_edges >= core_reset_length) begin
      rst_n = 1'b1;
      core_release_edges = 0;
      rays_since_reset = 0;
      records_since_reset = 0;
      steps_since_reset = 0;
      fetches_since_reset = 0;
      credits_granted = 0;
      first_credit_edges = -1;
      last_due = 0;
    end
  endfunction

  function automatic void check_axi_reset();
    if (s_axi_aresetn || axi_reset_edges < AXI_SETTLE)
      return;
    axi_judging = 1'b1;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("an AXI4-Lite ready or valid is high during the AXI4-Lite reset");
  endfunction

  // The master waits one clk_axi edge after its reset ends before it raises a valid.
  function automatic void drive_axi_reset();
    axi_hold = !s_axi_aresetn;
    if (s_axi_aresetn) begin
      if (axi_reset_request > 0) begin
        s_axi_aresetn = 1'b0;
        axi_reset_length = axi_reset_request;
        axi_reset_request = 0;
        axi_reset_edges = 0;
        axi_resets++;
      end
    end else if (axi_reset_edges >= axi_reset_length) begin
      s_axi_aresetn = 1'b1;
    end
  endfunction

  // The clock controller drives the phase high in alternate cycles; a dropped pulse keeps the alternation.
  function automatic void drive_phase();
    phase_natural = !phase_natural;
    if (phase_hold > 0) begin
      clk_axi_phase = 1'b1;
      phase_hold--;
    end else if (phase_natural && phase_drop_request > 0) begin
      clk_axi_phase = 1'b0;
      phase_drop_request--;
    end else begin
      clk_axi_phase = phase_natural;
      if (phase_natural && phase_hold_request > 1) begin
        phase_hold = phase_hold_request - 1;
        phase_hold_request = 0;
      end
    end
  endfunction

  // Ray port

  function automatic void tally(trace_t result);
    if (result.hit)
      tally_hits++;
    else
      tally_misses++;
    if (result.entered)
      tally_entered++;
    if (result.zero_direction)
      tally_zero_direction++;
    if (!result.hit && result.steps == 0 && result.leaf_visits == 0 && result.skips_of_8 == 0 && result.skips_of_64 == 0 && result.skips_of_1024 == 0)
      tally_clipped++;
    if (result.leaf_visits > 1)
      tally_leaf_changes++;
    if (result.skips_of_8 > 0)
      tally_skips_8++;
    if (result.skips_of_64 > 0)
      tally_skips_64++;
    if (result.skips_of_1024 > 0)
      tally_skips_1024++;
    if (result.hit && result.record[95:76] == 20'hFFFFE)
      tally_top_value++;
    tally_steps += longint'(result.steps);
    tally_visits += longint'(result.leaf_visits);
  endfunction

  function automatic void accept_ray(logic [207:0] ray);
    logic [15:0] tag;
    trace_t result;
    tag = ray[15:0];
    result = trace(ray);
    if (expected.exists(tag))
      fail($sformatf("bench reused tag %0d while it is in flight", tag));
    expected[tag] = result;
    sent_ray[tag] = ray;
    accepted_at[tag] = cycle;
    if (stay_judged)
      arrivals.push_back('{tag, cycle});
    if (events_kept) begin
      kept_ray[tag] = ray;
      transfer_gap[tag] = cycle - last_accept_cycle;
    end
    last_progress = cycle;
    last_accept_cycle = cycle;
    if (race_active && tag == race_tag)
      race_counted_steps = longint'(result.steps);
    if (race_watch && tag == race_tag)
      race_arrival_edge = cycle + 1;
    rays_accepted++;
    if (rst_n) begin
      rays_since_reset++;
      steps_since_reset += longint'(result.steps);
    end
    tally(result);
  endfunction

  function automatic void drive_rays();
    if (ray_taken)
      ray_valid = 1'b0;
    ray_taken = 1'b0;
    if (!ray_valid && (ray_queue.size() > 0 || random_rays_pending > 0) && !odds(ray_gap_percent)) begin
      if (ray_queue.size() > 0) begin
        ray_data = ray_queue.pop_front();
      end else begin
        ray_data = random_ray();
        random_rays_pending--;
      end
      ray_valid = 1'b1;
    end
    if (!ray_valid)
      ray_data[47:16] = next_random(cycle_state);
    if (ray_valid && ray_ready && core_judging) begin
      ray_taken = 1'b1;
      accept_ray(ray_data);
    end
  endfunction

  // Hit port

  function automatic logic ready_pattern(int percent, inout int stall);
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (percent < 100 && odds(2)) begin
      stall = roll(4, 40);
      return 1'b0;
    end
    return odds(percent);
  endfunction

  function automatic void check_record(logic [95:0] record);
    logic [15:0] tag;
    tag = record[15:0];
    records_taken++;
    last_progress = cycle;
    if (rst_n)
      records_since_reset++;
    if (race_watch && tag == race_tag)
      race_record_edge = cycle + 1;
    if (race_active && tag == race_tag && !race_seen) begin
      race_seen = 1'b1;
      race_record = record;
      expected.delete(tag);
      sent_ray.delete(tag);
      return;
    end
    if (!expected.exists(tag)) begin
      fail($sformatf("record for tag %0d, which has no ray in flight: %s", tag, describe_record(record)));
      return;
    end
    if (record !== expected[tag].record)
      fail($sformatf("tag %0d: expected %s, got %s; ray %s", tag, describe_record(expected[tag].record),
                     describe_record(record), describe_ray(sent_ray[tag])));
    judge_stay(tag);
    if (events_kept)
      ray_recorded[tag] = cycle;
    expected.delete(tag);
    sent_ray.delete(tag);
  endfunction

  function automatic void judge_stay(logic [15:0] tag);
    longint stay;
    if (!accepted_at.exists(tag))
      return;
    stay = cycle - accepted_at[tag];
    if (stay > longest_stay) begin
      longest_stay = stay;
      longest_stay_tag = tag;
    end
    if (stay_judged && stay > STAY_BOUND)
      fail($sformatf("tag %0d stayed %0d cycles in the tile, bound %0d; ray %s", tag, stay, STAY_BOUND,
                     describe_ray(sent_ray[tag])));
  endfunction

  // Flag the oldest ray in the tile once it passes the bound, before its record comes
  function automatic void watch_stays();
    if (!stay_judged)
      return;
    while (arrivals.size() > 0 && !(expected.exists(arrivals[0].tag) && accepted_at[arrivals[0].tag] == arrivals[0].at))
      void'(arrivals.pop_front());
    if (arrivals.size() > 0 && cycle - arrivals[0].at > STAY_BOUND) begin
      fail($sformatf("tag %0d is still in the tile %0d cycles after its transfer, bound %0d; ray %s", arrivals[0].tag,
                     cycle - arrivals[0].at, STAY_BOUND, describe_ray(sent_ray[arrivals[0].tag])));
      void'(arrivals.pop_front());
    end
  endfunction

  function automatic void take_records();
    if (core_judging && rst_n && hit_held && !(hit_valid && hit_data == hit_held_data))
      fail("a hit record was dropped or changed before its transfer");
    hit_ready = ready_pattern(hit_ready_percent, hit_stall);
    if (hit_hold_low > 0 && cycle % longint'(hit_hold_low + hit_hold_high) < longint'(hit_hold_low))
      hit_ready = 1'b0;
    hit_held = core_judging && rst_n && hit_valid && !hit_ready;
    hit_held_data = hit_data;
    if (core_judging && hit_valid && hit_ready)
      check_record(hit_data);
  endfunction

  // L1 model

  function automatic void take_request(logic [39:0] address);
    fetch_t entry;
    logic [35:0] node;
    node = address[39:4];
    if (address[3:0] != 4'd0)
      fail($sformatf("fetch request at byte address %010h is not word aligned", address));
    if (!memory.exists(node))
      fail($sformatf("fetch request for word %09h, which holds no node word", node));
    if (address == last_request_address && last_request_cycle == cycle - 1)
      fail($sformatf("word %09h was requested in two consecutive cycles", node));
    last_request_address = address;
    last_request_cycle = cycle;
    entry.address = address;
    entry.due = cycle + longint'(roll(fetch_latency_min, fetch_latency_max));
    if (entry.due <= last_due)
      entry.due = last_due + 1;
    last_due = entry.due;
    fetch_queue.push_back(entry);
    if (events_kept && !node_requested.exists(node))
      node_requested[node] = cycle;
    fetches_total++;
    fetches_since_reset++;
    if (word_fetches.exists(node))
      word_fetches[node]++;
    else
      word_fetches[node] = 1;
    if (node - watch_node < watch_words)
      watch_hits++;
  endfunction

  function automatic void serve_fetches();
    fetch_rsp_valid = 1'b0;
    fetch_rsp_data = {4{next_random(cycle_state)}};

    // drop credits and requests while the core is in reset
    if (!rst_n) begin
      fetch_queue.delete();
      fetch_credits = 0;
      request_held = 1'b0;
      fetch_req_ready = odds(50);
      return;
    end
    if (!core_judging) begin
      fetch_req_ready = 1'b0;
      if (events_kept)
        ready_low.push_back(cycle);
      return;
    end

    // count credits
    if (fetch_rsp_credit) begin
      credits_granted++;
      if (first_credit_edges < 0) begin
        first_credit_edges = core_release_edges;
        if (first_credit_edges > CREDIT_START_LIMIT)
          fail($sformatf("first fetch credit came %0d cycles after the core reset ended", first_credit_edges));
      end else if (credits_granted <= FETCH_ENTRIES && last_credit_cycle != cycle - 1) begin
        fail($sformatf("fetch credit %0d after the core reset did not follow the one before it", credits_granted));
      end
      last_credit_cycle = cycle;
      fetch_credits++;
      if (fetch_credits > FETCH_ENTRIES)
        fail($sformatf("L1 holds %0d credits for %0d response buffer entries", fetch_credits, FETCH_ENTRIES));
    end

    // take requests
    if (request_held && !(fetch_req_valid && fetch_req_addr == request_held_address))
      fail("a fetch request was dropped or changed before its transfer");
    fetch_req_ready = ready_pattern(fetch_ready_percent, fetch_stall);
    if (events_kept && !fetch_req_ready)
      ready_low.push_back(cycle);
    request_held = fetch_req_valid && !fetch_req_ready;
    request_held_address = fetch_req_addr;
    if (fetch_req_valid && fetch_req_ready)
      take_request(fetch_req_addr);

    // answer in order, one word each cycle against a credit
    if (fetch_queue.size() > 0 && fetch_queue[0].due <= cycle && fetch_credits > 0 && odds(response_percent)) begin
      fetch_rsp_valid = 1'b1;
      fetch_rsp_data = read_word(fetch_queue[0].address[39:4]);
      if (events_kept) begin
        word_answered[fetch_queue[0].address[39:4]] = cycle;
        if (!word_kept.exists(fetch_queue[0].address[39:4]))
          word_kept[fetch_queue[0].address[39:4]] = cycle;
      end
      fetch_credits--;
      void'(fetch_queue.pop_front());
    end
  endfunction

  // AXI4-Lite master

  function automatic void run_write_channel();
    if (axi_hold) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      aw_fire = 1'b0;
      w_fire = 1'b0;
      b_held = 1'b0;
      if (write_busy && !s_axi_aresetn) begin
        write_busy = 1'b0;
        write_aborted = 1'b1;
        finish_write();
      end
      return;
    end

    // retire the last edge's handshakes
    if (aw_fire) begin
      s_axi_awvalid = 1'b0;
      aw_done = 1'b1;
    end
    if (w_fire) begin
      s_axi_wvalid = 1'b0;
      w_done = 1'b1;
    end
    if (write_busy && aw_done && w_done && write_handshake_edge < 0)
      write_handshake_edge = cycle;
    if (write_busy && s_axi_bvalid && write_response_edge < 0)
      write_response_edge = cycle;

    // judge the response channel
    if (axi_judging) begin
      if (b_held && !(s_axi_bvalid && s_axi_bresp == b_held_response))
        fail("a write response was dropped or changed before its transfer");
      if (s_axi_bvalid && !(write_busy && aw_done && w_done))
        fail($sformatf("write response %s with no write outstanding", response_name(s_axi_bresp)));
    end

    // present address and data, in either order
    if (write_busy && !aw_done && !s_axi_awvalid) begin
      if (aw_wait > 0) begin
        aw_wait--;
      end else begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_address;
      end
    end
    if (write_busy && !w_done && !s_axi_wvalid) begin
      if (w_wait > 0) begin
        w_wait--;
      end else begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
      end
    end
    if (write_busy && !write_started && (s_axi_awvalid || s_axi_wvalid)) begin
      write_started = 1'b1;
      write_start_cycle = cycle;
    end
    if (!s_axi_awvalid)
      s_axi_awaddr = 12'(next_random(cycle_state));
    if (!s_axi_wvalid) begin
      s_axi_wdata = next_random(cycle_state);
      s_axi_wstrb = 4'(next_random(cycle_state));
    end
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    if (write_busy && (aw_fire || w_fire) && (aw_fire || aw_done) && (w_fire || w_done))
      write_accept_cycle = cycle;

    // take the response
    s_axi_bready = odds(bready_percent);
    b_held = s_axi_bvalid && !s_axi_bready;
    b_held_response = s_axi_bresp;
    if (s_axi_bvalid && s_axi_bready && write_busy && aw_done && w_done) begin
      write_response = s_axi_bresp;
      write_busy = 1'b0;
      finish_write();
    end
  endfunction

  function automatic void run_read_channel();
    if (axi_hold) begin
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      ar_fire = 1'b0;
      r_held = 1'b0;
      if (read_busy && !s_axi_aresetn) begin
        read_busy = 1'b0;
        read_aborted = 1'b1;
        finish_read();
      end
      return;
    end

    // retire the last edge's handshake
    if (ar_fire) begin
      s_axi_arvalid = 1'b0;
      ar_done = 1'b1;
    end
    if (read_busy && ar_done && read_handshake_edge < 0)
      read_handshake_edge = cycle;
    if (read_busy && s_axi_rvalid && read_response_edge < 0)
      read_response_edge = cycle;

    // judge the data channel
    if (axi_judging) begin
      if (r_held && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held_value))
        fail("read data was dropped or changed before its transfer");
      if (s_axi_rvalid && !(read_busy && ar_done))
        fail($sformatf("read data %08h %s with no read outstanding", s_axi_rdata, response_name(s_axi_rresp)));
    end

    // present the address
    if (read_busy && !ar_done && !s_axi_arvalid) begin
      if (ar_wait > 0) begin
        ar_wait--;
      end else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_address;
      end
    end
    if (read_busy && !read_started && s_axi_arvalid) begin
      read_started = 1'b1;
      read_start_cycle = cycle;
    end
    if (!s_axi_arvalid)
      s_axi_araddr = 12'(next_random(cycle_state));
    ar_fire = s_axi_arvalid && s_axi_arready;

    // take the data
    s_axi_rready = odds(rready_percent);
    r_held = s_axi_rvalid && !s_axi_rready;
    r_held_value = {s_axi_rresp, s_axi_rdata};
    if (s_axi_rvalid && s_axi_rready && read_busy && ar_done) begin
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      read_busy = 1'b0;
      finish_read();
    end
  endfunction

  // outcome of a write, judged once here for every caller
  function automatic void finish_write();
    if (!write_aborted && write_response == OKAY && write_root_entry >= 0)
      apply_root_write(write_root_entry, write_root_field, write_data);
    if (!write_aborted && write_response == OKAY && write_address == REG_CONTROL && (write_data & FLUSH) != 0) begin
      word_kept.delete();
      word_fetches.delete();
    end
    if (!write_check)
      return;
    if (write_aborted)
      fail($sformatf("%s: write to %03h got no response", write_what, write_address));
    else if (write_response !== write_expected)
      fail($sformatf("%s: write of %08h to %03h returned %s, expected %s", write_what, write_data, write_address,
                     response_name(write_response), response_name(write_expected)));
  endfunction

  function automatic void finish_read();
    if (!read_check)
      return;
    if (read_aborted)
      fail($sformatf("%s: read of %03h got no data", read_what, read_address));
    else if (read_response !== read_expected || ((read_data ^ read_expected_data) & read_mask) != 0)
      fail($sformatf("%s: read of %03h gave %08h %s, expected %08h %s (mask %08h)", read_what, read_address, read_data,
                     response_name(read_response), read_expected_data, response_name(read_expected), read_mask));
  endfunction

  // give up on an access that makes no progress, so that a stuck port fails at once
  function automatic void check_axi_stall();
    if (write_busy && cycle - write_post_cycle > AXI_STALL_LIMIT) begin
      fail($sformatf("write of %08h to %03h stuck for %0d cycles", write_data, write_address, AXI_STALL_LIMIT));
      write_aborted = 1'b1;
      write_busy = 1'b0;
    end
    if (read_busy && cycle - read_post_cycle > AXI_STALL_LIMIT) begin
      fail($sformatf("read of %03h stuck for %0d cycles", read_address, AXI_STALL_LIMIT));
      read_aborted = 1'b1;
      read_busy = 1'b0;
    end
  endfunction

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit check,
                            input logic [1:0] expected_response, input string what, input int root_entry);
    wait (!write_busy);
    @(posedge clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_check = check;
    write_expected = expected_response;
    write_what = what;
    write_root_entry = root_entry;
    write_root_field = int'(address[3:2]);
    aw_wait = axi_shuffle ? pick(0, 3) : 0;
    w_wait = axi_shuffle ? pick(0, 3) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    write_started = 1'b0;
    write_aborted = 1'b0;
    write_handshake_edge = -1;
    write_response_edge = -1;
    write_post_cycle = cycle;
    write_busy = 1'b1;
    wait (!write_busy);
  endtask

  task automatic post_read(input logic [11:0] address, input bit check, input logic [31:0] expected_data, input logic [31:0] mask,
                           input logic [1:0] expected_response, input string what);
    wait (!read_busy);
    @(posedge clk);
    read_address = address;
    read_check = check;
    read_expected_data = expected_data;
    read_mask = mask;
    read_expected = expected_response;
    read_what = what;
    ar_wait = axi_shuffle ? pick(0, 3) : 0;
    ar_done = 1'b0;
    read_started = 1'b0;
    read_aborted = 1'b0;
    read_handshake_edge = -1;
    read_response_edge = -1;
    read_post_cycle = cycle;
    read_busy = 1'b1;
    wait (!read_busy);
  endtask

  // unchecked accesses, for the cases that a reset may cut
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    post_write(address, data, strobe, 1'b0, OKAY, "", -1);
    response = write_response;
    completed = !write_aborted;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    post_read(address, 1'b0, '0, '0, OKAY, "");
    data = read_data;
    response = read_response;
    completed = !read_aborted;
  endtask

  // Accesses raced by one ray into an idle tile
  // A negative offset sends the ray that many cycles before the access starts, any
  // other offset that many cycles after the master raises the access's first valid.
  function automatic void watch_race(logic [207:0] ray);
    race_watch = 1'b1;
    race_tag = ray[15:0];
    race_arrival_edge = -1;
    race_record_edge = -1;
  endfunction

  task automatic race_write(input int offset, input logic [11:0] address, input logic [31:0] data, input logic [207:0] ray,
                            output logic [1:0] response, output bit completed);
    watch_race(ray);
    if (offset < 0) begin
      ray_queue.push_back(ray);
      wait_cycles(-offset - 1);
      axi_write(address, data, 4'hF, response, completed);
    end else begin
      fork
        axi_write(address, data, 4'hF, response, completed);
        begin
          wait (write_busy && write_started);
          wait (cycle >= write_start_cycle + longint'(offset));
          ray_queue.push_back(ray);
        end
      join
    end
  endtask

  task automatic race_read(input int offset, input logic [11:0] address, input logic [207:0] ray, output logic [31:0] data,
                           output logic [1:0] response, output bit completed);
    watch_race(ray);
    if (offset < 0) begin
      ray_queue.push_back(ray);
      wait_cycles(-offset - 1);
      axi_read(address, data, response, completed);
    end else begin
      fork
        axi_read(address, data, response, completed);
        begin
          wait (read_busy && read_started);
          wait (cycle >= read_start_cycle + longint'(offset));
          ray_queue.push_back(ray);
        end
      join
    end
  endtask

  // Judge the tile's idle state in a race, in edges of clk: the tile looks at it after
  // the access's address (and data) arrive and before its response leaves. A ray that
  // arrived by the first edge and left after the second was in the tile throughout,
  // and one that arrived at the second edge or later was not there at all.
  function automatic int race_outcome(string what, longint handshake_edge, longint response_edge);
    race_watch = 1'b0;
    if (race_arrival_edge < 0 || handshake_edge < 0 || response_edge < 0) begin
      fail($sformatf("%s: race not timed (ray at %0d, access at %0d, response at %0d)", what, race_arrival_edge,
                     handshake_edge, response_edge));
      return 0;
    end
    if (race_arrival_edge <= handshake_edge && (race_record_edge < 0 || race_record_edge > response_edge))
      return 1;
    if (race_arrival_edge >= response_edge)
      return -1;
    return 0;
  endfunction

  function automatic void check_race_write(string what, logic [1:0] response);
    case (race_outcome(what, write_handshake_edge, write_response_edge))
      1: if (response != SLVERR)
           fail($sformatf("%s: ray arrived at edge %0d and the write at %0d, yet the write returned %s with the tile busy",
                          what, race_arrival_edge, write_handshake_edge, response_name(response)));
      -1: if (response != OKAY)
           fail($sformatf("%s: ray arrived at edge %0d after the response at %0d, yet the write returned %s with the tile idle",
                          what, race_arrival_edge, write_response_edge, response_name(response)));
      default: ;
    endcase
  endfunction

  function automatic void check_race_status(string what, logic [31:0] status, longint handshake_edge, longint response_edge);
    case (race_outcome(what, handshake_edge, response_edge))
      1: if (status[0])
           fail($sformatf("%s: ray arrived at edge %0d and the read at %0d, yet STATUS.IDLE read 1 with the ray in the tile",
                          what, race_arrival_edge, handshake_edge));
      -1: if (!status[0])
           fail($sformatf("%s: ray arrived at edge %0d after the read's data at %0d, yet STATUS.IDLE read 0 with the tile idle",
                          what, race_arrival_edge, response_edge));
      default: ;
    endcase
  endfunction

  // Register access

  function automatic logic [11:0] root_address(int entry, int field);
    return REG_ROOT + 12'(16 * entry + 4 * field);
  endfunction

  function automatic void apply_root_write(int entry, int field, logic [31:0] value);
    root_registers[entry][field] = value;
    root_valid[entry] = root_registers[entry][ROOT_KEY][31];
    root_key[entry] = root_registers[entry][ROOT_KEY][5:0];
    root_node[entry] = {root_registers[entry][ROOT_HIGH][3:0], root_registers[entry][ROOT_LOW]};
    word_kept.delete();
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected_response,
                              input string what);
    post_write(address, data, 4'hF, 1'b1, expected_response, what, -1);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string what);
    post_read(address, 1'b1, expected_data, mask, expected_response, what);
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data, input string what);
    post_read(address, 1'b1, '0, '0, OKAY, what);
    data = read_data;
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [47:0] value);
    logic [31:0] low;
    read_okay(address, low, "counter low word");
    read_expect(address + 12'd4, 32'd0, 32'hFFFF_0000, OKAY, "counter high word");
    value = {read_data[15:0], low};
  endtask

  task automatic snapshot();
    write_expect(REG_CONTROL, SNAPSHOT, OKAY, "snapshot");
  endtask

  // a write to the root table, which the view follows when the tile accepts it
  task automatic write_root(input int entry, input int field, input logic [31:0] value, input logic [1:0] expected_response,
                            input string what);
    post_write(root_address(entry, field), value, 4'hF, 1'b1, expected_response, what, entry);
  endtask

  task automatic program_entry(input int entry, input bit valid, input logic [5:0] key, input logic [35:0] node);
    write_root(entry, ROOT_LOW, node[31:0], OKAY, "root table");
    write_root(entry, ROOT_HIGH, {28'd0, node[35:32]}, OKAY, "root table");
    write_root(entry, ROOT_KEY, {valid, 25'd0, key}, OKAY, "root table");
  endtask

  task automatic do_check_root_table(input string what);
    for (int i = 0; i < 16; i++)
      for (int f = 0; f < 3; f++)
        read_expect(root_address(i, f), root_registers[i][f], ROOT_FIELDS[f], OKAY, what);
  endtask

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    core_reset_request = length;
    wait (!rst_n);
    wait (rst_n);
  endtask

  task automatic axi_reset(input int length);
    @(posedge clk);
    axi_reset_request = length;
    wait (!s_axi_aresetn);
    wait (s_axi_aresetn);
  endtask

  task automatic both_resets(input int core_length, input int axi_length);
    @(posedge clk);
    core_reset_on_tick = 1'b1;
    core_reset_request = core_length;
    axi_reset_request = axi_length;
    wait (!rst_n && !s_axi_aresetn);
    wait (rst_n && s_axi_aresetn);
  endtask

  task automatic do_drain(input string what);
    int shown;
    last_progress = cycle;
    while ((ray_queue.size() > 0 || random_rays_pending > 0 || ray_valid || expected.size() > 0 || (race_active && !race_seen)) &&
           cycle - last_progress < RAY_STALL_LIMIT)
      @(posedge clk);
    if (ray_queue.size() > 0 || random_rays_pending > 0 || ray_valid || expected.size() > 0) begin
      fail($sformatf("%s: %0d records missing and %0d rays unsent, no progress in %0d cycles", what, expected.size(),
                     ray_queue.size() + random_rays_pending, RAY_STALL_LIMIT));
      shown = 0;
      foreach (expected[tag]) begin
        if (shown < 4)
          note($sformatf("  waiting for %s, expected %s", describe_ray(sent_ray[tag]), describe_record(expected[tag].record)));
        shown++;
      end
      expected.delete();
      sent_ray.delete();
      cancel_rays();
    end
  endtask

  task automatic do_wait_idle(input string what);
    logic [31:0] status;
    longint start;
    do_drain(what);
    start = cycle;
    while (fetch_queue.size() > 0 && cycle - start < 5000)
      @(posedge clk);
    wait_cycles(8);
    for (int poll = 0; poll < 20; poll++) begin
      read_okay(REG_STATUS, status, "status");
      if (status[0])
        return;
    end
    fail($sformatf("%s: STATUS.IDLE stays 0 with no ray in the tile (STATUS %08h)", what, status));
  endtask

  // Memory image and scenes

  logic [35:0] next_node = '0;
  logic [19:0] next_value = '0;
  logic [35:0] leaf_corners [$];
  logic [35:0] leaf_nodes [$];
  bit collect_targets = 1'b1;
  logic [35:0] special_corner = '1;

  function automatic logic [35:0] allocate(int words);
    logic [35:0] address;
    address = next_node;
    next_node = next_node + 36'(words);
    return address;
  endfunction

  function automatic logic [511:0] random_mask(int permille);
    logic [511:0] mask;
    mask = '0;
    for (int m = 0; m < 512; m++)
      mask[m] = pick(0, 999) < permille;
    return mask;
  endfunction

  // write a node; the reserved bits carry junk that the tile must ignore
  function automatic void write_node(logic [35:0] address, int words, logic [4095:0] children, logic [35:0] child_base);
    int count;
    count = 0;
    for (int w = 0; w < words; w++) begin
      memory[address + 36'(w)] = {16'(next_random(stimulus_state)), child_base, 12'(count), children[64 * w +: 64]};
      count += $countones(children[64 * w +: 64]);
    end
  endfunction

  function automatic void write_leaf(logic [35:0] address, logic [19:0] value_base, logic [511:0] mask);
    logic [127:0] junk;
    for (int w = 0; w < 4; w++)
      junk[32 * w +: 32] = next_random(stimulus_state);
    memory[address] = {junk[127:20], value_base};
    for (int w = 0; w < 4; w++)
      memory[address + 36'(1 + w)] = mask[128 * w +: 128];
  endfunction

  function automatic int voxel_density();
    int choice;
    choice = pick(0, 9);
    if (choice == 0)
      return 0;
    if (choice < 4)
      return 10;
    if (choice < 7)
      return 40;
    if (choice < 9)
      return 120;
    return 400;
  endfunction

  // new masks and value bases for every reachable leaf but the 0xFFFFE one
  function automatic void rewrite_leaves();
    logic [511:0] mask;
    foreach (leaf_nodes[i]) begin
      if (leaf_corners[i] != special_corner) begin
        mask = random_mask(voxel_density());
        write_leaf(leaf_nodes[i], next_value, mask);
        next_value = next_value + 20'($countones(mask));
      end
    end
  endfunction

  // Cache slots of a slice
  // A lower node's slot folds its address bits 7:3 with bits 12:8. A leaf's
  // slot is its place in a block of 4 x 4 x 4 leaves, folded with the slot of
  // its lower node.
  localparam int KIND_LOWER = 1;
  localparam int KIND_LEAF = 2;
  int node_kind [logic [35:0]];
  logic [5:0] node_slot [logic [35:0]];
  logic [35:0] leaf_parent [logic [35:0]];

  function automatic void note_lower(logic [35:0] lower);
    node_kind[lower] = KIND_LOWER;
    node_slot[lower] = {1'b0, lower[7:3] ^ lower[12:8]};
  endfunction

  // leaf at corner {z, y, x} under the given lower node
  function automatic void note_leaf(logic [35:0] leaf, logic [35:0] lower, logic [35:0] corner);
    node_kind[leaf] = KIND_LEAF;
    node_slot[leaf] = {corner[28:27], corner[16:15], corner[4:3]} ^ {lower[7:3] ^ lower[12:8], 1'b0};
    leaf_parent[leaf] = lower;
  endfunction

  // lower node at corner {z, y, x} over the given leaf cells; density below 0 picks one for each leaf
  function automatic void build_lower(logic [35:0] address, logic [511:0] leaf_cells, logic [35:0] corner, int density,
                                      logic [35:0] leaf_block);
    logic [35:0] leaf_corner;
    logic [511:0] mask;
    int n;
    write_node(address, 8, {3584'd0, leaf_cells}, leaf_block);
    note_lower(address);
    n = 0;
    for (int l = 0; l < 512; l++) begin
      if (leaf_cells[l]) begin
        leaf_corner = {corner[35:24] + 12'(8 * (l / 64)), corner[23:12] + 12'(8 * ((l / 8) % 8)), corner[11:0] + 12'(8 * (l % 8))};
        if (leaf_corner == special_corner) begin
          write_leaf(leaf_block + 36'(5 * n), 20'hFFFF0, 512'h7FFF);
        end else begin
          mask = random_mask((density < 0) ? voxel_density() : density);
          write_leaf(leaf_block + 36'(5 * n), next_value, mask);
          next_value = next_value + 20'($countones(mask));
        end
        if (collect_targets) begin
          leaf_corners.push_back(leaf_corner);
          leaf_nodes.push_back(leaf_block + 36'(5 * n));
        end
        note_leaf(leaf_block + 36'(5 * n), address, leaf_corner);
        n++;
      end
    end
  endfunction

  function automatic logic [35:0] region_corner(logic [5:0] key);
    return {12'(1024 * key[5:4]), 12'(1024 * key[3:2]), 12'(1024 * key[1:0])};
  endfunction

  // upper node over the given lower cells, each lower node over random leaf cells
  function automatic void build_upper(logic [35:0] upper, logic [5:0] key, logic [4095:0] lower_cells, int leaf_percent,
                                      logic [35:0] straddle_block);
    logic [35:0] lower_block;
    logic [35:0] corner;
    logic [35:0] region;
    logic [511:0] leaf_cells;
    int n;
    int count;
    region = region_corner(key);
    lower_block = allocate(8 * $countones(lower_cells));
    write_node(upper, 64, lower_cells, lower_block);
    n = 0;
    for (int c = 0; c < 4096; c++) begin
      if (lower_cells[c]) begin
        corner = {region[35:24] + 12'(64 * (c / 256)), region[23:12] + 12'(64 * ((c / 16) % 16)), region[11:0] + 12'(64 * (c % 16))};
        for (int l = 0; l < 512; l++)
          leaf_cells[l] = pick(0, 99) < leaf_percent;
        if (special_corner[35:30] == corner[35:30] && special_corner[23:18] == corner[23:18] && special_corner[11:6] == corner[11:6])
          leaf_cells[{special_corner[29:27], special_corner[17:15], special_corner[5:3]}] = 1'b1;
        leaf_cells[pick(0, 511)] = 1'b1;
        count = $countones(leaf_cells);
        build_lower(lower_block + 36'(8 * n), leaf_cells, corner, -1,
                    (n == 0 && straddle_block != 0) ? straddle_block : allocate(5 * count));
        n++;
      end
    end
  endfunction

  function automatic logic [4095:0] random_cells(int count);
    logic [4095:0] cells;
    cells = '0;
    for (int i = 0; i < count; i++)
      cells[pick(0, 4095)] = 1'b1;
    return cells;
  endfunction

  // scene nodes
  logic [35:0] upper_main = '0;
  logic [35:0] upper_other = '0;
  logic [35:0] upper_wrapped = '0;
  logic [35:0] upper_shadowed = '0;
  logic [35:0] upper_far = '0;
  logic [35:0] upper_empty = '0;
  logic [35:0] upper_invalid = '0;
  logic [35:0] upper_new = '0;

  // root table that a scene wants
  logic scene_valid [16];
  logic [5:0] scene_key [16];
  logic [35:0] scene_node [16];

  function automatic void set_scene_entry(int entry, logic valid, logic [5:0] key, logic [35:0] node);
    scene_valid[entry] = valid;
    scene_key[entry] = key;
    scene_node[entry] = node;
  endfunction

  // Traversal scene: regions with data, a wrapped upper node, a shadowed duplicate key, an invalid entry and an empty upper node
  function automatic void build_traversal_scene(bit wrap_upper, int cells_per_region);
    logic [4095:0] cells;
    clear_volume();
    leaf_corners.delete();
    leaf_nodes.delete();
    next_node = 36'h0_0004_0000;
    next_value = '0;
    special_corner = {12'd0, 12'd16, 12'd40};

    // region 0 holds the leaf whose last value index is 0xFFFFE
    upper_main = allocate(64);
    cells = random_cells(cells_per_region);
    cells[0] = 1'b1;
    build_upper(upper_main, 6'd0, cells, 8, '0);

    // region 1 sits in an upper node whose words wrap at 2^36
    upper_wrapped = wrap_upper ? 36'hF_FFFF_FFE0 : allocate(64);
    build_upper(upper_wrapped, 6'd1, random_cells(cells_per_region), 8, '0);

    // region 20 twice: the lower entry wins
    upper_other = allocate(64);
    build_upper(upper_other, 6'd20, random_cells(cells_per_region), 6, '0);
    // Rays aim only at leaves that the table can reach.
    collect_targets = 1'b0;
    upper_shadowed = allocate(64);
    build_upper(upper_shadowed, 6'd20, random_cells(cells_per_region * 2), 30, '0);

    // region 21 behind an invalid entry
    upper_invalid = allocate(64);
    build_upper(upper_invalid, 6'd21, random_cells(cells_per_region), 8, '0);
    collect_targets = 1'b1;

    // region 63, the far corner
    upper_far = allocate(64);
    build_upper(upper_far, 6'd63, random_cells(cells_per_region), 8, '0);

    // region 2 has an upper node with no children
    upper_empty = allocate(64);
    write_node(upper_empty, 64, '0, allocate(0));

    // root table: shadowed duplicates at entries 8 and 9, invalid entries and junk
    // Entries 10 and 11 win their keys while entries 2 and 3 hold other nodes, so a
    // match reported under the wrong entry reads the wrong tree.
    for (int i = 0; i < 16; i++) begin
      scene_valid[i] = 1'b0;
      scene_key[i] = 6'(pick(0, 63));
      scene_node[i] = 36'(next_random(stimulus_state));
    end
    set_scene_entry(0, 1'b1, 6'd0, upper_main);
    set_scene_entry(1, 1'b1, 6'd1, upper_wrapped);
    set_scene_entry(2, 1'b1, 6'd20, upper_other);
    set_scene_entry(3, 1'b0, 6'd63, upper_shadowed);
    set_scene_entry(4, 1'b0, 6'd21, upper_invalid);
    set_scene_entry(8, 1'b1, 6'd0, upper_shadowed);
    set_scene_entry(9, 1'b1, 6'd20, upper_shadowed);
    set_scene_entry(10, 1'b1, 6'd2, upper_empty);
    set_scene_entry(11, 1'b1, 6'd63, upper_far);
  endfunction

  task automatic do_program_traversal_table();
    for (int i = 0; i < 16; i++)
      program_entry(i, scene_valid[i], scene_key[i], scene_node[i]);
  endtask

  // Block scene: one lower node with a 4 x 4 x 4 block of leaves at its low corner, so every slice's caches hold it
  function automatic void build_block_scene(logic [11:0] lower_cell, logic [35:0] corner, int density);
    logic [4095:0] cells;
    logic [511:0] leaf_cells;
    logic [35:0] lower;
    clear_volume();
    leaf_corners.delete();
    leaf_nodes.delete();
    next_node = 36'h3_0000_0000;
    next_value = '0;
    special_corner = '1;
    upper_main = allocate(64);
    lower = allocate(8);
    cells = '0;
    cells[lower_cell] = 1'b1;
    write_node(upper_main, 64, cells, lower);
    leaf_cells = '0;
    for (int l = 0; l < 512; l++)
      if (l % 8 < 4 && (l / 8) % 8 < 4 && l / 64 < 4)
        leaf_cells[l] = 1'b1;
    build_lower(lower, leaf_cells, corner, density, allocate(5 * 64));
  endfunction

  // active voxels in parts per ten thousand, for leaves sparser than random_mask gives
  function automatic logic [511:0] sparse_mask(int per_ten_thousand);
    logic [511:0] mask;
    mask = '0;
    for (int m = 0; m < 512; m++)
      mask[m] = pick(0, 9999) < per_ten_thousand;
    return mask;
  endfunction

  // new sparse masks for every leaf of the scene, with consecutive value ranges
  function automatic void thin_leaves(int per_ten_thousand);
    logic [511:0] mask;
    next_value = '0;
    foreach (leaf_nodes[i]) begin
      mask = sparse_mask(per_ten_thousand);
      write_leaf(leaf_nodes[i], next_value, mask);
      next_value = next_value + 20'($countones(mask));
    end
  endfunction

  // Face and alias scene, built after the traversal scene while the tile is idle
  // Leaf layers line the six faces of the volume, so that walks leave it from
  // inside a leaf. Region ALIAS_HOME and each region of ALIAS_KEYS hold one lower
  // node each, at addresses that differ from the home node's in one bit only.
  localparam logic [5:0] ALIAS_HOME = 6'd42;
  localparam logic [5:0] ALIAS_KEYS [4] = '{6'd21, 6'd26, 6'd37, 6'd10};
  localparam int ALIAS_BITS [4] = '{13, 22, 29, 35};
  localparam logic [35:0] ALIAS_LOWER = 36'h5_5000_0100;
  localparam int ALIAS_CELL = 8 * 256 + 8 * 16 + 8;

  // upper node over one lower cell, its leaves where leaf_cells says
  function automatic logic [35:0] build_single(logic [5:0] key, int lower_cell, logic [35:0] lower, logic [511:0] leaf_cells,
                                               int density);
    logic [4095:0] cells;
    logic [35:0] upper;
    logic [35:0] region;
    logic [35:0] corner;
    region = region_corner(key);
    corner = {region[35:24] + 12'(64 * (lower_cell / 256)), region[23:12] + 12'(64 * ((lower_cell / 16) % 16)),
              region[11:0] + 12'(64 * (lower_cell % 16))};
    upper = allocate(64);
    cells = '0;
    cells[lower_cell] = 1'b1;
    write_node(upper, 64, cells, lower);
    build_lower(lower, leaf_cells, corner, density, allocate(5 * $countones(leaf_cells)));
    return upper;
  endfunction

  function automatic void build_face_scene();
    logic [511:0] low_layers;
    logic [511:0] high_layers;
    collect_targets = 1'b0;
    special_corner = '1;

    // Line the faces at 0 and at 4095 with leaf layers
    for (int l = 0; l < 512; l++) begin
      low_layers[l] = l % 8 == 0 || (l / 8) % 8 == 0 || l / 64 == 0;
      high_layers[l] = l % 8 == 7 || (l / 8) % 8 == 7 || l / 64 == 7;
    end
    for (int i = 0; i < 16; i++)
      set_scene_entry(i, 1'b0, 6'(pick(0, 63)), 36'(next_random(stimulus_state)));
    set_scene_entry(0, 1'b1, 6'd0, build_single(6'd0, 0, allocate(8), low_layers, 30));
    set_scene_entry(1, 1'b1, 6'd63, build_single(6'd63, 4095, allocate(8), high_layers, 30));

    // Put a 4 x 4 x 4 block of leaves under each alias node
    for (int l = 0; l < 512; l++)
      low_layers[l] = l % 8 < 4 && (l / 8) % 8 < 4 && l / 64 < 4;
    set_scene_entry(2, 1'b1, ALIAS_HOME, build_single(ALIAS_HOME, ALIAS_CELL, ALIAS_LOWER, low_layers, 30));
    for (int k = 0; k < 4; k++)
      set_scene_entry(3 + k, 1'b1, ALIAS_KEYS[k],
                      build_single(ALIAS_KEYS[k], ALIAS_CELL, ALIAS_LOWER ^ (36'd1 << ALIAS_BITS[k]), low_layers, 30));
  endfunction

  // walks that leave the volume from inside a leaf, before their t range ends
  function automatic void queue_face_rays(int per_face);
    logic [207:0] ray;
    real p [3];
    real d [3];
    int found;
    for (int side = 0; side < 2; side++) begin
      for (int a = 0; a < 3; a++) begin
        found = 0;
        for (int attempt = 0; attempt < 1000 && found < per_face; attempt++) begin
          for (int b = 0; b < 3; b++) begin
            p[b] = (side == 0) ? 0.2 + 63.6 * uniform() : 4032.2 + 63.6 * uniform();
            d[b] = (pick(0, 2) == 0) ? 0.0 : 0.15 * direction_component();
          end
          p[a] = (side == 0) ? 0.2 + 7.6 * uniform() : 4088.2 + 7.6 * uniform();
          d[a] = (side == 0) ? -(0.5 + 0.5 * uniform()) : 0.5 + 0.5 * uniform();
          ray = ray_through(p[0], p[1], p[2], d[0], d[1], d[2], 0.0, 0.0, -1.0);
          if (trace(ray).left_face[a]) begin
            ray_queue.push_back(ray);
            found++;
          end
        end
        if (found < per_face)
          fail($sformatf("face scene gives only %0d walks out through face %0d of axis %0d", found, side, a));
      end
    end
  endfunction

  // The same walk in an alias region and in the home region, alternately, eight times
  // Eight alternating rays give two neighbours in one group of the dispatcher
  // whatever the group boundaries, so that one slice sees both nodes in turn.
  function automatic void queue_alias_rays(int paths);
    logic [207:0] home;
    logic [207:0] other;
    logic [35:0] home_corner;
    logic [35:0] other_corner;
    real p [3];
    trace_t home_result;
    trace_t other_result;
    logic [207:0] ray;
    int found;
    home_corner = region_corner(ALIAS_HOME);
    for (int k = 0; k < 4; k++) begin
      other_corner = region_corner(ALIAS_KEYS[k]);
      found = 0;
      for (int attempt = 0; attempt < 500 && found < paths; attempt++) begin
        for (int b = 0; b < 3; b++)
          p[b] = real'(home_corner[12 * b +: 12]) + 512.5 + 31.0 * uniform();
        home = ray_through(p[0], p[1], p[2], direction_component(), direction_component(), direction_component(), 0.0, 0.0,
                           48.0);
        other = home;
        for (int b = 0; b < 3; b++)
          other[16 + 24 * b +: 24] = 24'(origin_of(home, b) + 1024 * (longint'(other_corner[12 * b +: 12]) -
                                                                      longint'(home_corner[12 * b +: 12])));
        home_result = trace(home);
        other_result = trace(other);
        if (home_result.hit || other_result.hit) begin
          for (int r = 0; r < 8; r++) begin
            ray = (r % 2 == 0) ? other : home;
            ray[15:0] = next_tag;
            next_tag = next_tag + 16'd1;
            ray_queue.push_back(ray);
          end
          found++;
        end
      end
      if (found < paths)
        fail($sformatf("alias scene gives only %0d walks that tell bit %0d apart", found, ALIAS_BITS[k]));
    end
  endfunction

  // Leaf alias passes, after the face scene
  // Root entry LEAF_ALIAS_ENTRY points, one pass at a time, at an upper node over
  // a single lower node: the home node, or its neighbour one address bit away. The
  // neighbours in bits 2:0 overlap the home node, so all four share a block of
  // twelve words whose first four are empty, which keeps every count exact. Bit 3
  // of the home address is 0, so that its neighbour in bit 3 lies clear of that block.
  localparam logic [5:0] LEAF_ALIAS_KEY = 6'd52;
  localparam int LEAF_ALIAS_ENTRY = 7;
  localparam int LEAF_ALIAS_CELL = 5 * 256 + 9 * 16 + 3;
  localparam logic [35:0] LEAF_ALIAS_HOME = 36'h9_63A5_C7C7;
  localparam logic [2:0] LEAF_ALIAS_HALF = 3'b110;
  localparam int LEAF_ALIAS_NODES = 37;
  localparam int LEAF_ALIAS_PASSES = 79;
  localparam int LEAF_ALIAS_DENSITY = 60;

  logic [35:0] leaf_alias_upper [LEAF_ALIAS_NODES];
  bit leaf_alias_built [LEAF_ALIAS_NODES];
  logic [35:0] leaf_alias_slot_leaf [64];

  // node 0 is the home node, node 1 + b its neighbour in address bit b
  function automatic logic [35:0] leaf_alias_lower(int node);
    return (node == 0) ? LEAF_ALIAS_HOME : LEAF_ALIAS_HOME ^ (36'd1 << (node - 1));
  endfunction

  // leaves with consecutive value ranges, each with at least one active voxel
  function automatic void write_leaf_block(logic [35:0] block, int count);
    logic [511:0] mask;
    for (int n = 0; n < count; n++) begin
      mask = random_mask(LEAF_ALIAS_DENSITY);
      mask[pick(0, 511)] = 1'b1;
      write_leaf(block + 36'(5 * n), next_value, mask);
      next_value = next_value + 20'($countones(mask));
    end
  endfunction

  // Write a node's words before its first pass, while the tile is idle
  // The home node's words also serve its neighbours in bits 2:0, which need only
  // an upper node of their own.
  function automatic void build_leaf_alias_node(int node);
    logic [4095:0] cells;
    logic [35:0] address;
    logic [35:0] block;
    int words;
    int count;

    // Write the lower node and its leaves, on words that no other scene uses
    cells = '0;
    if (node == 0) begin
      address = LEAF_ALIAS_HOME - 36'd4;
      words = 12;
      cells[64 * 4 +: 512] = '1;
    end else begin
      address = leaf_alias_lower(node);
      words = (node > 3) ? 8 : 0;
      for (int l = 0; l < 512; l++)
        cells[l] = {l[8], l[5], l[2]} == LEAF_ALIAS_HALF;
    end
    for (int w = 0; w < words; w++)
      if (memory.exists(address + 36'(w)))
        fail($sformatf("leaf alias node %0d would overwrite word %09h", node, address + 36'(w)));
    if (words > 0) begin
      count = $countones(cells);
      block = allocate(5 * count);
      write_node(address, words, cells, block);
      write_leaf_block(block, count);
    end

    // Put an upper node over it
    cells = '0;
    cells[LEAF_ALIAS_CELL] = 1'b1;
    leaf_alias_upper[node] = allocate(64);
    write_node(leaf_alias_upper[node], 64, cells, leaf_alias_lower(node));
    leaf_alias_built[node] = 1'b1;
  endfunction

  // Passes alternate between the home and one neighbour: a node one address bit
  // away, or the home node's leaves one high voxel bit away
  function automatic void leaf_alias_pass(int pass, output int node, output logic [2:0] half);
    int change;
    node = 0;
    half = LEAF_ALIAS_HALF;
    if (pass % 2 == 0)
      return;
    change = pass / 2;
    if (change < 36)
      node = 1 + change;
    else
      half = LEAF_ALIAS_HALF ^ (3'd1 << (change - 36));
  endfunction

  // One ray for each leaf slot, from an active voxel inside the leaf
  // Ray i of every pass aims at the leaf that the tile keeps in leaf slot i: the
  // slot is the leaf's place under its lower node, folded with address bits 12:3
  // of that node. Each slot so meets every change of one tag bit, both ways.
  function automatic logic [207:0] leaf_alias_ray(int pass, int slot, output bit kept);
    logic [35:0] lower;
    logic [35:0] corner;
    logic [5:0] place;
    logic [2:0] half;
    logic [511:0] mask;
    logic [207:0] ray;
    longint voxel [3];
    place_t where;
    trace_t result;
    int node;
    int m;
    leaf_alias_pass(pass, node, half);
    lower = leaf_alias_lower(node);
    place = 6'(slot) ^ {lower[7:3] ^ lower[12:8], 1'b0};
    corner = region_corner(LEAF_ALIAS_KEY);
    voxel[0] = longint'(corner[11:0]) + 64 * (LEAF_ALIAS_CELL % 16) + 8 * (4 * longint'(half[0]) + longint'(place[1:0]));
    voxel[1] = longint'(corner[23:12]) + 64 * ((LEAF_ALIAS_CELL / 16) % 16) + 8 * (4 * longint'(half[1]) + longint'(place[3:2]));
    voxel[2] = longint'(corner[35:24]) + 64 * (LEAF_ALIAS_CELL / 256) + 8 * (4 * longint'(half[2]) + longint'(place[5:4]));
    where = locate(memory, root_valid, root_key, root_node, voxel);
    kept = pass > 0 && where.leaf == leaf_alias_slot_leaf[slot];
    leaf_alias_slot_leaf[slot] = where.leaf;
    if (where.cell_size != 0) begin
      fail($sformatf("leaf alias pass %0d finds no leaf for slot %0d", pass, slot));
      return '0;
    end

    // Start inside an active voxel, so that the record names the leaf
    mask = leaf_mask(memory, where.leaf);
    m = pick(0, 511);
    while (!mask[m])
      m = (m + 1) % 512;
    ray = ray_through(real'(voxel[0] + m % 8) + 0.25 + 0.5 * uniform(), real'(voxel[1] + (m / 8) % 8) + 0.25 + 0.5 * uniform(),
                      real'(voxel[2] + m / 64) + 0.25 + 0.5 * uniform(), direction_component(), direction_component(),
                      direction_component(), 0.0, 0.0, -1.0);
    result = trace(ray);
    if (!result.hit || result.steps != 1)
      fail($sformatf("leaf alias pass %0d, slot %0d: ray gives %s after %0d steps", pass, slot,
                     describe_record(result.record), result.steps));
    return ray;
  endfunction

  // Queue the pass's rays in slot order, starting from an empty queue
  function automatic void queue_leaf_alias_rays(int pass);
    bit kept;
    int count;
    count = 0;
    while (ray_queue.size() < 64) begin
      ray_queue.push_back(leaf_alias_ray(pass, ray_queue.size(), kept));
      count += int'(kept);
    end
    if (count > 0)
      fail($sformatf("leaf alias pass %0d keeps the leaf of %0d slots", pass, count));
  endfunction

  // Rays

  function automatic logic [207:0] make_ray(longint ox, longint oy, longint oz, longint ix, longint iy, longint iz,
                                            longint t_minimum, longint t_maximum);
    logic [207:0] ray;
    ray[15:0] = next_tag;
    next_tag = next_tag + 16'd1;
    ray[39:16] = ox[23:0];
    ray[63:40] = oy[23:0];
    ray[87:64] = oz[23:0];
    ray[111:88] = ix[23:0];
    ray[135:112] = iy[23:0];
    ray[159:136] = iz[23:0];
    ray[183:160] = t_minimum[23:0];
    ray[207:184] = t_maximum[23:0];
    return ray;
  endfunction

  function automatic longint round_real(real value);
    return longint'($floor(value + 0.5));
  endfunction

  function automatic longint fixed_origin(real value);
    return clamp(round_real(value * 1024.0), -64'sd8388608, 64'sd8388607);
  endfunction

  function automatic longint fixed_inverse(real direction_component);
    longint raw;
    if (direction_component == 0.0)
      return 0;
    raw = clamp(round_real(4096.0 / direction_component), -64'sd8388608, 64'sd8388607);
    if (raw == 0)
      raw = (direction_component > 0.0) ? 1 : -1;
    return raw;
  endfunction

  function automatic longint fixed_time(real value);
    return clamp(round_real(value * 1024.0), 0, T_INF);
  endfunction

  // ray that passes point p along d, starting `back` units of t before it
  function automatic logic [207:0] ray_through(real px, real py, real pz, real dx, real dy, real dz, real back,
                                               real t_minimum, real t_maximum);
    return make_ray(fixed_origin(px - dx * back), fixed_origin(py - dy * back), fixed_origin(pz - dz * back),
                    fixed_inverse(dx), fixed_inverse(dy), fixed_inverse(dz), fixed_time(t_minimum),
                    (t_maximum < 0.0) ? T_INF : fixed_time(t_maximum));
  endfunction

  function automatic real direction_component();
    real magnitude;
    magnitude = (pick(0, 9) == 0) ? 0.003 + 0.05 * uniform() : 0.1 + 0.9 * uniform();
    return (pick(0, 1) == 0) ? magnitude : -magnitude;
  endfunction

  // a point inside a random leaf, mostly inside one of its active voxels
  function automatic void random_target(output real px, output real py, output real pz);
    logic [35:0] corner;
    logic [511:0] mask;
    int leaf;
    int m;
    leaf = pick(0, leaf_corners.size() - 1);
    corner = leaf_corners[leaf];
    mask = {read_word(leaf_nodes[leaf] + 36'd4), read_word(leaf_nodes[leaf] + 36'd3), read_word(leaf_nodes[leaf] + 36'd2),
            read_word(leaf_nodes[leaf] + 36'd1)};
    m = pick(0, 511);
    for (int i = 0; i < 16 && !mask[m]; i++)
      m = pick(0, 511);
    px = real'(corner[11:0]) + real'(m % 8) + uniform();
    py = real'(corner[23:12]) + real'((m / 8) % 8) + uniform();
    pz = real'(corner[35:24]) + real'(m / 64) + uniform();
  endfunction

  function automatic logic [207:0] random_ray();
    real px;
    real py;
    real pz;
    real back;
    real t_minimum;
    real t_maximum;
    random_target(px, py, pz);
    back = (pick(0, 3) == 0) ? 2.0 + 30.0 * uniform() : 50.0 + 2000.0 * uniform();
    t_minimum = (pick(0, 7) == 0) ? back * uniform() : 0.0;
    t_maximum = (pick(0, 5) == 0) ? back * (0.5 + uniform()) : -1.0;
    return ray_through(px, py, pz, direction_component(), direction_component(), direction_component(), back,
                       t_minimum, t_maximum);
  endfunction

  function automatic void queue_random_rays(int count);
    random_rays_pending += count;
  endfunction

  function automatic void cancel_rays();
    ray_queue.delete();
    random_rays_pending = 0;
  endfunction

  // rays from outside each face and each corner, along axes, with extreme fields, and the 0xFFFFE hit
  function automatic void queue_directed_rays();
    real d [3];
    real o [3];
    real p [3];
    logic [207:0] ray;
    trace_t result;

    // the hit at value index 0xFFFFE
    ray = make_ray(fixed_origin(46.5), fixed_origin(17.5), fixed_origin(-3.0), 0, 0, 4096, 0, T_INF);
    result = trace(ray);
    if (!result.hit || result.record[95:76] != 20'hFFFFE)
      fail($sformatf("scene does not give the 0xFFFFE hit: %s", describe_record(result.record)));
    ray_queue.push_back(ray);

    // from outside each face
    for (int a = 0; a < 3; a++) begin
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < 4; i++) begin
          random_target(p[0], p[1], p[2]);
          for (int b = 0; b < 3; b++)
            d[b] = 0.3 * direction_component();
          d[a] = (side == 0) ? 0.4 + 0.6 * uniform() : -(0.4 + 0.6 * uniform());
          o[a] = (side == 0) ? -1.0 - 300.0 * uniform() : 4097.0 + 300.0 * uniform();
          ray_queue.push_back(ray_through(p[0], p[1], p[2], d[0], d[1], d[2], (p[a] - o[a]) / d[a], 0.0, -1.0));
        end
      end
    end

    // from beyond each corner
    for (int octant = 0; octant < 8; octant++) begin
      for (int i = 0; i < 3; i++) begin
        random_target(p[0], p[1], p[2]);
        for (int b = 0; b < 3; b++) begin
          o[b] = (octant[b] == 0) ? -1.0 - 200.0 * uniform() : 4097.0 + 200.0 * uniform();
          d[b] = (p[b] - o[b]) / 4096.0;
        end
        ray_queue.push_back(ray_through(p[0], p[1], p[2], d[0], d[1], d[2], 4096.0, 0.0, -1.0));
      end
    end

    // along one axis, with zero in the others
    for (int a = 0; a < 3; a++) begin
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < 3; i++) begin
          random_target(p[0], p[1], p[2]);
          d = '{0.0, 0.0, 0.0};
          d[a] = (side == 0) ? 1.0 : -1.0;
          ray_queue.push_back(ray_through(p[0], p[1], p[2], d[0], d[1], d[2], 20.0 + 400.0 * uniform(), 0.0, -1.0));
        end
      end
    end

    // one zero component, origin inside and outside on that axis
    for (int a = 0; a < 3; a++) begin
      for (int i = 0; i < 3; i++) begin
        random_target(p[0], p[1], p[2]);
        for (int b = 0; b < 3; b++)
          d[b] = direction_component();
        d[a] = 0.0;
        ray_queue.push_back(ray_through(p[0], p[1], p[2], d[0], d[1], d[2], 100.0 * uniform(), 0.0, -1.0));
      end
      ray = make_ray(fixed_origin(100.5), fixed_origin(100.5), fixed_origin(100.5), 4096, 4096, 4096, 0, T_INF);
      ray[16 + 24 * a +: 24] = 24'hFFFFFF;
      ray[88 + 24 * a +: 24] = 24'd0;
      ray_queue.push_back(ray);
      ray = make_ray(fixed_origin(40.5), fixed_origin(16.5), fixed_origin(0.5), 4096, 4096, 4096, 0, T_INF);
      ray[16 + 24 * a +: 24] = 24'd4194304;
      ray[88 + 24 * a +: 24] = 24'd0;
      ray_queue.push_back(ray);
      ray = make_ray(fixed_origin(40.5), fixed_origin(16.5), fixed_origin(0.5), -4096, -4096, -4096, 0, T_INF);
      ray[16 + 24 * a +: 24] = 24'd4194303;
      ray[88 + 24 * a +: 24] = 24'd0;
      ray_queue.push_back(ray);
      ray = make_ray(fixed_origin(40.5), fixed_origin(16.5), fixed_origin(0.5), 4096, 4096, 4096, 0, T_INF);
      ray[16 + 24 * a +: 24] = 24'd0;
      ray[88 + 24 * a +: 24] = 24'd0;
      ray_queue.push_back(ray);
    end

    // smallest and largest reciprocals, extreme origins, and clipped t ranges
    ray_queue.push_back(make_ray(fixed_origin(41.5), fixed_origin(16.5), fixed_origin(0.5), 1, 3, 2, 0, T_INF));
    ray_queue.push_back(make_ray(fixed_origin(47.5), fixed_origin(23.5), fixed_origin(7.5), -1, -2, -3, 0, T_INF));
    ray_queue.push_back(make_ray(fixed_origin(41.5), fixed_origin(16.5), fixed_origin(0.5), 64'sd8388607, 64'sd8388607, 7, 0, T_INF));
    ray_queue.push_back(make_ray(fixed_origin(47.5), fixed_origin(23.5), fixed_origin(7.5), -64'sd8388608, -5000, -64'sd8388608, 0, T_INF));
    ray_queue.push_back(make_ray(-64'sd8388608, -64'sd8388608, -64'sd8388608, 4096, 4096, 4096, 0, T_INF));
    ray_queue.push_back(make_ray(64'sd8388607, 64'sd8388607, 64'sd8388607, -4096, -4096, -4096, 0, T_INF));
    ray_queue.push_back(make_ray(-64'sd8388608, fixed_origin(16.5), fixed_origin(0.5), 300, 0, 0, 0, T_INF));
    ray_queue.push_back(make_ray(fixed_origin(-3.0), fixed_origin(20.5), fixed_origin(2.5), 4096, 0, 0, 0, 2000));
    ray_queue.push_back(make_ray(fixed_origin(-3.0), fixed_origin(20.5), fixed_origin(2.5), 4096, 0, 0, 5000000, T_INF));
    ray_queue.push_back(make_ray(fixed_origin(-3.0), fixed_origin(20.5), fixed_origin(2.5), 4096, 0, 0, 50000, 50000));

    // through empty regions into data
    for (int i = 0; i < 6; i++) begin
      random_target(p[0], p[1], p[2]);
      o[0] = ((i % 2 == 1) ? 2048.0 : 3000.0) + 1000.0 * uniform();
      o[1] = ((i % 2 == 1) ? 1000.0 : 100.0) * uniform();
      o[2] = ((i % 2 == 1) ? 1000.0 : 100.0) * uniform();
      for (int b = 0; b < 3; b++)
        d[b] = (p[b] - o[b]) / 4096.0;
      ray_queue.push_back(ray_through(p[0], p[1], p[2], d[0], d[1], d[2], 4096.0, 0.0, -1.0));
    end
  endfunction

  // Slowest walks across a leaf face: a reciprocal of -2^23 gives the largest tdelta
  // Each ray starts on the low face of a leaf, hits the next leaf along the axis on
  // its third voxel or later, and so takes its later steps only from tdelta. The set
  // is sent twice in the same order, so that the second time the next leaf is cached.
  logic [207:0] slow_rays [$];

  function automatic void build_slow_rays();
    logic [207:0] ray;
    trace_t result;
    real p [3];
    int axis;
    int leaf;
    slow_rays.delete();
    for (int attempt = 0; attempt < 20000 && slow_rays.size() < 64; attempt++) begin
      leaf = pick(0, leaf_corners.size() - 1);
      axis = (slow_rays.size() < 48) ? 0 : 1 + slow_rays.size() % 2;
      for (int b = 0; b < 3; b++)
        p[b] = real'(leaf_corners[leaf][12 * b +: 12]) + ((b == axis) ? 0.5 : 8.0 * uniform());
      ray = '0;
      ray[39:16] = 24'(fixed_origin(p[0]));
      ray[63:40] = 24'(fixed_origin(p[1]));
      ray[87:64] = 24'(fixed_origin(p[2]));
      ray[88 + 24 * axis +: 24] = 24'h800000;
      ray[207:184] = 24'(T_INF);
      result = trace(ray);
      if (result.hit && result.leaf_visits == 2 && result.steps >= 4)
        slow_rays.push_back(ray);
    end
    if (slow_rays.size() < 64)
      fail($sformatf("scene gives only %0d rays for the slowest walks", slow_rays.size()));
  endfunction

  // a ray along +x from a leaf at an even x position into its neighbour, both under one lower node
  function automatic logic [207:0] pair_ray();
    logic [207:0] ray;
    real p [3];
    int leaf;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      leaf = pick(0, leaf_corners.size() - 1);
      if (leaf_corners[leaf][3] == 1'b0) begin
        for (int b = 0; b < 3; b++)
          p[b] = real'(leaf_corners[leaf][12 * b +: 12]) + 1.0 + 6.0 * uniform();
        ray = ray_through(p[0], p[1], p[2], 1.0, 0.05 * direction_component(), 0.05 * direction_component(), 0.0, 0.0, -1.0);
        if (trace(ray).leaf_visits >= 2)
          return ray;
      end
    end
    fail("scene has no neighbouring leaves along x");
    return ray;
  endfunction

  // Restart timing seen through the STEPS snapshots
  // A lone ray walks from a cached leaf into its neighbour under the same cached
  // lower node. Each copy of the ray is met by one snapshot at its own offset from
  // the ray's transfer, and the first offset whose snapshot counts a voxel test
  // gives the cycle of that test. An engine that starts a ray steps to its second
  // voxel in its first cycle, so the first two tests of a visit share a cycle or
  // follow each other, and every later test follows the one before. Between the
  // leaves lie the step that leaves the first leaf and the restart, which takes
  // at most RESTART_BOUND cycles.
  localparam int RESTART_BOUND = 7;
  localparam int TIMING_COPIES = 32;
  localparam int TIMING_REACH = 400;

  // a ray from inside a leaf across one face into its neighbour under the same lower node, ending in the neighbour
  function automatic logic [207:0] restart_ray(int axis, bit negative, output bit found);
    logic [35:0] corner;
    longint neighbour [3];
    real p [3];
    real d [3];
    real far;
    logic [207:0] ray;
    trace_t result;
    place_t where;
    int leaf;
    found = 1'b0;
    for (int attempt = 0; attempt < 4000 && !found; attempt++) begin
      leaf = pick(0, leaf_corners.size() - 1);
      corner = leaf_corners[leaf];
      for (int b = 0; b < 3; b++)
        neighbour[b] = longint'(corner[12 * b +: 12]);
      neighbour[axis] += negative ? -8 : 8;
      if (neighbour[axis] < 0 || neighbour[axis] >= SIDE || (neighbour[axis] >> 6) != longint'(corner[12 * axis +: 12] >> 6))
        continue;
      where = locate(memory, root_valid, root_key, root_node, neighbour);
      if (where.cell_size != 0)
        continue;
      for (int b = 0; b < 3; b++) begin
        p[b] = real'(corner[12 * b +: 12]) + 1.5 + 5.0 * uniform();
        d[b] = (pick(0, 1) == 0) ? 0.01 + 0.04 * uniform() : -(0.01 + 0.04 * uniform());
      end
      p[axis] = real'(corner[12 * axis +: 12]) + (negative ? 1.2 + 3.0 * uniform() : 3.8 + 3.0 * uniform());
      d[axis] = negative ? -1.0 : 1.0;
      far = negative ? p[axis] - real'(neighbour[axis]) : real'(neighbour[axis] + 8) - p[axis];
      ray = ray_through(p[0], p[1], p[2], d[0], d[1], d[2], 0.0, 0.0, far - 0.5);
      result = trace(ray);
      found = result.leaf_visits == 2 && result.second_visit_next && result.first_visit_steps >= 3 &&
              result.second_visit_steps >= 3;
    end
    if (!found)
      fail($sformatf("restart timing: scene has no leaf pair along axis %0d", axis));
    return ray;
  endfunction

  // One copy of the ray, then a snapshot about `delay` cycles after its transfer
  // The snapshot waits for an edge of clk_axi, so the ray is sent `phase` cycles
  // after such an edge to reach the offsets between them.
  task automatic time_snapshot(input logic [207:0] ray, input int delay, input int phase, output longint offset,
                               output longint count);
    logic [47:0] cycles;
    logic [47:0] steps;
    longint base;
    base = steps_since_reset;
    ray[15:0] = next_tag;
    next_tag = next_tag + 16'd1;
    @(posedge clk);
    while (!clk_axi)
      @(posedge clk);
    repeat (phase)
      @(posedge clk);
    ray_queue.push_back(ray);
    wait (!ray_valid && ray_queue.size() == 0);
    wait_cycles(delay);
    snapshot();
    read_counter(REG_CYCLES, cycles);
    read_counter(REG_STEPS, steps);
    offset = longint'(cycles) - last_accept_cycle;
    count = longint'(steps) - base;
    wait_idle("restart timing");
  endtask

  task automatic check_restart_timing(input int axis, input bit negative);
    logic [207:0] ray;
    trace_t result;
    longint count_at [int];
    int test_at [int];
    longint offset;
    longint count;
    longint shift;
    longint last;
    int target;
    int reach;
    int x;
    int first_tests;
    int tests;
    int delay;
    int gap;
    bit found;
    string sense;
    sense = negative ? "down" : "up";
    ray = restart_ray(axis, negative, found);
    if (!found)
      return;
    result = trace(ray);
    first_tests = int'(result.first_visit_steps);
    tests = first_tests + int'(result.second_visit_steps);

    // Warm every slice's caches with the ray
    for (int i = 0; i < TIMING_COPIES; i++) begin
      ray[15:0] = next_tag;
      next_tag = next_tag + 16'd1;
      ray_queue.push_back(ray);
    end
    wait_idle("restart timing warm-up");

    // Find the tests roughly, with snapshots 8 cycles apart
    // Offsets are kept from the first snapshot's, which comes right after the ray.
    time_snapshot(ray, 0, 0, offset, count);
    shift = offset;
    count_at[0] = count;
    target = 0;
    for (delay = 8; count < longint'(tests) && delay < TIMING_REACH; delay += 8) begin
      time_snapshot(ray, delay, 0, offset, count);
      count_at[int'(offset - shift)] = count;
      if (count == 0)
        target = int'(offset - shift);
    end
    if (count < longint'(tests)) begin
      fail($sformatf("restart timing: %0d of %0d tests counted %0d cycles after the ray", count, tests, TIMING_REACH));
      return;
    end

    // Take a snapshot at every offset after the last one that counted nothing
    // A ray sent a cycle later meets the same snapshot one cycle closer, so an odd
    // offset takes the next even delay and the later phase.
    count = 0;
    while (count < longint'(tests)) begin
      target++;
      x = target;
      for (int tries = 0; tries < 3 && !count_at.exists(target); tries++) begin
        time_snapshot(ray, x + (x & 1), x & 1, offset, count);
        count_at[int'(offset - shift)] = count;
        x += target - int'(offset - shift);
      end
      if (!count_at.exists(target)) begin
        fail($sformatf("restart timing: no snapshot lands %0d cycles after the ray", target));
        return;
      end
      count = count_at[target];
    end
    reach = target;

    // Take each test's cycle as the first offset that counts it
    last = 0;
    for (int o = 0; o <= reach; o++) begin
      if (!count_at.exists(o))
        continue;
      if (count_at[o] < last)
        fail($sformatf("restart timing: STEPS went back from %0d to %0d", last, count_at[o]));
      last = count_at[o];
      for (int k = 1; k <= tests; k++)
        if (count_at[o] >= longint'(k) && !test_at.exists(k))
          test_at[k] = o;
    end

    // Judge the gaps between tests
    for (int k = 2; k <= tests; k++) begin
      gap = test_at[k] - test_at[k - 1];
      if (k == first_tests + 1) begin
        note($sformatf("restart timing, axis %0d %0s: first test in the next leaf %0d cycles after the last in the first, bound %0d",
                       axis, sense, gap, 1 + RESTART_BOUND));
        if (gap > 1 + RESTART_BOUND)
          fail($sformatf("restart timing: the restart after the leaving step took %0d cycles, bound %0d; ray %s", gap - 1,
                         RESTART_BOUND, describe_ray(ray)));
      end else if (k == 2 || k == first_tests + 2) begin
        if (gap > 1)
          fail($sformatf("restart timing: the second test of a visit came %0d cycles after the first; ray %s", gap,
                         describe_ray(ray)));
      end else if (gap != 1) begin
        fail($sformatf("restart timing: test %0d came %0d cycles after test %0d inside one leaf; ray %s", k, gap, k - 1,
                       describe_ray(ray)));
      end
    end
  endtask

  // Latency bounds at the ports
  // In the miss and wake-up cases L1 answers every request 300 cycles later, so
  // that a fill outlasts the work of the other rays in the case. A case places
  // its rays in one slice by padding the stream to the start of that slice's
  // group of the dispatcher, and in chosen ray slots by the padding rays sent
  // just ahead of them, since a slice gives each new ray its lowest free slot.
  // Each ray of a case otherwise follows the ray before it by MISS_SPACING
  // cycles or more, so that its miss is judged. A ray right behind padding rays
  // waits for their setup, and its miss is printed and not judged.
  localparam int MISS_BOUND = 80;
  localparam int MISS_SPACING = 100;
  localparam int WAKE_BOUND = 40;
  localparam int WAKE_SHARE = 8;
  localparam int LATENCY_FETCH = 300;
  localparam int DISPATCH_GROUP = 8;
  localparam logic [35:0] NO_NODE = '1;

  // lower nodes of the latency scene
  // The home and third nodes differ only in address bit 29, so they share a
  // lower-node slot, and a miss on one waits while the other fills.
  localparam logic [35:0] HOME_LOWER = 36'h2_0000_0000;
  localparam logic [35:0] SECOND_LOWER = 36'h2_1000_0008;
  localparam logic [35:0] THIRD_LOWER = 36'h2_2000_0000;
  localparam logic [35:0] WALK_LOWER = 36'h2_3000_0000;
  localparam int WALK_CELL = 1 + 8 + 64;

  logic [35:0] latency_upper [4];
  logic [35:0] home_leaf [8];
  logic [35:0] second_leaf [2];
  logic [35:0] third_leaf [2];
  logic [35:0] walk_leaf = '0;

  // one wait of a ray that a case times; a wait with no next node only marks the fill as awaited
  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  slice;
    logic [35:0] miss;
    logic [35:0] fill;
    logic [6:0]  fill_words;
    logic [35:0] next;
  } watch_t;
  watch_t watched [$];

  // Latency scene: full leaves in regions 0 to 2, one leaf in region 3 whose only active voxel is its far corner, and the tie patches in region 4
  function automatic void build_latency_scene();
    logic [4095:0] cells;
    logic [511:0] leaf_cells;
    logic [511:0] mask;
    clear_volume();
    leaf_corners.delete();
    leaf_nodes.delete();
    node_kind.delete();
    node_slot.delete();
    leaf_parent.delete();
    next_node = 36'h3_0000_0000;
    next_value = '0;
    special_corner = '1;
    collect_targets = 1'b1;

    // region 0: one lower node over a row of 8 leaves along x
    latency_upper[0] = allocate(64);
    cells = '0;
    cells[0] = 1'b1;
    write_node(latency_upper[0], 64, cells, HOME_LOWER);
    leaf_cells = '0;
    for (int l = 0; l < 8; l++)
      leaf_cells[l] = 1'b1;
    build_lower(HOME_LOWER, leaf_cells, {12'd0, 12'd0, 12'd0}, 1000, allocate(5 * 8));
    for (int l = 0; l < 8; l++)
      home_leaf[l] = leaf_nodes[l];

    // regions 1 and 2: two lower nodes each, one leaf under each
    latency_upper[1] = allocate(64);
    cells = '0;
    cells[0] = 1'b1;
    cells[1] = 1'b1;
    write_node(latency_upper[1], 64, cells, SECOND_LOWER);
    leaf_cells = '0;
    leaf_cells[0] = 1'b1;
    build_lower(SECOND_LOWER, leaf_cells, {12'd0, 12'd0, 12'd1024}, 1000, allocate(5));
    build_lower(SECOND_LOWER + 36'd8, leaf_cells, {12'd0, 12'd0, 12'd1088}, 1000, allocate(5));
    second_leaf = '{leaf_nodes[8], leaf_nodes[9]};
    latency_upper[2] = allocate(64);
    write_node(latency_upper[2], 64, cells, THIRD_LOWER);
    build_lower(THIRD_LOWER, leaf_cells, {12'd0, 12'd0, 12'd2048}, 1000, allocate(5));
    build_lower(THIRD_LOWER + 36'd8, leaf_cells, {12'd0, 12'd0, 12'd2112}, 1000, allocate(5));
    third_leaf = '{leaf_nodes[10], leaf_nodes[11]};

    // region 3: a leaf that a diagonal walk crosses from corner to corner, at leaf cell (1, 1, 1)
    latency_upper[3] = allocate(64);
    cells = '0;
    cells[0] = 1'b1;
    write_node(latency_upper[3], 64, cells, WALK_LOWER);
    walk_leaf = allocate(5);
    leaf_cells = '0;
    leaf_cells[WALK_CELL] = 1'b1;
    write_node(WALK_LOWER, 8, {3584'd0, leaf_cells}, walk_leaf);
    note_lower(WALK_LOWER);
    note_leaf(walk_leaf, WALK_LOWER, {12'd8, 12'd8, 12'd3080});
    mask = '0;
    mask[511] = 1'b1;
    write_leaf(walk_leaf, next_value, mask);
    next_value = next_value + 20'd1;

    // region 4: the tie patches
    build_tie_region();
  endfunction

  // Tie region: one lower node with a patch of 2 x 2 leaves for each pair of axes
  // A ray along the diagonal of a pair, from a voxel's centre, meets both axes'
  // faces at the same t in every step, and the tie goes to the first axis of
  // the pair. In each patch a voxel is active where the second axis less the
  // first is 1 mod 4, and every ray starts where that difference is 0 mod 4, so
  // a ray that takes its ties the right way misses, and one that steps the
  // second axis first hits at its first tie.
  localparam logic [5:0] TIE_KEY = 6'd4;
  localparam int TIE_ENTRY = 4;
  localparam logic [35:0] TIE_LOWER = 36'h2_4000_0000;
  localparam int TIE_PAIRS = 3;
  localparam int TIE_RAYS = 8;
  localparam int TIE_FIRST [TIE_PAIRS] = '{0, 0, 1};
  localparam int TIE_SECOND [TIE_PAIRS] = '{1, 2, 2};
  localparam int TIE_FIXED [TIE_PAIRS] = '{2, 1, 0};
  localparam int TIE_PATCH [TIE_PAIRS][3] = '{'{0, 0, 0}, '{2, 2, 0}, '{0, 2, 2}};
  localparam int TIE_START_FIRST [TIE_RAYS] = '{0, 1, 2, 3, 0, 1, 4, 5};
  localparam int TIE_START_SECOND [TIE_RAYS] = '{0, 1, 2, 3, 4, 5, 0, 1};
  logic [35:0] tie_upper = '0;

  function automatic void build_tie_region();
    logic [4095:0] cells;
    logic [511:0] leaf_cells;
    logic [511:0] mask;
    logic [35:0] leaf_block;
    logic [35:0] region;
    int pair;
    int leaf [3];
    int n;

    // mark the leaf cells of the three patches
    leaf_cells = '0;
    for (int p = 0; p < TIE_PAIRS; p++) begin
      for (int i = 0; i < 4; i++) begin
        leaf = TIE_PATCH[p];
        leaf[TIE_FIRST[p]] += i % 2;
        leaf[TIE_SECOND[p]] += i / 2;
        leaf_cells[64 * leaf[2] + 8 * leaf[1] + leaf[0]] = 1'b1;
      end
    end

    // write the upper node, the lower node and the leaves in child order
    region = region_corner(TIE_KEY);
    tie_upper = allocate(64);
    cells = '0;
    cells[0] = 1'b1;
    write_node(tie_upper, 64, cells, TIE_LOWER);
    leaf_block = allocate(5 * $countones(leaf_cells));
    write_node(TIE_LOWER, 8, {3584'd0, leaf_cells}, leaf_block);
    note_lower(TIE_LOWER);
    n = 0;
    for (int l = 0; l < 512; l++) begin
      if (!leaf_cells[l])
        continue;
      leaf = '{l % 8, (l / 8) % 8, l / 64};
      pair = 0;
      for (int p = 0; p < TIE_PAIRS; p++)
        if (leaf[TIE_FIXED[p]] == TIE_PATCH[p][TIE_FIXED[p]] && leaf[TIE_FIRST[p]] / 2 == TIE_PATCH[p][TIE_FIRST[p]] / 2
            && leaf[TIE_SECOND[p]] / 2 == TIE_PATCH[p][TIE_SECOND[p]] / 2)
          pair = p;
      mask = '0;
      for (int v = 0; v < 512; v++) begin
        int voxel [3];
        voxel = '{v % 8, (v / 8) % 8, v / 64};
        mask[v] = ((voxel[TIE_SECOND[pair]] - voxel[TIE_FIRST[pair]]) & 3) == 1;
      end
      write_leaf(leaf_block + 36'(5 * n), next_value, mask);
      next_value = next_value + 20'($countones(mask));
      note_leaf(leaf_block + 36'(5 * n), TIE_LOWER,
                {region[35:24] + 12'(8 * leaf[2]), region[23:12] + 12'(8 * leaf[1]), region[11:0] + 12'(8 * leaf[0])});
      n++;
    end
  endfunction

  // ray of a tie patch, ended at its t maximum before it leaves the patch
  function automatic logic [207:0] tie_ray(int pair, int index);
    logic [35:0] region;
    real origin [3];
    real direction [3];
    logic [207:0] ray;
    trace_t result;
    region = region_corner(TIE_KEY);
    for (int a = 0; a < 3; a++) begin
      origin[a] = real'(8 * TIE_PATCH[pair][a]) + 0.5;
      direction[a] = 0.0;
    end
    origin[0] += real'(region[11:0]);
    origin[1] += real'(region[23:12]);
    origin[2] += real'(region[35:24]);
    origin[TIE_FIRST[pair]] += real'(TIE_START_FIRST[index]);
    origin[TIE_SECOND[pair]] += real'(TIE_START_SECOND[index]);
    origin[TIE_FIXED[pair]] += real'(index);
    direction[TIE_FIRST[pair]] = 1.0;
    direction[TIE_SECOND[pair]] = 1.0;
    ray = ray_through(origin[0], origin[1], origin[2], direction[0], direction[1], direction[2], 0.0, 0.0,
                      real'(15 - ((TIE_START_FIRST[index] > TIE_START_SECOND[index]) ? TIE_START_FIRST[index]
                                                                                       : TIE_START_SECOND[index])));
    result = trace(ray);
    if (result.hit || result.leaf_visits < 2)
      fail($sformatf("axis ties: the tie ray gives %s after %0d steps in %0d leaves", describe_record(result.record),
                     result.steps, result.leaf_visits));
    return ray;
  endfunction

  // ray along a row of leaves, from x + 3.5 onwards
  function automatic logic [207:0] row_ray(real x);
    return ray_through(x + 3.5, 3.5, 3.5, 0.6, 0.3, 0.2, 0.0, 0.0, -1.0);
  endfunction

  // ray that misses in setup and leaves its slot at once
  function automatic logic [207:0] padding_ray();
    return make_ray(-512, 512, 512, 0, 4096, 0, 0, T_INF);
  endfunction

  // ray from near the low corner of the walk leaf to its active far corner
  // With `skip` set the ray starts in the empty cell beside the leaf and skips
  // that cell first, so that it reaches the leaf later than a ray sent with it.
  function automatic logic [207:0] walk_ray(real offset, bit skip);
    logic [207:0] ray;
    trace_t result;
    if (skip)
      ray = ray_through(3079.5, 8.2 + offset, 8.1 + offset, 1.0, 1.0, 1.0, 0.0, 0.0, -1.0);
    else
      ray = ray_through(3080.4 + offset, 8.3 + offset, 8.2, 1.0, 1.0, 1.0, 0.0, 0.0, -1.0);
    result = trace(ray);
    if (!result.hit || result.leaf_visits != 1 || result.steps < 20 || (result.skips_of_8 != 0) != skip)
      fail($sformatf("step rate: the walk ray gives %s after %0d steps and %0d skips", describe_record(result.record),
                     result.steps, result.skips_of_8));
    return ray;
  endfunction

  // Queue a ray once no ray has entered the tile for MISS_SPACING cycles
  task automatic send_spaced(input logic [207:0] ray);
    while (ray_queue.size() > 0 || ray_valid || cycle - last_accept_cycle < longint'(MISS_SPACING))
      @(posedge clk);
    ray_queue.push_back(ray);
  endtask

  // Pad the stream so that the rays start a group of the given slice
  task automatic send_to_slice(input logic [207:0] rays [$], input int slice);
    while ((int'(rays_since_reset) + ray_queue.size()) % (4 * DISPATCH_GROUP) != DISPATCH_GROUP * slice)
      ray_queue.push_back(padding_ray());
    drain("latency padding");
    foreach (rays[i]) begin
      if (i == 0)
        send_spaced(rays[i]);
      else
        ray_queue.push_back(rays[i]);
    end
  endtask

  function automatic void watch(logic [207:0] ray, int slice, logic [35:0] miss, logic [35:0] fill, int fill_words,
                                logic [35:0] next);
    watched.push_back('{ray[15:0], 2'(slice), miss, fill, 7'(fill_words), next});
  endfunction

  function automatic void begin_case();
    watched.delete();
    node_requested.delete();
    word_answered.delete();
  endfunction

  // cycle of the last word of a fill, or -1 when a word never came
  function automatic longint last_answer(logic [35:0] node, int words);
    longint last;
    last = -1;
    for (int w = 0; w < words; w++) begin
      if (!word_answered.exists(node + 36'(w)))
        return -1;
      if (word_answered[node + 36'(w)] > last)
        last = word_answered[node + 36'(w)];
    end
    return last;
  endfunction

  // A watched ray of the same slice that was in the tile at `at` and did not wait on `fill`, or -1
  function automatic int other_waiting(int index, logic [35:0] fill, longint at);
    bit same;
    foreach (watched[j]) begin
      if (watched[j].tag == watched[index].tag || watched[j].slice != watched[index].slice)
        continue;
      if (!accepted_at.exists(watched[j].tag) || accepted_at[watched[j].tag] > at)
        continue;
      if (ray_recorded.exists(watched[j].tag) && ray_recorded[watched[j].tag] <= at)
        continue;
      same = 1'b0;
      foreach (watched[k])
        if (watched[k].tag == watched[j].tag && (watched[k].miss == fill || watched[k].fill == fill))
          same = 1'b1;
      if (!same)
        return j;
    end
    return -1;
  endfunction

  // Upper node of the root entry over a ray's first point, or NO_NODE
  function automatic logic [35:0] start_upper(logic [207:0] ray);
    longint voxel [3];
    logic [5:0] key;
    for (int a = 0; a < 3; a++)
      voxel[a] = position(longint'(ray[183:160]), origin_of(ray, a), direction(inverse_of(ray, a)));
    key = {voxel[2][11:10], voxel[1][11:10], voxel[0][11:10]};
    for (int i = 0; i < 16; i++)
      if (root_valid[i] && root_key[i] == key)
        return root_node[i];
    return NO_NODE;
  endfunction

  function automatic bit starts_inside(logic [207:0] ray);
    longint voxel;
    for (int a = 0; a < 3; a++) begin
      voxel = position(longint'(ray[183:160]), origin_of(ray, a), direction(inverse_of(ray, a)));
      if (voxel < 0 || voxel >= SIDE)
        return 1'b0;
    end
    return longint'(ray[183:160]) < longint'(ray[207:184]);
  endfunction

  // every word of the node answered before the given cycle
  function automatic bit node_kept(logic [35:0] node, int words, longint cutoff);
    for (int w = 0; w < words; w++)
      if (!word_kept.exists(node + 36'(w)) || word_kept[node + 36'(w)] >= cutoff)
        return 1'b0;
    return 1'b1;
  endfunction

  // Fill in the slot of `node` between `from` and `to`, or NO_NODE
  // Requests carry no slice, so a fill of the same slot in any slice counts.
  // SLOT_MARGIN covers the cycles from a slot's claim to its request at the
  // port, and from the last word at the port to the slot's write.
  localparam longint SLOT_MARGIN = 8;

  function automatic logic [35:0] slot_filler(logic [35:0] node, bit count_own, longint from, longint to);
    longint last;
    foreach (node_kind[other]) begin
      if ((other == node && !count_own) || node_kind[other] != node_kind[node] || node_slot[other] != node_slot[node])
        continue;
      if (!node_requested.exists(other) || node_requested[other] - SLOT_MARGIN > to)
        continue;
      last = last_answer(other, (node_kind[other] == KIND_LEAF) ? 5 : 8);
      if (last < 0 || last + SLOT_MARGIN >= from)
        return other;
    end
    return NO_NODE;
  endfunction

  // Fill in the slot of `node` between `from` and `to` by a node other than `node` and `awaited`, or NO_NODE
  function automatic logic [35:0] other_filler(logic [35:0] node, logic [35:0] awaited, longint from, longint to);
    longint last;
    foreach (node_kind[other]) begin
      if (other == node || other == awaited || node_kind[other] != node_kind[node] || node_slot[other] != node_slot[node])
        continue;
      if (!node_requested.exists(other) || node_requested[other] - SLOT_MARGIN > to)
        continue;
      last = last_answer(other, (node_kind[other] == KIND_LEAF) ? 5 : 8);
      if (last < 0 || last + SLOT_MARGIN >= from)
        return other;
    end
    return NO_NODE;
  endfunction

  // Leaf fills other than `node` and `awaited` in flight at some time between `from` and `to`
  // A slice keeps at most two leaf fills outstanding, so a third leaf miss waits
  // in its queue, and every miss behind it. Requests carry no slice, so a leaf
  // fill of any slice counts.
  function automatic int leaf_fills(logic [35:0] node, logic [35:0] awaited, longint from, longint to);
    longint last;
    int count;
    count = 0;
    foreach (node_kind[other]) begin
      if (other == node || other == awaited || node_kind[other] != KIND_LEAF || !node_requested.exists(other))
        continue;
      if (node_requested[other] - SLOT_MARGIN > to)
        continue;
      last = last_answer(other, 5);
      if (last < 0 || last + SLOT_MARGIN >= from)
        count++;
    end
    return count;
  endfunction

  // A wait on the fill of another node that takes the slot of the ray's own miss
  function automatic bit waits_for_slot(watch_t entry);
    return entry.fill != NO_NODE && entry.miss != NO_NODE && entry.next == entry.miss && entry.fill != entry.miss;
  endfunction

  // A watched ray of the slice, other than the one at `index`, in the tile at `at` and waiting for the slot of its miss, or -1
  // Such a ray retries through the slice's one claim, so two of them wait for each other.
  function automatic int other_for_slot(int index, longint at);
    logic [15:0] tag;
    bit waiting;
    foreach (watched[j]) begin
      tag = watched[j].tag;
      if (tag == watched[index].tag || watched[j].slice != watched[index].slice)
        continue;
      if (!accepted_at.exists(tag) || accepted_at[tag] > at)
        continue;
      if (ray_recorded.exists(tag) && ray_recorded[tag] <= at)
        continue;
      waiting = waits_for_slot(watched[j]);
      if (watched[j].miss != NO_NODE && node_kind.exists(watched[j].miss)
          && (!node_requested.exists(watched[j].miss) || node_requested[watched[j].miss] > at)
          && slot_filler(watched[j].miss, 1'b0, accepted_at[tag], at) != NO_NODE)
        waiting = 1'b1;
      if (waiting)
        return j;
    end
    return -1;
  endfunction

  // Watched rays of the slice, other than the one at `index`, that were in the tile at `at` and waited on `fill`
  function automatic int sharing_fill(int index, logic [35:0] fill, longint at);
    logic [15:0] tag;
    bit counted [logic [15:0]];
    foreach (watched[j]) begin
      tag = watched[j].tag;
      if (tag == watched[index].tag || watched[j].slice != watched[index].slice || counted.exists(tag))
        continue;
      if (!accepted_at.exists(tag) || accepted_at[tag] > at)
        continue;
      if (ray_recorded.exists(tag) && ray_recorded[tag] < at)
        continue;
      if (watched[j].fill == fill || watched[j].miss == fill)
        counted[tag] = 1'b1;
    end
    return counted.num();
  endfunction

  // Why a wake-up stands outside the wake-up bound, or an empty string when the bound applies
  // The bound covers waits on lower-node and leaf fills. It holds whatever
  // fills the other rays of the slice wait for, except that rays waiting for the
  // slot of their own miss retry one at a time.
  function automatic string wake_excuse(int index, longint last, longint requested);
    watch_t entry;
    longint to;
    int low;
    int other;
    logic [35:0] filler;
    entry = watched[index];
    to = (requested < last + longint'(WAKE_BOUND)) ? requested : last + longint'(WAKE_BOUND);
    if (!node_kind.exists(entry.fill)) begin
      other = other_waiting(index, entry.fill, last);
      if (other >= 0)
        return $sformatf("tag %0d waited too", watched[other].tag);
      return "";
    end
    if (waits_for_slot(entry)) begin
      other = other_for_slot(index, last);
      if (other >= 0)
        return $sformatf("tag %0d waited for the slot of its miss too", watched[other].tag);
    end
    low = 0;
    foreach (ready_low[i])
      if (ready_low[i] >= last && ready_low[i] <= to)
        low++;
    if (low > 0)
      return $sformatf("fetch_req_ready was low in %0d of its cycles", low);
    if (!node_kind.exists(entry.next))
      return $sformatf("the bench has no slot for node %09h", entry.next);
    filler = other_filler(entry.next, entry.fill, last, to);
    if (filler != NO_NODE)
      return $sformatf("the slot %0d of node %09h was filling node %09h", node_slot[entry.next], entry.next, filler);
    if (leaf_fills(entry.next, entry.fill, last, to) >= 2)
      return "two other leaf fills were outstanding";
    return "";
  endfunction

  // Why a miss stands outside the miss bound, or an empty string when the bound applies
  function automatic string miss_excuse(logic [15:0] tag, logic [35:0] miss, longint requested);
    logic [207:0] ray;
    logic [35:0] upper;
    logic [35:0] filler;
    logic [35:0] parent;
    longint from;
    longint to;
    int low;
    ray = kept_ray[tag];
    from = accepted_at[tag];
    to = (requested < from + longint'(MISS_BOUND)) ? requested : from + longint'(MISS_BOUND);
    if (transfer_gap[tag] < longint'(MISS_SPACING))
      return $sformatf("transferred %0d cycles after the ray before it", transfer_gap[tag]);
    if (!starts_inside(ray))
      return "it starts outside the volume";
    upper = start_upper(ray);
    if (upper == NO_NODE || !node_kept(upper, 64, from))
      return "its upper node was not cached at its transfer";
    low = 0;
    foreach (ready_low[i])
      if (ready_low[i] >= from && ready_low[i] <= to)
        low++;
    if (low > 0)
      return $sformatf("fetch_req_ready was low in %0d of its cycles", low);
    if (!node_kind.exists(miss))
      return $sformatf("the bench has no slot for node %09h", miss);
    filler = slot_filler(miss, 1'b0, from, to);
    if (filler != NO_NODE)
      return $sformatf("its slot %0d was filling node %09h", node_slot[miss], filler);
    if (node_kind[miss] == KIND_LEAF) begin
      parent = leaf_parent[miss];
      filler = slot_filler(parent, 1'b1, from, to);
      if (filler != NO_NODE)
        return $sformatf("the slot %0d of its lower node %09h was filling node %09h", node_slot[parent], parent, filler);
    end
    if (leaf_fills(miss, NO_NODE, from, to) >= 2)
      return "two other leaf fills were outstanding";
    return "";
  endfunction

  // Judge every wait of the case
  // The miss bound runs from the ray's transfer to the request of its first
  // miss. It holds for a ray that starts inside the volume under a cached upper
  // node, enters the tile MISS_SPACING cycles or more after the ray before it,
  // sees fetch_req_ready high and finds no fill in the slot that its node takes.
  // A miss outside these conditions is printed and not judged. The wake-up bound
  // runs from the last word of the fill that the ray waited on to its next
  // request, and grows by WAKE_SHARE for each other ray that waited on the same
  // fill. It holds whatever other lower-node and leaf fills the rays of the slice
  // wait for, while no other node fills the slot of the next node, but a wait on
  // an upper-node fill is judged only while no other ray of the slice waits, and
  // a wait for the slot of the ray's own miss only while no other ray of the
  // slice waits for a slot (see wake_excuse).
  function automatic void judge_case(string name);
    watch_t entry;
    longint last;
    longint gap;
    int bound;
    string excuse;
    foreach (watched[i]) begin
      entry = watched[i];
      if (!accepted_at.exists(entry.tag) || !ray_recorded.exists(entry.tag))
        continue;
      if (entry.miss != NO_NODE) begin
        if (!node_requested.exists(entry.miss)) begin
          fail($sformatf("%s: tag %0d never requested its miss, node %09h", name, entry.tag, entry.miss));
        end else begin
          gap = node_requested[entry.miss] - accepted_at[entry.tag];
          excuse = miss_excuse(entry.tag, entry.miss, node_requested[entry.miss]);
          if (excuse != "") begin
            note($sformatf("%s: tag %0d in slice %0d requested node %09h %0d cycles after its transfer; not judged, %s",
                           name, entry.tag, entry.slice, entry.miss, gap, excuse));
          end else begin
            note($sformatf("%s: tag %0d in slice %0d requested node %09h %0d cycles after its transfer, bound %0d", name,
                           entry.tag, entry.slice, entry.miss, gap, MISS_BOUND));
            if (gap > MISS_BOUND)
              fail($sformatf("%s: miss bound broken, tag %0d requested node %09h %0d cycles after its transfer, bound %0d",
                             name, entry.tag, entry.miss, gap, MISS_BOUND));
          end
        end
      end
      if (entry.fill != NO_NODE && entry.next != NO_NODE) begin
        last = last_answer(entry.fill, int'(entry.fill_words));
        if (last < 0 || !node_requested.exists(entry.next)) begin
          fail($sformatf("%s: tag %0d never had fill %09h or never requested node %09h", name, entry.tag, entry.fill,
                         entry.next));
          continue;
        end
        gap = node_requested[entry.next] - last;
        excuse = wake_excuse(i, last, node_requested[entry.next]);
        bound = WAKE_BOUND + WAKE_SHARE * sharing_fill(i, entry.fill, last);
        if (excuse != "") begin
          note($sformatf("%s: tag %0d requested node %09h %0d cycles after the last word of %09h; not judged, %s",
                         name, entry.tag, entry.next, gap, entry.fill, excuse));
        end else begin
          note($sformatf("%s: tag %0d requested node %09h %0d cycles after the last word of %09h, bound %0d", name,
                         entry.tag, entry.next, gap, entry.fill, bound));
          if (gap > bound)
            fail($sformatf("%s: wake-up bound broken, tag %0d requested node %09h %0d cycles after the last word of %09h, bound %0d",
                           name, entry.tag, entry.next, gap, entry.fill, bound));
        end
      end
    end
  endfunction

  // Two rays in one slice: the second follows once the first has requested its node, or has left when it misses nothing
  // The second also keeps MISS_SPACING cycles behind the first.
  task automatic pair_case(input string name, input int slice, input int padding, input logic [207:0] first,
                           input logic [207:0] second, input logic [35:0] first_node, input bit after_record);
    logic [207:0] rays [$];
    for (int i = 0; i < padding; i++)
      rays.push_back(padding_ray());
    rays.push_back(first);
    send_to_slice(rays, slice);
    if (after_record)
      while (!ray_recorded.exists(first[15:0]))
        @(posedge clk);
    else
      while (!node_requested.exists(first_node))
        @(posedge clk);
    wait_cycles(4);
    send_spaced(second);
    wait_idle(name);
    judge_case(name);
  endtask

  // Three rays in one slice: the second and third follow the first's request by the given delays or more
  // Each also keeps MISS_SPACING cycles behind the ray before it.
  task automatic trio_case(input string name, input int slice, input logic [207:0] first, input logic [35:0] first_node,
                           input logic [207:0] second, input int second_delay, input logic [207:0] third,
                           input int third_delay);
    longint origin;
    send_to_slice('{first}, slice);
    while (!node_requested.exists(first_node))
      @(posedge clk);
    origin = node_requested[first_node];
    wait (cycle >= origin + longint'(second_delay));
    send_spaced(second);
    wait (cycle >= origin + longint'(third_delay));
    send_spaced(third);
    wait_idle(name);
    judge_case(name);
  endtask

  // A ray that waits for the slot of its lower node, then a hit and a leaf miss in one slice
  // The first two rays miss lower nodes that take one slot, so the second
  // waits for the first one's fill and holds the slice's claim to retry. The
  // third hits a cached leaf and the fourth, MISS_SPACING cycles later, misses a
  // leaf that takes the same slot, which nothing fills. The fourth ray's miss
  // must not wait for the claim.
  task automatic claim_case(input string name, input int slice, input logic [207:0] first, input logic [35:0] first_node,
                            input logic [207:0] second, input logic [207:0] third, input int third_delay,
                            input logic [207:0] fourth);
    longint origin;
    send_to_slice('{first, second}, slice);
    while (!node_requested.exists(first_node))
      @(posedge clk);
    origin = node_requested[first_node];
    wait (cycle >= origin + longint'(third_delay));
    ray_queue.push_back(third);
    send_spaced(fourth);
    wait_idle(name);
    judge_case(name);
  endtask

  // Step rate seen at the ports
  // Three rays walk the same cached leaf through one engine. The first skips an
  // empty cell on its way, and the second and third follow it so that each
  // reaches the engine's other lane a few cycles after the ray before it starts
  // to walk there. The delays come from each ray's record time when it is alone
  // in the tile. Since a walking ray is tested in every cycle from its second
  // test on, the first ray's record comes no later than when it walks alone,
  // and the second ray's, which walks once the first has hit, follows the
  // first's by no more than its own walk. A lost cycle in either walk instead
  // costs the waiting ray's whole walk of about 20 tests. WALK_SLACK allows for
  // the few cycles in which the rays' lookups meet before the walks.
  localparam int WALK_DELAY = 6;
  localparam int WALK_SLACK = 3;

  // cycles from a lone ray's transfer to its record
  task automatic time_alone(input logic [207:0] ray, input int slice, output longint taken);
    send_to_slice('{ray}, slice);
    wait_idle("step rate alone");
    taken = ray_recorded[ray[15:0]] - accepted_at[ray[15:0]];
  endtask

  task automatic check_step_rate(input int slice);
    logic [207:0] first;
    logic [207:0] second;
    logic [207:0] third;
    longint first_alone;
    longint direct_alone;
    longint second_delay;
    longint third_delay;
    longint start;
    longint first_taken;
    longint second_after;
    int walk;

    // warm the slice's caches, then time both paths alone
    time_alone(walk_ray(0.0, 1'b0), slice, direct_alone);
    time_alone(walk_ray(0.0, 1'b1), slice, first_alone);
    time_alone(walk_ray(0.0, 1'b0), slice, direct_alone);
    walk = int'(trace(walk_ray(0.0, 1'b0)).steps);
    second_delay = first_alone - direct_alone + longint'(WALK_DELAY);
    third_delay = second_delay + longint'(walk - 1);
    if (second_delay < 1) begin
      fail($sformatf("step rate, slice %0d: the skip does not delay the first ray (%0d cycles alone, %0d direct)", slice,
                     first_alone, direct_alone));
      return;
    end

    // the three rays, each after the one before
    first = walk_ray(0.0, 1'b1);
    second = walk_ray(0.05, 1'b0);
    third = walk_ray(0.1, 1'b0);
    send_to_slice('{first}, slice);
    while (!accepted_at.exists(first[15:0]))
      @(posedge clk);
    start = accepted_at[first[15:0]];
    wait (cycle >= start + second_delay);
    ray_queue.push_back(second);
    wait (cycle >= start + third_delay);
    ray_queue.push_back(third);
    wait_idle("step rate");

    // judge both walks that had a ray waiting beside them
    first_taken = ray_recorded[first[15:0]] - accepted_at[first[15:0]];
    second_after = ray_recorded[second[15:0]] - ray_recorded[first[15:0]];
    note($sformatf("step rate, slice %0d: first walk %0d cycles to its record, %0d alone; second record %0d cycles after the first, walk of %0d tests",
                   slice, first_taken, first_alone, second_after, walk));
    if (first_taken > first_alone + longint'(WALK_SLACK))
      fail($sformatf("step rate, slice %0d: a walk with a ray waiting beside it took %0d cycles to its record, %0d alone",
                     slice, first_taken, first_alone));
    if (second_after > longint'(walk - 1 + WALK_SLACK))
      fail($sformatf("step rate, slice %0d: a walk of %0d tests with a ray waiting beside it ended %0d cycles after the walk before it",
                     slice, walk, second_after));
  endtask

  // Axis ties in every lane
  // Each slice gets eight rays for each pair of axes, all starting in the same
  // patch leaf of the cold tie region. They wait for the same fills and are
  // woken within a few cycles of each other, so they fill all lanes of the
  // engine, and every lane decides ties on every pair of axes. The reference
  // model checks each record.
  task automatic check_axis_ties();
    logic [207:0] rays [$];
    for (int p = 0; p < TIE_PAIRS; p++)
      for (int slice = 0; slice < 4; slice++)
        for (int i = 0; i < TIE_RAYS; i++)
          rays.push_back(tie_ray(p, i));
    send_to_slice(rays, 0);
    wait_idle("axis ties");
  endtask

  task automatic run_latency();
    logic [207:0] first;
    logic [207:0] second;
    logic [207:0] third;
    logic [207:0] fourth;
    for (int i = 0; i < 4; i++)
      program_entry(i, 1'b1, 6'(i), latency_upper[i]);
    program_entry(TIE_ENTRY, 1'b1, TIE_KEY, tie_upper);
    events_kept = 1'b1;
    fetch_latency_min = LATENCY_FETCH;
    fetch_latency_max = LATENCY_FETCH;

    // warm slice 0 with leaf 0 of the home node, and the top with the upper nodes of regions 1 and 2
    note("latency: warm-up, L1 answers after 300 cycles");
    begin_case();
    first = row_ray(0.0);
    watch(first, 0, NO_NODE, latency_upper[0], 64, HOME_LOWER);
    watch(first, 0, NO_NODE, HOME_LOWER, 8, home_leaf[0]);
    watch(first, 0, NO_NODE, home_leaf[0], 5, NO_NODE);
    send_to_slice('{first}, 0);
    first = row_ray(1088.0);
    second = row_ray(2112.0);
    watch(first, 1, NO_NODE, latency_upper[1], 64, SECOND_LOWER + 36'd8);
    watch(first, 1, NO_NODE, SECOND_LOWER + 36'd8, 8, second_leaf[1]);
    watch(first, 1, NO_NODE, second_leaf[1], 5, NO_NODE);
    watch(second, 1, NO_NODE, latency_upper[2], 64, THIRD_LOWER + 36'd8);
    watch(second, 1, NO_NODE, THIRD_LOWER + 36'd8, 8, third_leaf[1]);
    watch(second, 1, NO_NODE, third_leaf[1], 5, NO_NODE);
    send_to_slice('{first, second}, 1);
    wait_idle("latency warm-up");
    judge_case("warm-up");

    // two leaf misses under a cached lower node, the first from ray slot 5
    note("latency: two leaf misses in slice 0");
    begin_case();
    first = row_ray(16.0);
    second = row_ray(24.0);
    watch(first, 0, home_leaf[2], home_leaf[2], 5, NO_NODE);
    watch(second, 0, home_leaf[3], home_leaf[3], 5, NO_NODE);
    pair_case("leaf pair", 0, 5, first, second, home_leaf[2], 1'b0);

    // a lower miss while a leaf miss from ray slot 4 waits
    note("latency: a lower miss behind a leaf miss in slice 0");
    begin_case();
    first = row_ray(8.0);
    second = row_ray(1024.0);
    watch(first, 0, home_leaf[1], home_leaf[1], 5, NO_NODE);
    watch(second, 0, SECOND_LOWER, SECOND_LOWER, 8, second_leaf[0]);
    watch(second, 0, NO_NODE, second_leaf[0], 5, NO_NODE);
    pair_case("lower after leaf", 0, 4, first, second, home_leaf[1], 1'b0);

    // a leaf miss after a hit from ray slot 0
    note("latency: a leaf miss after a hit in slice 0");
    begin_case();
    first = row_ray(0.0);
    second = row_ray(32.0);
    watch(second, 0, home_leaf[4], home_leaf[4], 5, NO_NODE);
    pair_case("leaf after hit", 0, 0, first, second, NO_NODE, 1'b1);

    // a leaf miss in slice 0 while a ray waits for the slot of its lower node
    // The second half of the third region's lower node takes the slot of the
    // second region's, which slice 0 holds. Leaves 3 and 7 of the home node
    // share a slot, and leaf 3 is cached since the leaf pair.
    note("latency: a leaf miss while a ray waits for its slot in slice 0");
    begin_case();
    first = row_ray(2112.0);
    second = row_ray(1024.0);
    third = row_ray(24.0);
    fourth = row_ray(56.0);
    watch(first, 0, THIRD_LOWER + 36'd8, THIRD_LOWER + 36'd8, 8, third_leaf[1]);
    watch(second, 0, SECOND_LOWER, THIRD_LOWER + 36'd8, 8, SECOND_LOWER);
    watch(fourth, 0, home_leaf[7], home_leaf[7], 5, NO_NODE);
    claim_case("leaf beside a claim", 0, first, THIRD_LOWER + 36'd8, second, third, 30, fourth);

    // lower misses in slice 2 while one ray waits for another's slot
    note("latency: three lower misses in slice 2");
    begin_case();
    first = row_ray(0.0);
    second = row_ray(2048.0);
    third = row_ray(1024.0);
    watch(first, 2, HOME_LOWER, HOME_LOWER, 8, home_leaf[0]);
    watch(first, 2, NO_NODE, home_leaf[0], 5, NO_NODE);
    watch(second, 2, THIRD_LOWER, THIRD_LOWER, 8, third_leaf[0]);
    watch(second, 2, NO_NODE, third_leaf[0], 5, NO_NODE);
    watch(third, 2, SECOND_LOWER, SECOND_LOWER, 8, second_leaf[0]);
    watch(third, 2, NO_NODE, second_leaf[0], 5, NO_NODE);
    trio_case("three lower misses", 2, first, HOME_LOWER, second, 4, third, 60);

    // leaf misses in slice 2: the second ray's leaf takes the slot of the first's, the third's the slot beside it
    // The third lower node took the home node's slot in the case before, so the first ray misses the home node again.
    note("latency: three leaf misses in slice 2");
    begin_case();
    first = row_ray(16.0);
    second = row_ray(48.0);
    third = row_ray(24.0);
    watch(first, 2, HOME_LOWER, HOME_LOWER, 8, home_leaf[2]);
    watch(first, 2, NO_NODE, home_leaf[2], 5, NO_NODE);
    watch(second, 2, home_leaf[6], home_leaf[2], 5, home_leaf[6]);
    watch(second, 2, NO_NODE, home_leaf[6], 5, NO_NODE);
    watch(third, 2, home_leaf[3], home_leaf[3], 5, NO_NODE);
    trio_case("three leaf misses", 2, first, home_leaf[2], second, 4, third, 230);

    // step rate in every slice, with L1 back to its usual latency
    fetch_latency_min = 16;
    fetch_latency_max = 40;
    note("latency: step rate of walks with a ray waiting beside them, every slice");
    for (int slice = 0; slice < 4; slice++)
      check_step_rate(slice);
    events_kept = 1'b0;

    // axis ties in every lane, with L1 slow again so that each patch's rays wait for one fill
    fetch_latency_min = LATENCY_FETCH;
    fetch_latency_max = LATENCY_FETCH;
    note("latency: axis ties, eight rays for each pair of axes in every slice");
    check_axis_ties();
    check_counters("latency");
  endtask

  task automatic check_coverage();
    note($sformatf("cases: %0d hits, %0d misses, %0d entered from outside, %0d with a zero direction, %0d clipped away",
                   tally_hits, tally_misses, tally_entered, tally_zero_direction, tally_clipped));
    note($sformatf("cases: %0d changed leaf, skipped cells of 8: %0d, of 64: %0d, of 1024: %0d, value 0xFFFFE: %0d",
                   tally_leaf_changes, tally_skips_8, tally_skips_64, tally_skips_1024, tally_top_value));
    if (tally_hits == 0 || tally_misses == 0 || tally_entered == 0 || tally_zero_direction == 0 || tally_clipped == 0 ||
        tally_leaf_changes == 0 || tally_skips_8 == 0 || tally_skips_64 == 0 || tally_skips_1024 == 0 || tally_top_value == 0)
      fail("the rays missed a traversal case");
  endtask

  // Counters against the bench's own counts, read when idle
  task automatic do_check_counters(input string what);
    logic [47:0] rays;
    logic [47:0] records;
    logic [47:0] steps;
    logic [47:0] fetches;
    snapshot();
    read_counter(REG_RAYS, rays);
    read_counter(REG_RECORDS, records);
    read_counter(REG_STEPS, steps);
    read_counter(REG_FETCHES, fetches);
    note($sformatf("%s: RAYS %0d, RECORDS %0d, STEPS %0d, FETCHES %0d", what, rays, records, steps, fetches));
    if (rays != 48'(rays_since_reset))
      fail($sformatf("%s: RAYS %0d, bench accepted %0d", what, rays, rays_since_reset));
    if (records != 48'(records_since_reset))
      fail($sformatf("%s: RECORDS %0d, bench took %0d", what, records, records_since_reset));
    if (steps != 48'(steps_since_reset))
      fail($sformatf("%s: STEPS %0d, reference model %0d", what, steps, steps_since_reset));
    if (fetches != 48'(fetches_since_reset))
      fail($sformatf("%s: FETCHES %0d, L1 took %0d", what, fetches, fetches_since_reset));
  endtask

  // Fetches of a scene in which no two nodes share a cache slot
  // The top caches each upper node once and every slice caches each lower node
  // and leaf once, so a word fetched more often was fetched for a node that its
  // cache already held or was filling.
  function automatic void check_fetch_once(string what, logic [35:0] upper);
    int limit;
    int over;
    over = 0;
    foreach (word_fetches[word]) begin
      limit = (word - upper < 36'd64) ? 1 : SLICE_COUNT;
      if (word_fetches[word] > limit) begin
        over++;
        if (over <= 4)
          fail($sformatf("%s: word %09h was fetched %0d times, at most %0d without an eviction", what, word,
                         word_fetches[word], limit));
      end
    end
    note($sformatf("%s: %0d words fetched, %0d of them more often than their caches allow", what, word_fetches.size(), over));
  endfunction

  // Hand-worked cases of the reference model

  function automatic logic [95:0] hit_record(logic [15:0] tag, longint t, longint x, longint y, longint z, logic [19:0] value);
    return {value, z[11:0], y[11:0], x[11:0], t[23:0], tag};
  endfunction

  function automatic int hand_case(string what, logic [207:0] ray, logic [95:0] record, int steps, int skips_8, int skips_64,
                                   int skips_1024);
    trace_t result;
    result = trace(ray);
    if (result.record !== record || result.steps != 32'(steps) || result.skips_of_8 != 16'(skips_8) ||
        result.skips_of_64 != 16'(skips_64) || result.skips_of_1024 != 16'(skips_1024)) begin
      fail($sformatf("reference model, %s: %s after %0d steps and skips %0d/%0d/%0d, expected %s after %0d and %0d/%0d/%0d",
                     what, describe_record(result.record), result.steps, result.skips_of_8, result.skips_of_64,
                     result.skips_of_1024, describe_record(record), steps, skips_8, skips_64, skips_1024));
      return 0;
    end
    return 1;
  endfunction

  task automatic check_reference_model();
    logic [511:0] mask;
    logic [207:0] ray;
    int passed;

    // one upper node, one lower node and one leaf at the origin
    clear_volume();
    memory[36'h100] = {16'd0, 36'h200, 12'd0, 64'd1};
    for (int w = 1; w < 64; w++)
      memory[36'h100 + 36'(w)] = {16'd0, 36'h200, 12'd1, 64'd0};
    memory[36'h200] = {16'd0, 36'h300, 12'd0, 64'd1};
    for (int w = 1; w < 8; w++)
      memory[36'h200 + 36'(w)] = {16'd0, 36'h300, 12'd1, 64'd0};
    mask = '0;
    mask[3] = 1'b1;
    mask[8] = 1'b1;
    mask[9] = 1'b1;
    mask[64] = 1'b1;
    mask[200] = 1'b1;
    memory[36'h300] = 128'd100;
    for (int w = 0; w < 4; w++)
      memory[36'h301 + 36'(w)] = mask[128 * w +: 128];
    root_valid[0] = 1'b1;
    root_key[0] = 6'd0;
    root_node[0] = 36'h100;

    passed = 0;
    ray = make_ray(-10240, 512, 512, 4096, 0, 0, 0, T_INF);
    passed += hand_case("along +x to bit 3", ray, hit_record(ray[15:0], 13312, 3, 0, 0, 20'd100), 4, 0, 0, 0);
    ray = make_ray(-10240, 1536, 512, 4096, 0, 0, 0, T_INF);
    passed += hand_case("along +x to bit 8", ray, hit_record(ray[15:0], 10240, 0, 1, 0, 20'd101), 1, 0, 0, 0);
    ray = make_ray(-10240, 2560, 512, 4096, 0, 0, 0, T_INF);
    passed += hand_case("along +x through the leaf and out", ray, miss_record(ray[15:0], 24'hFFFFFF), 8, 7, 15, 3);
    ray = make_ray(20480, 512, 512, -4096, 0, 0, 0, T_INF);
    passed += hand_case("along -x from inside", ray, hit_record(ray[15:0], 16384, 3, 0, 0, 20'd100), 5, 2, 0, 0);
    ray = make_ray(-10240, 512, 512, 4096, 0, 0, 0, 12000);
    passed += hand_case("t maximum inside the leaf", ray, miss_record(ray[15:0], 24'd12000), 2, 0, 0, 0);
    ray = make_ray(-512, 512, 512, 0, 4096, 0, 0, T_INF);
    passed += hand_case("zero x outside", ray, miss_record(ray[15:0], 24'hFFFFFF), 0, 0, 0, 0);
    ray = make_ray(-2048, -2048, -2048, 4096, 4096, 4096, 0, T_INF);
    passed += hand_case("diagonal, ties to x then y", ray, hit_record(ray[15:0], 3072, 1, 1, 0, 20'd102), 3, 0, 0, 0);
    ray = make_ray(-10240, 1536, 3584, 4096, 0, 0, 0, T_INF);
    passed += hand_case("bit 200 in the second mask word", ray, hit_record(ray[15:0], 10240, 0, 1, 3, 20'd104), 1, 0, 0, 0);
    ray = make_ray(-10240, 512, 512, 4096, 0, 0, 5000000, T_INF);
    passed += hand_case("t minimum beyond the volume", ray, miss_record(ray[15:0], 24'hFFFFFF), 0, 0, 0, 0);
    ray = make_ray(5120000, 512, 512, -4096, 0, 0, 0, T_INF);
    passed += hand_case("along -x from beyond the far face", ray, hit_record(ray[15:0], 5115904, 3, 0, 0, 20'd100), 5, 7, 15, 3);
    note($sformatf("reference model: %0d of 10 hand-worked cases agree", passed));
    clear_volume();
  endtask

  // Run start: both resets from time 0

  task automatic start_run(input int core_length, input int axi_length);
    core_reset_length = core_length;
    axi_reset_length = axi_length;
    wait (rst_n && s_axi_aresetn);
    wait_cycles(12);
    read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID");
    begin
      logic [31:0] config_value;
      read_okay(REG_CONFIG, config_value, "CONFIG");
      engines = int'(config_value[3:0]);
      if (engines < 1 || engines > 3 || config_value[31:4] != {8'd0, 8'd16, 8'd64, 4'd4})
        fail($sformatf("CONFIG reads %08h", config_value));
    end
  endtask

  task automatic finish_run();
    wait_cycles(200);
    if (expected.size() > 0)
      fail($sformatf("%0d records never came", expected.size()));
    note($sformatf("%0d rays accepted, %0d records, %0d dropped by resets, %0d fetches, %0d core and %0d AXI4-Lite resets",
                   rays_accepted, records_taken, rays_dropped, fetches_total, core_resets, axi_resets));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Tests

  task automatic run_traversal();
    int random_rays;
    logic [207:0] ray;
    int node;
    logic [2:0] half;
    if (!$value$plusargs("rays=%d", random_rays))
      random_rays = 350;
    program_traversal_table();
    queue_directed_rays();
    note($sformatf("traversal: %0d directed rays", ray_queue.size()));
    drain("directed rays");
    build_slow_rays();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (slow_rays[i]) begin
        ray = slow_rays[i];
        ray[15:0] = next_tag;
        next_tag = next_tag + 16'd1;
        ray_queue.push_back(ray);
      end
      drain("slowest walks");
    end
    note($sformatf("traversal: %0d slowest walks, twice", slow_rays.size()));
    queue_random_rays(random_rays);
    note($sformatf("traversal: %0d random rays", random_rays));
    drain("random rays");
    check_coverage();
    wait_idle("traversal");
    check_counters("traversal");

    // Send walks out through each face, then walks through leaves whose lower nodes differ in one address bit
    build_face_scene();
    program_traversal_table();
    queue_face_rays(8);
    note($sformatf("traversal: %0d walks out through the faces from inside a leaf", ray_queue.size()));
    wait_idle("face walks");
    queue_alias_rays(8);
    note($sformatf("traversal: %0d rays alternating between lower nodes one address bit apart", ray_queue.size()));
    wait_idle("alias walks");
    check_counters("traversal faces and aliases");

    // Pass rays through leaves one tag bit apart, one ray for each leaf slot in each pass
    note($sformatf("traversal: %0d passes of 64 rays through leaves one tag bit apart", LEAF_ALIAS_PASSES));
    for (int pass = 0; pass < LEAF_ALIAS_PASSES; pass++) begin
      leaf_alias_pass(pass, node, half);
      wait_idle("leaf alias pass");
      if (!leaf_alias_built[node])
        build_leaf_alias_node(node);
      write_root(LEAF_ALIAS_ENTRY, ROOT_LOW, leaf_alias_upper[node][31:0], OKAY, "leaf alias entry");
      write_root(LEAF_ALIAS_ENTRY, ROOT_HIGH, {28'd0, leaf_alias_upper[node][35:32]}, OKAY, "leaf alias entry");
      if (pass == 0)
        write_root(LEAF_ALIAS_ENTRY, ROOT_KEY, {1'b1, 25'd0, LEAF_ALIAS_KEY}, OKAY, "leaf alias entry");
      queue_leaf_alias_rays(pass);
      if (pass % 20 == 19)
        note($sformatf("traversal: leaf alias pass %0d of %0d", pass + 1, LEAF_ALIAS_PASSES));
    end
    wait_idle("leaf alias walks");
    check_counters("traversal leaf aliases");
  endtask

  // fetches that fill the upper node once and every slice's caches with the block once
  localparam int FILL_ONCE_FETCHES = 64 + SLICE_COUNT * (8 + 5 * 64);

  // Queue a group of 8 neighbouring rays on a long walk inside the block
  function automatic void queue_block_group();
    real d [3];
    real o [3];
    real exit_time;
    real jitter;
    for (int a = 0; a < 3; a++) begin
      d[a] = (pick(0, 1) == 0) ? 0.3 + 0.7 * uniform() : -(0.3 + 0.7 * uniform());
      o[a] = (d[a] > 0.0) ? 64.5 + 6.0 * uniform() : 95.5 - 6.0 * uniform();
    end
    exit_time = 1.0e9;
    for (int a = 0; a < 3; a++)
      if (((d[a] > 0.0) ? (95.9 - o[a]) / d[a] : (64.1 - o[a]) / d[a]) < exit_time)
        exit_time = (d[a] > 0.0) ? (95.9 - o[a]) / d[a] : (64.1 - o[a]) / d[a];
    for (int i = 0; i < DISPATCH_GROUP; i++) begin
      jitter = uniform() - 0.5;
      ray_queue.push_back(make_ray(fixed_origin(o[0] + jitter), fixed_origin(o[1] + 0.7 * jitter), fixed_origin(o[2] - jitter),
                                   fixed_inverse(d[0]), fixed_inverse(d[1]), fixed_inverse(d[2]), 0,
                                   fixed_time(exit_time - 1.0)));
    end
  endfunction

  task automatic run_workload();
    int total;
    logic [47:0] cycles_start;
    logic [47:0] steps_start;
    logic [47:0] cycles_end;
    logic [47:0] steps_end;
    longint window_start;
    longint window_end;
    real figure;
    if (!$value$plusargs("rays=%d", total))
      total = 1600;
    program_entry(0, 1'b1, 6'd0, upper_main);
    fetch_latency_min = 16;
    fetch_latency_max = 40;
    stay_judged = 1'b1;

    // groups of 8 neighbouring rays on long walks inside the block
    for (int g = 0; g < total / DISPATCH_GROUP; g++)
      queue_block_group();
    note($sformatf("workload: %0d rays queued", ray_queue.size()));

    // first snapshot once every slice has rays to spare
    wait (rays_since_reset >= 400);
    snapshot();
    window_start = cycle;
    note($sformatf("workload: first snapshot with %0d rays accepted, %0d queued", rays_since_reset, ray_queue.size()));
    read_counter(REG_CYCLES, cycles_start);
    read_counter(REG_STEPS, steps_start);

    // second snapshot while the ray port is still backed up
    wait (ray_queue.size() <= 300);
    snapshot();
    window_end = cycle;
    note($sformatf("workload: second snapshot with %0d rays accepted, %0d queued", rays_since_reset, ray_queue.size()));
    if (ray_queue.size() == 0)
      fail("workload: the ray queue ran dry inside the window");
    read_counter(REG_CYCLES, cycles_end);
    read_counter(REG_STEPS, steps_end);
    if (cycles_end <= cycles_start)
      fail("workload: CYCLES did not advance between the snapshots");
    figure = real'(steps_end - steps_start) / (real'(cycles_end - cycles_start) * 4.0 * real'(engines));
    note($sformatf("workload: %0d steps in %0d cycles with %0d engines per slice", steps_end - steps_start,
                   cycles_end - cycles_start, engines));
    $display("FIGURE steps_per_engine_cycle %0.4f", figure);
    if (figure < 1.0)
      fail($sformatf("workload: %0.4f voxel tests per engine per cycle, below 1.0", figure));
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_end) * period_ns);

    drain("workload");
    wait_idle("workload");
    note($sformatf("workload: longest stay in the tile %0d cycles (tag %0d), bound %0d", longest_stay, longest_stay_tag,
                   STAY_BOUND));
    check_counters("workload");
    note($sformatf("workload: L1 took %0d fetches; filling every slice once takes %0d", fetches_since_reset, FILL_ONCE_FETCHES));
    if (fetches_since_reset > FILL_ONCE_FETCHES)
      fail($sformatf("workload: %0d fetches, but no node of the block can be evicted, so filling every slice once takes %0d",
                     fetches_since_reset, FILL_ONCE_FETCHES));
    check_fetch_once("workload", upper_main);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Throughput over a cached leaf block
  // The block's 64 leaves take 64 different leaf slots and its lower node one
  // lower slot, so once a slice has met every leaf no fill evicts another. A
  // warm-up fills the slices' caches, the window opens with the ray port backed
  // up and closes while rays still wait there, and misses inside it count.
  localparam logic [5:0] BLOCK_KEY = 6'd21;
  localparam logic [11:0] BLOCK_CELL = 12'h444;
  localparam int BLOCK_LOW = 1280;
  localparam int BLOCK_SIDE = 32;
  localparam int BLOCK_DENSITY = 20;
  localparam int DIAGONAL_DENSITY = 5;
  localparam int WARM_RAYS = 200;
  localparam int FILL_RAYS = 400;
  localparam int BLOCK_STREAM_RAYS = 1600;
  localparam int DIAGONAL_STREAM_RAYS = 900;
  localparam int WINDOW_DELAY = 2000;
  localparam int FEED_LOW = 150;
  localparam int FEED_HIGH = 200;
  localparam int WINDOW_END_WAITING = 50;
  localparam real EXIT_SHARE = 0.97;
  bit feeding = 1'b0;

  // ray from o along d, ended by its t maximum at EXIT_SHARE of its way to the block's boundary
  function automatic logic [207:0] block_ray(real o [3], real d [3]);
    real low;
    real high;
    real exit_time;
    real face_time;
    low = real'(BLOCK_LOW);
    high = real'(BLOCK_LOW + BLOCK_SIDE);
    exit_time = 1.0e9;
    for (int a = 0; a < 3; a++) begin
      if (d[a] != 0.0) begin
        face_time = (((d[a] > 0.0) ? high : low) - o[a]) / d[a];
        if (face_time < exit_time)
          exit_time = face_time;
      end
    end
    return make_ray(fixed_origin(o[0]), fixed_origin(o[1]), fixed_origin(o[2]), fixed_inverse(d[0]), fixed_inverse(d[1]),
                    fixed_inverse(d[2]), 0, fixed_time(EXIT_SHARE * exit_time));
  endfunction

  // ray from 0.25 voxel inside one face of the block, 0.8 to 1.0 along that face's axis and at most 0.1 along each other
  function automatic logic [207:0] cross_ray();
    real o [3];
    real d [3];
    int axis;
    axis = pick(0, 2);
    for (int a = 0; a < 3; a++) begin
      o[a] = real'(BLOCK_LOW) + 0.25 + (real'(BLOCK_SIDE) - 0.5) * uniform();
      d[a] = 0.2 * uniform() - 0.1;
    end
    d[axis] = 0.8 + 0.2 * uniform();
    o[axis] = real'(BLOCK_LOW) + 0.25;
    if (pick(0, 1) == 0) begin
      d[axis] = -d[axis];
      o[axis] = real'(BLOCK_LOW + BLOCK_SIDE) - 0.25;
    end
    return block_ray(o, d);
  endfunction

  // ray from within 2 voxels of a corner of the block toward the opposite corner, 0.8 to 1.0 along each axis
  function automatic logic [207:0] diagonal_ray();
    real o [3];
    real d [3];
    for (int a = 0; a < 3; a++) begin
      d[a] = 0.8 + 0.2 * uniform();
      o[a] = real'(BLOCK_LOW) + 0.1 + 1.9 * uniform();
      if (pick(0, 1) == 0) begin
        d[a] = -d[a];
        o[a] = real'(2 * BLOCK_LOW + BLOCK_SIDE) - o[a];
      end
    end
    return block_ray(o, d);
  endfunction

  function automatic logic [207:0] stream_ray(bit diagonal);
    return diagonal ? diagonal_ray() : cross_ray();
  endfunction

  function automatic int rays_waiting();
    return ray_queue.size() + int'(ray_valid && !ray_taken);
  endfunction

  // Keep FEED_LOW to FEED_HIGH rays waiting at the ray port until `count` more are queued
  task automatic feed_rays(input int count, input bit diagonal);
    while (count > 0) begin
      @(posedge clk);
      if (ray_queue.size() < FEED_LOW) begin
        while (ray_queue.size() < FEED_HIGH && count > 0) begin
          ray_queue.push_back(stream_ray(diagonal));
          count--;
        end
      end
    end
    feeding = 1'b0;
  endtask

  task automatic run_block_workload(input bit diagonal);
    string name;
    int stream;
    int waiting_start;
    int waiting_end;
    logic [47:0] cycles_start;
    logic [47:0] steps_start;
    logic [47:0] fetches_start;
    logic [47:0] cycles_end;
    logic [47:0] steps_end;
    logic [47:0] fetches_end;
    real figure;
    name = diagonal ? "workload_diagonal" : "workload_block";
    stream = diagonal ? DIAGONAL_STREAM_RAYS : BLOCK_STREAM_RAYS;
    program_entry(0, 1'b1, BLOCK_KEY, upper_main);
    fetch_latency_min = 4;
    fetch_latency_max = 30;
    stay_judged = 1'b1;

    // Warm every slice's caches
    for (int i = 0; i < WARM_RAYS; i++)
      ray_queue.push_back(stream_ray(diagonal));
    note($sformatf("%s: %0d rays to warm the caches", name, WARM_RAYS));
    wait_idle($sformatf("%s warm-up", name));
    note($sformatf("%s: idle after the warm-up, L1 took %0d fetches", name, fetches_since_reset));

    // Back up the ray port and keep it backed up
    for (int i = 0; i < FILL_RAYS; i++)
      ray_queue.push_back(stream_ray(diagonal));
    feeding = 1'b1;
    fork
      feed_rays(stream, diagonal);
    join_none
    note($sformatf("%s: %0d rays queued, then %0d more with %0d to %0d waiting", name, FILL_RAYS, stream, FEED_LOW, FEED_HIGH));

    // Open the window once every slice has rays to spare
    wait_cycles(WINDOW_DELAY);
    waiting_start = rays_waiting();
    snapshot();
    note($sformatf("%s: first snapshot with %0d rays waiting at the ray port", name, waiting_start));
    if (waiting_start == 0)
      fail($sformatf("%s: no ray waits at the ray port when the window opens", name));
    read_counter(REG_CYCLES, cycles_start);
    read_counter(REG_STEPS, steps_start);
    read_counter(REG_FETCHES, fetches_start);

    // Close it when the stream is queued and the port is nearly drained
    while (feeding || rays_waiting() >= WINDOW_END_WAITING)
      @(posedge clk);
    waiting_end = rays_waiting();
    snapshot();
    note($sformatf("%s: second snapshot with %0d rays waiting at the ray port", name, waiting_end));
    if (waiting_end == 0)
      fail($sformatf("%s: the ray port ran dry inside the window", name));
    read_counter(REG_CYCLES, cycles_end);
    read_counter(REG_STEPS, steps_end);
    read_counter(REG_FETCHES, fetches_end);
    if (cycles_end <= cycles_start)
      fail($sformatf("%s: CYCLES did not advance between the snapshots", name));
    figure = real'(steps_end - steps_start) / (real'(cycles_end - cycles_start) * 4.0 * real'(engines));
    note($sformatf("%s: %0d steps and %0d fetches in %0d cycles with %0d engines per slice", name, steps_end - steps_start,
                   fetches_end - fetches_start, cycles_end - cycles_start, engines));
    $display("FIGURE steps_per_engine_cycle %0.4f", figure);
    if (figure < 1.0)
      fail($sformatf("%s: %0.4f voxel tests per engine per cycle, below 1.0", name, figure));

    // Take every record, then judge the counters and the stream
    drain(name);
    wait_idle(name);
    note($sformatf("%s: longest stay in the tile %0d cycles (tag %0d), bound %0d", name, longest_stay, longest_stay_tag,
                   STAY_BOUND));
    check_counters(name);
    note($sformatf("%s: L1 took %0d fetches; filling every slice once takes %0d", name, fetches_since_reset, FILL_ONCE_FETCHES));
    if (fetches_since_reset > FILL_ONCE_FETCHES)
      fail($sformatf("%s: %0d fetches, but no node of the block can be evicted, so filling every slice once takes %0d", name,
                     fetches_since_reset, FILL_ONCE_FETCHES));
    check_fetch_once(name, upper_main);
    note($sformatf("%s: %0d rays, %0d hits", name, rays_accepted, tally_hits));
    $display("FIGURE tests_per_ray %0.2f", real'(tally_steps) / real'(rays_accepted));
    $display("FIGURE leaf_visits_per_ray %0.2f", real'(tally_visits) / real'(rays_accepted));
    $display("FIGURE rays_waiting_first_snapshot %0d", waiting_start);
    $display("FIGURE rays_waiting_second_snapshot %0d", waiting_end);
    if (tally_skips_8 + tally_skips_64 + tally_skips_1024 > 0)
      fail($sformatf("%s: %0d rays skipped an empty cell inside the block", name, tally_skips_8 + tally_skips_64 + tally_skips_1024));
    if (rays_accepted != WARM_RAYS + FILL_RAYS + stream)
      fail($sformatf("%s: %0d rays accepted, %0d sent", name, rays_accepted, WARM_RAYS + FILL_RAYS + stream));
  endtask

  // long stalls of the hit port
  localparam int HIT_HOLD_LOW = 300;
  localparam int HIT_HOLD_HIGH = 100;
  localparam int HIT_HOLD_GROUPS = 32;

  task automatic run_backpressure();
    int total;
    bit done;
    logic [31:0] status;
    logic [15:0] watched [$];
    bit still_inside;
    if (!$value$plusargs("rays=%d", total))
      total = 400;
    axi_shuffle = 1'b1;
    bready_percent = 40;
    rready_percent = 40;
    program_traversal_table();
    hit_ready_percent = 45;
    fetch_ready_percent = 45;
    response_percent = 60;
    fetch_latency_min = 1;
    fetch_latency_max = 60;
    ray_gap_percent = 20;
    queue_random_rays(total);
    note($sformatf("backpressure: %0d rays under random hit_ready, fetch_req_ready, bready and rready", total));
    done = 1'b0;
    fork
      begin
        drain("backpressure");
        done = 1'b1;
      end
      begin
        while (!done) begin
          case (pick(0, 3))
            0: begin
              watched.delete();
              foreach (expected[tag])
                watched.push_back(tag);
              read_okay(REG_STATUS, status, "status in traffic");
              still_inside = 1'b0;
              foreach (watched[i])
                if (expected.exists(watched[i]))
                  still_inside = 1'b1;
              if (still_inside && status[0])
                fail("STATUS.IDLE reads 1 while a ray is in the tile");
            end
            1: snapshot();
            2: read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID in traffic");
            default: begin
              int entry;
              entry = pick(0, 15);
              read_expect(root_address(entry, ROOT_LOW), root_registers[entry][ROOT_LOW], '1, OKAY, "root entry in traffic");
            end
          endcase
          wait_cycles(pick(0, 20));
        end
      end
    join
    hit_ready_percent = 100;
    fetch_ready_percent = 100;
    wait_idle("backpressure");
    check_counters("backpressure");

    // Move to the block scene, with root entry 0 alone valid
    response_percent = 100;
    ray_gap_percent = 0;
    build_block_scene(12'h111, {12'd64, 12'd64, 12'd64}, 6);
    for (int i = 0; i < 16; i++)
      program_entry(i, i == 0, 6'd0, (i == 0) ? upper_main : 36'd0);

    // Hold hit_ready low for long stretches, so that every slice's record path fills while all its lanes finish rays
    hit_hold_low = HIT_HOLD_LOW;
    hit_hold_high = HIT_HOLD_HIGH;
    for (int g = 0; g < HIT_HOLD_GROUPS; g++)
      queue_block_group();
    note($sformatf("backpressure: %0d rays through the block with hit_ready low for %0d cycles in every %0d", ray_queue.size(),
                   HIT_HOLD_LOW, HIT_HOLD_LOW + HIT_HOLD_HIGH));
    drain("backpressure with long hit stalls");
    hit_hold_low = 0;
    wait_idle("backpressure with long hit stalls");
    check_counters("backpressure with long hit stalls");
  endtask

  // outcome of an access that a reset may have cut
  task automatic do_post_reset_checks(input string what);
    logic [47:0] value;
    do_check_root_table({what, ": root table after the core reset"});
    read_counter(REG_RAYS, value);
    if (value != 0)
      fail($sformatf("%s: RAYS snapshot reads %0d after the core reset", what, value));
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int length;
    logic [31:0] pattern;
    program_traversal_table();
    fetch_latency_min = 20;
    fetch_latency_max = 60;

    // core reset in mid-traffic with fetches outstanding, then an access in its first cycle after
    for (int iteration = 0; iteration < 6; iteration++) begin
      queue_random_rays(120);
      wait (fetch_queue.size() >= 3 || random_rays_pending == 0);
      wait_cycles(pick(0, 6));
      length = (iteration % 3 == 2) ? 100 : ((iteration % 3 == 1) ? pick(9, 40) : CORE_RESET_MIN);
      note($sformatf("reset_core: core reset of %0d cycles with %0d fetches outstanding and %0d rays in flight", length,
                     fetch_queue.size(), expected.size()));
      if (fetch_queue.size() == 0)
        fail("reset_core: no fetch was outstanding at the core reset");
      fork
        core_reset(length);
        begin
          wait (!rst_n);
          cancel_rays();
          if (length == 100) begin
            wait (core_reset_edges >= 10);
            read_expect(REG_STATUS, 32'h2, 32'h2, OKAY, "STATUS.CORE_RESET in the core reset");
            read_expect(REG_STEPS, 32'd0, '1, SLVERR, "counter in the core reset");
            read_expect(root_address(0, ROOT_KEY), 32'd0, '1, SLVERR, "root entry in the core reset");
            write_expect(root_address(3, ROOT_LOW), 32'h1234, SLVERR, "root entry in the core reset");
            write_expect(REG_CONTROL, SNAPSHOT, SLVERR, "CONTROL in the core reset");
            read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID in the core reset");
          end
          wait (rst_n);
          pattern = next_random(stimulus_state);
          axi_write(root_address(8, ROOT_LOW), pattern, 4'hF, response, completed);
          if (completed && response == OKAY)
            apply_root_write(8, ROOT_LOW, pattern);
          else if (!completed || response != SLVERR)
            fail("reset_core: write in the first cycle after the reset got no valid response");
        end
      join
      ray_queue.push_back(random_ray());
      wait_cycles(20);
      post_reset_checks("reset_core");
      wait_idle("reset_core");
      program_traversal_table();
    end

    // core reset at each cycle of a register write and read
    for (int offset = 0; offset < 14; offset++) begin
      pattern = next_random(stimulus_state) | 32'h1;
      fork
        axi_write(root_address(6, ROOT_LOW), pattern, 4'hF, response, completed);
        begin
          wait (write_busy && write_started);
          wait (cycle >= write_start_cycle + longint'(offset));
          core_reset(CORE_RESET_MIN);
        end
      join
      wait (rst_n);
      wait_cycles(6);
      read_okay(root_address(6, ROOT_LOW), data, "root entry after a write cut by a core reset");
      if (!completed)
        fail("reset_core: a core reset dropped an AXI4-Lite write");
      else if (response == SLVERR && data != 0)
        fail($sformatf("reset_core: write at offset %0d returned SLVERR but left %08h", offset, data));
      else if (data != 0 && data != pattern)
        fail($sformatf("reset_core: write at offset %0d left %08h", offset, data));
      root_registers[6][ROOT_LOW] = data;
      apply_root_write(6, ROOT_LOW, data);
      fork
        axi_read(REG_STEPS, data, response, completed);
        begin
          wait (read_busy && read_started);
          wait (cycle >= read_start_cycle + longint'(offset));
          core_reset(CORE_RESET_MIN);
        end
      join
      if (!completed || (response == SLVERR && data != 0) || (response != SLVERR && response != OKAY))
        fail($sformatf("reset_core: read at offset %0d gave %08h %s", offset, data, response_name(response)));
    end
    wait (rst_n);
    wait_cycles(8);
    post_reset_checks("reset_core sweep");
    program_traversal_table();
    queue_random_rays(150);
    wait_idle("reset_core final rays");
    check_counters("reset_core");
  endtask

  task automatic run_reset_axi();
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] pattern;
    logic [1:0] response;
    bit completed;
    program_traversal_table();
    snapshot();
    ray_gap_percent = 40;
    queue_random_rays(350);

    // AXI4-Lite reset at each cycle of a write and a read, rays in flight
    for (int offset = 0; offset < 16; offset++) begin
      read_okay(REG_CYCLES, earlier, "snapshot before");
      fork
        axi_write(REG_CONTROL, SNAPSHOT, 4'hF, response, completed);
        begin
          wait (write_busy && write_started);
          wait (cycle >= write_start_cycle + longint'(offset));
          axi_reset(AXI_RESET_MIN);
          read_okay(REG_CYCLES, later, "first access after the AXI4-Lite reset");
        end
      join
      if (completed && response != OKAY)
        fail($sformatf("reset_axi: SNAPSHOT at offset %0d returned %s", offset, response_name(response)));
      if (completed && later == earlier)
        fail($sformatf("reset_axi: SNAPSHOT at offset %0d returned OKAY but took no snapshot", offset));
      fork
        axi_read(REG_ID, data, response, completed);
        begin
          wait (read_busy && read_started);
          wait (cycle >= read_start_cycle + longint'(offset));
          axi_reset(AXI_RESET_MIN);
          read_expect(REG_CONFIG, {8'd0, 8'd16, 8'd64, 4'd4, 4'(engines)}, '1, OKAY, "first access after the AXI4-Lite reset");
        end
      join
      if (completed && (data != ID_VALUE || response != OKAY))
        fail($sformatf("reset_axi: read at offset %0d gave %08h %s", offset, data, response_name(response)));
    end

    // reset while a response waits for its ready
    bready_percent = 0;
    fork
      axi_write(REG_CONTROL, SNAPSHOT, 4'hF, response, completed);
      begin
        wait (s_axi_bvalid && aw_done && w_done);
        wait_cycles(4);
        axi_reset(AXI_RESET_MIN + 3);
      end
    join
    bready_percent = 100;
    if (completed)
      fail("reset_axi: a write completed although its response was never taken");
    rready_percent = 0;
    fork
      axi_read(REG_STATUS, data, response, completed);
      begin
        wait (s_axi_rvalid && ar_done);
        wait_cycles(4);
        axi_reset(AXI_RESET_MIN);
      end
    join
    rready_percent = 100;
    read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID after the AXI4-Lite resets");
    drain("reset_axi rays");
    wait_idle("reset_axi");

    // AXI4-Lite reset at each cycle of a root-table write, tile idle
    for (int offset = 0; offset < 12; offset++) begin
      old_value = root_registers[12][ROOT_LOW];
      pattern = next_random(stimulus_state);
      fork
        axi_write(root_address(12, ROOT_LOW), pattern, 4'hF, response, completed);
        begin
          wait (write_busy && write_started);
          wait (cycle >= write_start_cycle + longint'(offset));
          axi_reset(AXI_RESET_MIN);
        end
      join
      read_okay(root_address(12, ROOT_LOW), data, "root entry after a write cut by an AXI4-Lite reset");
      if (completed && response == OKAY && data != pattern)
        fail($sformatf("reset_axi: write at offset %0d returned OKAY but left %08h", offset, data));
      else if (data != pattern && data != old_value)
        fail($sformatf("reset_axi: write at offset %0d left %08h, neither old %08h nor new %08h", offset, data, old_value, pattern));
      apply_root_write(12, ROOT_LOW, data);
    end

    // the AXI4-Lite reset leaves the table, the counters and the rays alone
    check_root_table("reset_axi root table");
    check_counters("reset_axi");
    queue_random_rays(60);
    wait_idle("reset_axi final rays");
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bit kind;
    program_traversal_table();
    queue_random_rays(80);
    wait_idle("reset_both first rays");

    // both resets at their minimum lengths at each cycle of an access, rays in flight
    for (int offset = 0; offset < 14; offset++) begin
      queue_random_rays(30);
      wait (expected.size() > 4 || random_rays_pending == 0);
      kind = offset[0];
      fork
        begin
          if (kind)
            axi_write(REG_CONTROL, SNAPSHOT, 4'hF, response, completed);
          else
            axi_read(REG_STEPS, data, response, completed);
        end
        begin
          if (kind) begin
            wait (write_busy && write_started);
            wait (cycle >= write_start_cycle + longint'(offset));
          end else begin
            wait (read_busy && read_started);
            wait (cycle >= read_start_cycle + longint'(offset));
          end
          cancel_rays();
          both_resets(CORE_RESET_MIN, AXI_RESET_MIN);
          read_expect(REG_ID, ID_VALUE, '1, OKAY, "first access after both resets");
        end
      join
      if (completed && !kind && response == SLVERR && data != 0)
        fail($sformatf("reset_both: read at offset %0d returned SLVERR with data %08h", offset, data));
      if (completed && response != OKAY && response != SLVERR)
        fail($sformatf("reset_both: access at offset %0d returned %b", offset, response));
      wait_cycles(6);
      post_reset_checks("reset_both");
      wait_idle("reset_both");
      program_traversal_table();
    end

    // AXI4-Lite reset inside a core reset
    queue_random_rays(40);
    wait (expected.size() > 4 || random_rays_pending == 0);
    fork
      core_reset(40);
      begin
        wait (!rst_n);
        cancel_rays();
        wait (core_reset_edges >= 10);
        axi_reset(AXI_RESET_MIN);
        read_expect(REG_STATUS, 32'h2, 32'h2, OKAY, "STATUS after the AXI4-Lite reset inside the core reset");
      end
    join
    wait_cycles(6);
    post_reset_checks("reset_both nested");
    program_traversal_table();
    queue_random_rays(80);
    wait_idle("reset_both final rays");
    check_counters("reset_both");
  endtask

  task automatic run_root_table();
    logic [31:0] earlier;
    logic [31:0] later;
    logic [1:0] response;
    bit completed;
    logic [207:0] ray;
    trace_t old_result;
    trace_t new_result;
    logic [35:0] old_node;
    int differing;
    int attempts;
    program_traversal_table();

    // writes during traffic are refused and change nothing
    queue_random_rays(200);
    wait (expected.size() > 16);
    snapshot();
    read_okay(REG_CYCLES, earlier, "snapshot before");
    for (int attempt = 0; attempt < 6; attempt++) begin
      inflight_floor = 1000;
      case (attempt)
        0: axi_write(root_address(0, ROOT_KEY), 32'h0, 4'hF, response, completed);
        1: axi_write(root_address(0, ROOT_LOW), upper_new[31:0], 4'hF, response, completed);
        2: axi_write(root_address(5, ROOT_HIGH), 32'h7, 4'hF, response, completed);
        3: axi_write(root_address(12, ROOT_KEY), 32'h8000_0002, 4'hF, response, completed);
        4: axi_write(REG_CONTROL, FLUSH, 4'hF, response, completed);
        default: axi_write(REG_CONTROL, FLUSH | SNAPSHOT, 4'hF, response, completed);
      endcase
      if (inflight_floor == 0)
        fail("root_table: the tile ran empty during a write meant for traffic");
      else if (!completed || response != SLVERR)
        fail($sformatf("root_table: write %0d during traffic returned %s", attempt, completed ? response_name(response) : "nothing"));
    end
    read_okay(REG_CYCLES, later, "snapshot after");
    if (later != earlier)
      fail("root_table: a refused FLUSH | SNAPSHOT took a snapshot");
    drain("root_table traffic");
    check_root_table("root table after refused writes");
    wait_idle("root_table");

    // FLUSH when idle, then the upper node is fetched again
    write_expect(REG_CONTROL, FLUSH, OKAY, "FLUSH when idle");
    watch_node = upper_main;
    watch_words = 64;
    watch_hits = 0;
    for (int i = 0; i < 20; i++) begin
      ray = random_ray();
      if (ray[39:37] == 3'b000 && ray[63:61] == 3'b000 && ray[87:85] == 3'b000 && trace(ray).leaf_visits > 0)
        ray_queue.push_back(ray);
    end
    ray_queue.push_back(make_ray(fixed_origin(46.5), fixed_origin(17.5), fixed_origin(-3.0), 0, 0, 4096, 0, T_INF));
    wait_idle("root_table after FLUSH");
    if (watch_hits == 0)
      fail("root_table: no upper-node word was fetched after FLUSH");

    // rewrite entry 0 to the second tree without a flush
    watch_node = upper_new;
    watch_hits = 0;
    write_root(0, ROOT_LOW, upper_new[31:0], OKAY, "rewrite entry 0");
    write_root(0, ROOT_HIGH, {28'd0, upper_new[35:32]}, OKAY, "rewrite entry 0");
    differing = 0;
    for (int i = 0; i < 120; i++) begin
      ray = random_ray();
      new_result = trace(ray);
      root_node[0] = upper_main;
      old_result = trace(ray);
      root_node[0] = upper_new;
      if (new_result.record[95:16] != old_result.record[95:16])
        differing++;
      ray_queue.push_back(ray);
    end
    wait_idle("root_table after the rewrite");
    note($sformatf("root_table: %0d of 120 rays differ between the old and the new node of entry 0", differing));
    if (differing == 0)
      fail("root_table: the rewrite test cannot tell the two trees apart");
    if (watch_hits == 0)
      fail("root_table: the rewritten entry's node was never fetched");

    // SNAPSHOT with FLUSH when idle is taken
    read_okay(REG_CYCLES, earlier, "snapshot before");
    write_expect(REG_CONTROL, FLUSH | SNAPSHOT, OKAY, "FLUSH | SNAPSHOT when idle");
    read_okay(REG_CYCLES, later, "snapshot after");
    if (later == earlier)
      fail("root_table: FLUSH | SNAPSHOT when idle took no snapshot");

    // a ray that arrives around a root write sees the table that the response implies
    for (int offset = -6; offset < 9; offset++) begin
      old_node = root_node[0];
      attempts = 0;
      do begin
        ray = random_ray();
        old_result = trace(ray);
        root_node[0] = (old_node == upper_main) ? upper_new : upper_main;
        new_result = trace(ray);
        root_node[0] = old_node;
        attempts++;
      end while (new_result.record[95:16] == old_result.record[95:16] && attempts < 500);
      race_active = 1'b1;
      race_seen = 1'b0;
      race_write(offset, root_address(0, ROOT_LOW), (old_node == upper_main) ? upper_new[31:0] : upper_main[31:0], ray,
                 response, completed);
      if (completed && response == OKAY)
        apply_root_write(0, ROOT_LOW, (old_node == upper_main) ? upper_new[31:0] : upper_main[31:0]);
      wait (race_seen);
      race_active = 1'b0;
      check_race_write("root_table", response);
      steps_since_reset += ((completed && response == OKAY) ? longint'(new_result.steps) : longint'(old_result.steps)) - race_counted_steps;
      if (!completed || (response != OKAY && response != SLVERR))
        fail("root_table: the write raced by a ray got no valid response");
      else if (race_record !== ((response == OKAY) ? new_result.record : old_result.record))
        fail($sformatf("root_table: ray at offset %0d after a write that returned %s gave %s, old table %s, new table %s",
                       offset, response_name(response), describe_record(race_record),
                       describe_record(old_result.record), describe_record(new_result.record)));
      wait_idle("root_table race");
    end

    // an empty table turns every ray into a miss
    for (int i = 0; i < 16; i++)
      write_root(i, ROOT_KEY, root_registers[i][ROOT_KEY] & 32'h7FFF_FFFF, OKAY, "invalidate entry");
    queue_random_rays(40);
    wait_idle("root_table with an empty table");
    check_counters("root_table");
  endtask

  task automatic run_phase();
    logic [31:0] pattern;
    int entry;
    program_traversal_table();
    ray_gap_percent = 60;
    queue_random_rays(300);

    // dropped and held phase pulses under register traffic and rays
    for (int i = 0; i < 40; i++) begin
      fork
        begin
          case (pick(0, 3))
            0: read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID across a phase fault");
            1: read_expect(REG_CONFIG, {8'd0, 8'd16, 8'd64, 4'd4, 4'(engines)}, '1, OKAY, "CONFIG across a phase fault");
            2: snapshot();
            default: begin
              entry = pick(0, 15);
              read_expect(root_address(entry, ROOT_KEY), root_registers[entry][ROOT_KEY], ROOT_FIELDS[ROOT_KEY], OKAY,
                          "root entry across a phase fault");
            end
          endcase
        end
        begin
          wait_cycles(pick(0, 8));
          if (pick(0, 1) == 0)
            phase_drop_request = pick(1, 2);
          else
            phase_hold_request = pick(2, 6);
        end
      join
    end
    drain("phase rays");
    wait_idle("phase");

    // root writes across phase faults, tile idle
    for (int i = 0; i < 24; i++) begin
      entry = pick(10, 15);
      pattern = next_random(stimulus_state);
      fork
        write_root(entry, ROOT_LOW, pattern, OKAY, "root write across a phase fault");
        begin
          wait_cycles(pick(0, 8));
          if (i % 2 == 0)
            phase_drop_request = 1;
          else
            phase_hold_request = pick(2, 5);
        end
      join
      read_expect(root_address(entry, ROOT_LOW), pattern, '1, OKAY, "root entry after a phase fault");
    end

    // an AXI4-Lite reset inside a core reset, with a phase fault in it
    fork
      core_reset(40);
      begin
        wait (!rst_n);
        wait (core_reset_edges >= 8);
        axi_reset(AXI_RESET_MIN);
        phase_drop_request = 1;
        read_expect(REG_STATUS, 32'h2, 32'h2, OKAY, "STATUS after the AXI4-Lite reset inside the core reset");
        phase_hold_request = 3;
        read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID after the AXI4-Lite reset inside the core reset");
      end
    join
    wait_cycles(6);
    post_reset_checks("phase");
    program_traversal_table();
    check_root_table("phase root table");
    queue_random_rays(80);
    wait_idle("phase final rays");
    check_counters("phase");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    logic [47:0] cycles_first;
    logic [47:0] cycles_second;
    longint accept_first;
    longint accept_second;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] earlier;
    logic [31:0] later;
    logic [207:0] ray;
    logic [207:0] replay [$];

    // identity, configuration, status and control
    read_expect(REG_STATUS, 32'h1, '1, OKAY, "STATUS when idle");
    read_expect(REG_CONTROL, 32'd0, '1, OKAY, "CONTROL reads 0");
    write_expect(REG_CONTROL, 32'd0, OKAY, "CONTROL with no bit set");

    // unmapped addresses
    unmapped = '{12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h10C, 12'h11C, 12'h1FC, 12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, '1, SLVERR, "unmapped read");
      write_expect(unmapped[i], next_random(stimulus_state), SLVERR, "unmapped write");
    end

    // writes to read-only registers
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_CYCLES, REG_CYCLES + 12'd4, REG_STEPS, REG_STEPS + 12'd4, REG_RAYS,
                  REG_RAYS + 12'd4, REG_RECORDS, REG_RECORDS + 12'd4, REG_FETCHES, REG_FETCHES + 12'd4};
    foreach (read_only[i])
      write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
    read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID after writes");
    read_expect(REG_STATUS, 32'h1, '1, OKAY, "STATUS after writes");
    read_expect(REG_RAYS, 32'd0, '1, OKAY, "RAYS snapshot after writes");

    // the whole root table, with junk in the unused bits
    for (int i = 0; i < 16; i++) begin
      write_root(i, ROOT_LOW, next_random(stimulus_state), OKAY, "root table");
      write_root(i, ROOT_HIGH, next_random(stimulus_state), OKAY, "root table");
      write_root(i, ROOT_KEY, next_random(stimulus_state), OKAY, "root table");
    end
    check_root_table("root table read back");

    // partial strobes change nothing
    for (int i = 0; i < 6; i++) begin
      int entry;
      int field;
      logic [3:0] strobe;
      entry = pick(0, 15);
      field = pick(0, 2);
      strobe = 4'(pick(0, 14));
      axi_write(root_address(entry, field), ~root_registers[entry][field], strobe, response, completed);
      if (!completed || response != SLVERR)
        fail($sformatf("root write with strobe %b returned %s", strobe, response_name(response)));
    end
    axi_write(REG_CONTROL, SNAPSHOT, 4'b0111, response, completed);
    if (!completed || response != SLVERR)
      fail("SNAPSHOT with a partial strobe was not refused");
    read_expect(REG_CYCLES, 32'd0, '1, OKAY, "no snapshot after a partial strobe");
    check_root_table("root table after partial strobes");

    // rays through the scene with junk-keyed entries
    program_traversal_table();
    for (int i = 0; i < 16; i++)
      write_root(i, ROOT_KEY, root_registers[i][ROOT_KEY] | 32'h7FFF_FFC0, OKAY, "root key with junk");
    queue_random_rays(150);
    wait_idle("registers rays");
    check_counters("registers");

    // rays from leaf to leaf, then a change of every leaf in memory, FLUSH and the same rays again
    // The dispatcher sends groups of 8 rays to the slices in turn, so 64 rays later each
    // ray goes back to the slice that holds its two leaves' old tags.
    for (int i = 0; i < 64; i++)
      replay.push_back(pair_ray());
    note("registers: 64 rays from leaf to leaf, then again after the leaves change");
    foreach (replay[i])
      ray_queue.push_back(replay[i]);
    wait_idle("registers rays from leaf to leaf");
    rewrite_leaves();
    write_expect(REG_CONTROL, FLUSH, OKAY, "FLUSH after the leaves changed");
    foreach (replay[i]) begin
      ray = replay[i];
      ray[15:0] = next_tag;
      next_tag = next_tag + 16'd1;
      ray_queue.push_back(ray);
    end
    wait_idle("registers rays through the changed leaves");
    check_counters("registers after the leaves changed");

    // restart timing along x up, y down and z up
    note("registers: restart timing of lone rays through STEPS snapshots");
    for (int i = 0; i < 3; i++)
      check_restart_timing(i, i == 1);

    // STATUS.IDLE around a lone ray
    note("registers: STATUS.IDLE and FLUSH | SNAPSHOT raced by a lone ray");
    for (int offset = -6; offset < 4; offset++) begin
      longint handshake_edge;
      longint response_edge;
      race_read(offset, REG_STATUS, random_ray(), data, response, completed);
      handshake_edge = read_handshake_edge;
      response_edge = read_response_edge;
      if (!completed || response != OKAY)
        fail("registers: STATUS read raced by a ray failed");
      wait_idle("registers status race");
      check_race_status("registers", data, handshake_edge, response_edge);
    end

    // FLUSH with SNAPSHOT raced by one ray
    for (int offset = -6; offset < 9; offset++) begin
      snapshot();
      read_okay(REG_CYCLES, earlier, "snapshot before the race");
      race_write(offset, REG_CONTROL, FLUSH | SNAPSHOT, random_ray(), response, completed);
      read_okay(REG_CYCLES, later, "snapshot after the race");
      if (!completed || (response != OKAY && response != SLVERR))
        fail("registers: FLUSH | SNAPSHOT raced by a ray got no valid response");
      else if (response == OKAY && later == earlier)
        fail($sformatf("registers: FLUSH | SNAPSHOT at offset %0d returned OKAY but took no snapshot", offset));
      else if (response == SLVERR && later != earlier)
        fail($sformatf("registers: FLUSH | SNAPSHOT at offset %0d returned SLVERR but took a snapshot", offset));
      wait_idle("registers race");
      check_race_write("registers", response);
    end

    // the cycle counter between two identical snapshots
    snapshot();
    accept_first = write_accept_cycle;
    read_counter(REG_CYCLES, cycles_first);
    wait_cycles(pick(20, 200));
    snapshot();
    accept_second = write_accept_cycle;
    read_counter(REG_CYCLES, cycles_second);
    if (cycles_second - cycles_first != 48'(accept_second - accept_first))
      fail($sformatf("CYCLES advanced %0d between snapshots taken %0d cycles apart", cycles_second - cycles_first,
                     accept_second - accept_first));
    if (cycles_first > 48'(cycle) || cycles_first + 48'd64 < 48'(accept_first) - 48'd64)
      fail($sformatf("CYCLES snapshot %0d does not fit %0d cycles since the run began", cycles_first, accept_first));

    // a read and a write of one register at once see each other in either order
    for (int i = 0; i < 8; i++) begin
      logic [31:0] old_value;
      logic [31:0] pattern;
      logic [1:0] concurrent_response;
      bit read_completed;
      old_value = root_registers[13][ROOT_LOW];
      pattern = next_random(stimulus_state);
      fork
        axi_write(root_address(13, ROOT_LOW), pattern, 4'hF, response, completed);
        begin
          wait_cycles(pick(0, 3));
          axi_read(root_address(13, ROOT_LOW), data, concurrent_response, read_completed);
        end
      join
      if (!completed || response != OKAY || !read_completed || concurrent_response != OKAY || (data != old_value && data != pattern))
        fail($sformatf("concurrent read gave %08h, old %08h, new %08h", data, old_value, pattern));
      apply_root_write(13, ROOT_LOW, pattern);
    end

    // register behaviour in a core reset
    fork
      core_reset(60);
      begin
        wait (!rst_n);
        wait (core_reset_edges >= 10);
        read_expect(REG_STATUS, 32'h2, 32'h2, OKAY, "STATUS.CORE_RESET");
        read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID in the core reset");
        read_expect(REG_CONFIG, {8'd0, 8'd16, 8'd64, 4'd4, 4'(engines)}, '1, OKAY, "CONFIG in the core reset");
        read_expect(REG_CYCLES, 32'd0, '1, SLVERR, "CYCLES in the core reset");
        read_expect(REG_RECORDS + 12'd4, 32'd0, '1, SLVERR, "RECORDS_HI in the core reset");
        read_expect(root_address(4, ROOT_HIGH), 32'd0, '1, SLVERR, "root entry in the core reset");
        write_expect(root_address(4, ROOT_KEY), 32'h8000_0001, SLVERR, "root entry in the core reset");
        write_expect(REG_CONTROL, SNAPSHOT, SLVERR, "CONTROL in the core reset");
        write_expect(REG_CONTROL, FLUSH, SLVERR, "CONTROL in the core reset");
      end
    join
    wait_cycles(8);
    read_expect(REG_STATUS, 32'h1, 32'h3, OKAY, "STATUS after the core reset");
    post_reset_checks("registers");
    read_expect(REG_CYCLES, 32'd0, '1, OKAY, "CYCLES snapshot after the core reset");
    read_expect(REG_STEPS + 12'd4, 32'd0, '1, OKAY, "STEPS_HI snapshot after the core reset");
    program_traversal_table();
    queue_random_rays(40);
    wait_idle("registers after the core reset");
    check_counters("registers after the core reset");
  endtask

  // Heavy steps run in one process, so that the compiled bench holds one copy of each
  typedef enum int {STEP_DRAIN, STEP_WAIT_IDLE, STEP_CHECK_COUNTERS, STEP_PROGRAM_TABLE, STEP_CHECK_ROOT_TABLE,
                    STEP_AFTER_CORE_RESET} step_t;
  step_t step_kind = STEP_DRAIN;
  string step_what = "";
  bit step_busy = 1'b0;

  task automatic run_step(input step_t kind, input string what);
    wait (!step_busy);
    step_kind = kind;
    step_what = what;
    step_busy = 1'b1;
    wait (!step_busy);
  endtask

  initial begin
    forever begin
      wait (step_busy);
      case (step_kind)
        STEP_DRAIN: do_drain(step_what);
        STEP_WAIT_IDLE: do_wait_idle(step_what);
        STEP_CHECK_COUNTERS: do_check_counters(step_what);
        STEP_PROGRAM_TABLE: do_program_traversal_table();
        STEP_CHECK_ROOT_TABLE: do_check_root_table(step_what);
        default: do_post_reset_checks(step_what);
      endcase
      step_busy = 1'b0;
    end
  end

  task automatic drain(input string what);
    run_step(STEP_DRAIN, what);
  endtask

  task automatic wait_idle(input string what);
    run_step(STEP_WAIT_IDLE, what);
  endtask

  task automatic check_counters(input string what);
    run_step(STEP_CHECK_COUNTERS, what);
  endtask

  task automatic program_traversal_table();
    run_step(STEP_PROGRAM_TABLE, "");
  endtask

  task automatic check_root_table(input string what);
    run_step(STEP_CHECK_ROOT_TABLE, what);
  endtask

  task automatic post_reset_checks(input string what);
    run_step(STEP_AFTER_CORE_RESET, what);
  endtask

  // Scene for the run, built once
  function automatic void build_scene();
    logic [4095:0] cells;
    if (test_name == "workload") begin
      build_block_scene(12'h111, {12'd64, 12'd64, 12'd64}, 6);
    end else if (test_name == "workload_block" || test_name == "workload_diagonal") begin
      build_block_scene(BLOCK_CELL, {3{12'(BLOCK_LOW)}}, 0);
      thin_leaves((test_name == "workload_block") ? BLOCK_DENSITY : DIAGONAL_DENSITY);
    end else if (test_name == "latency") begin
      build_latency_scene();
    end else begin
      build_traversal_scene(test_name != "root_table", (test_name == "traversal") ? 10 : ((test_name == "phase" || test_name == "registers") ? 6 : 8));

      // a second tree for region 0, its first leaves straddling the end of the address space
      if (test_name == "root_table") begin
        upper_new = allocate(64);
        cells = random_cells(8);
        cells[0] = 1'b1;
        build_upper(upper_new, 6'd0, cells, 10, 36'hF_FFFF_FFFB);
      end
    end
    note($sformatf("scene: %0d leaves, %0d memory words", leaf_corners.size(), memory.size()));
  endfunction

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_state = stimulus_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    cycle_state = cycle_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    clear_root_view();
    $display("vtu_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // the reference model's hand-worked cases alone
    if (test_name == "model") begin
      check_reference_model();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end else begin
      case (test_name)
        "workload": cycle_limit = 80000;
        "workload_block": cycle_limit = 100000;
        "workload_diagonal": cycle_limit = 150000;
        "traversal": cycle_limit = 150000;
        default: cycle_limit = 60000;
      endcase
      if (test_name == "traversal")
        check_reference_model();
      build_scene();
      if (test_name == "reset_both")
        start_run(CORE_RESET_MIN, AXI_RESET_MIN);
      else
        start_run(16, 6);

      case (test_name)
        "workload": run_workload();
        "workload_block": run_block_workload(1'b0);
        "workload_diagonal": run_block_workload(1'b1);
        "traversal": run_traversal();
        "backpressure": run_backpressure();
        "reset_core": run_reset_core();
        "reset_axi": run_reset_axi();
        "reset_both": run_reset_both();
        "root_table": run_root_table();
        "phase": run_phase();
        "registers": run_registers();
        "latency": run_latency();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    end
  end

endmodule
