-- Fill and replay protocol

const
  -- sizes
  SLICES: 4;
  RAYS: 1;
  SLOTS: 1;
  NODES: 2;
  WORDS: 1;
  UPPER_WORDS: 2;
  TRACKER: 3;
  BUFFER: 2;
  MISS_CREDITS: 1;
  FILL_CREDITS: 1;
  DESC_CREDITS: 1;
  L1_DEPTH: 6;

  -- design rules, each cleared by one counterexample run
  L1_DROPS_CREDITS: true;
  L1_DROPS_REQUESTS: true;
  L1_LEAVES_RESET_FIRST: true;
  PIN_WOKEN: true;
  PIN_READ: true;
  MERGE_AT_ALLOCATE: true;
  CREDIT_ON_DRAIN: true;

type
  slice_t: scalarset(SLICES);
  ray_t: scalarset(RAYS);
  slot_t: scalarset(SLOTS);

  -- node 0 is the upper node, 1 to NODES are lower nodes or leaves under it
  node_t: 0..NODES;
  word_t: 0..UPPER_WORDS-1;
  lower_word_t: 0..WORDS-1;
  word_count_t: 0..UPPER_WORDS;

  -- L1 returns the address of a word as its data
  addr_t: record
    node: node_t;
    word: word_t;
  end;

  ray_state_t: enum { IDLE, DESC_WAIT, LOOKUP, MISS, PARKED, WOKEN, READ, WALK };
  ray_rec_t: record
    state: ray_state_t;
    node: node_t;
    slot: slot_t;
  end;

  slot_state_t: enum { INVALID, FILLING, VALID };
  slot_rec_t: record
    state: slot_state_t;
    node: node_t;
    next: word_count_t;
    data: array [lower_word_t] of addr_t;
  end;

  upper_rec_t: record
    state: slot_state_t;
    requested: word_count_t;
    received: word_count_t;
    data: array [word_t] of addr_t;
  end;

  desc_msg_t: record
    ray: ray_t;
    node: node_t;
  end;

  miss_msg_t: record
    slot: slot_t;
    node: node_t;
    next: word_count_t;
  end;

  fill_msg_t: record
    slot: slot_t;
    data: addr_t;
  end;

  track_t: record
    upper: boolean;
    slice: slice_t;
    slot: slot_t;
    addr: addr_t;
    has_data: boolean;
  end;

  -- RUN, then rst_n low with the tile still running on its synchronizer
  -- delay, both in reset, and one of the two still in reset after rst_n rises
  phase_t: enum { RUN, PORT_LOW, BOTH_LOW, TILE_LOW, L1_LOW };

  desc_count_t: 0..DESC_CREDITS;
  desc_index_t: 0..DESC_CREDITS-1;
  miss_count_t: 0..MISS_CREDITS;
  miss_index_t: 0..MISS_CREDITS-1;
  fill_count_t: 0..FILL_CREDITS;
  fill_index_t: 0..FILL_CREDITS-1;
  track_count_t: 0..TRACKER;
  track_index_t: 0..TRACKER-1;
  l1_count_t: 0..L1_DEPTH;
  l1_index_t: 0..L1_DEPTH-1;
  credit_count_t: 0..2*BUFFER;

  slice_rec_t: record
    rays: array [ray_t] of ray_rec_t;
    slots: array [slot_t] of slot_rec_t;
    desc_credits: desc_count_t;
    miss_credits: miss_count_t;

    -- queues at the top for this slice
    desc_req: array [desc_index_t] of desc_msg_t;
    desc_req_count: desc_count_t;
    miss_req: array [miss_index_t] of miss_msg_t;
    miss_req_count: miss_count_t;
    fill_credits: fill_count_t;

    -- fill words on their way and in the slice's fill buffer
    fill: array [fill_index_t] of fill_msg_t;
    fill_count: fill_count_t;
  end;

var
  phase: phase_t;
  resets_left: 0..1;
  slices: array [slice_t] of slice_rec_t;
  upper: upper_rec_t;

  -- node fetch
  tracker: array [track_index_t] of track_t;
  tracker_count: track_count_t;
  credits_to_grant: credit_count_t;
  credit_wire: credit_count_t;

  -- L1
  l1_queue: array [l1_index_t] of addr_t;
  l1_count: l1_count_t;
  l1_credits: credit_count_t;

-- Queries

function tile_running(): boolean;
begin
  return phase = RUN | phase = PORT_LOW | phase = L1_LOW;
end;

function l1_running(): boolean;
begin
  return phase = RUN | phase = TILE_LOW;
end;

-- A slot is pinned while a ray is parked on it, woken for it, or between its
-- tag match and its SRAM read.
function pinned(s: slice_t; k: slot_t): boolean;
begin
  return exists r: ray_t do
    (slices[s].rays[r].state = PARKED
     | (PIN_WOKEN & slices[s].rays[r].state = WOKEN)
     | (PIN_READ & slices[s].rays[r].state = READ))
    & slices[s].rays[r].slot = k
  end;
end;

function holds(s: slice_t; k: slot_t; n: node_t): boolean;
begin
  return slices[s].slots[k].state != INVALID & slices[s].slots[k].node = n;
end;

function victim(s: slice_t; k: slot_t): boolean;
begin
  if slices[s].slots[k].state = INVALID then
    return true;
  end;
  if slices[s].slots[k].state = FILLING then
    return false;
  end;
  return !pinned(s, k);
end;

function buffered(): track_count_t;
var
  count: track_count_t;
begin
  count := 0;
  for i: track_index_t do
    if i < tracker_count then
      if tracker[i].has_data then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return forall s: slice_t do forall r: ray_t do
    slices[s].rays[r].state = IDLE | slices[s].rays[r].state = WALK
  end end;
end;

function upper_word(n: node_t): word_t;
begin
  return n % UPPER_WORDS;
end;

-- Queue helpers

procedure pop_tracker();
begin
  for i: track_index_t do
    if i + 1 < tracker_count then
      tracker[i] := tracker[i + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

procedure pop_l1();
begin
  for i: l1_index_t do
    if i + 1 < l1_count then
      l1_queue[i] := l1_queue[i + 1];
    end;
  end;
  l1_count := l1_count - 1;
  undefine l1_queue[l1_count];
end;

procedure pop_desc_req(s: slice_t);
begin
  alias slice: slices[s] do
    for i: desc_index_t do
      if i + 1 < slice.desc_req_count then
        slice.desc_req[i] := slice.desc_req[i + 1];
      end;
    end;
    slice.desc_req_count := slice.desc_req_count - 1;
    undefine slice.desc_req[slice.desc_req_count];
  end;
end;

procedure remove_miss(s: slice_t; j: miss_index_t);
begin
  alias slice: slices[s] do
    for i: miss_index_t do
      if i >= j & i + 1 < slice.miss_req_count then
        slice.miss_req[i] := slice.miss_req[i + 1];
      end;
    end;
    slice.miss_req_count := slice.miss_req_count - 1;
    undefine slice.miss_req[slice.miss_req_count];
  end;
end;

procedure pop_fill(s: slice_t);
begin
  alias slice: slices[s] do
    for i: fill_index_t do
      if i + 1 < slice.fill_count then
        slice.fill[i] := slice.fill[i + 1];
      end;
    end;
    slice.fill_count := slice.fill_count - 1;
    undefine slice.fill[slice.fill_count];
  end;
end;

procedure send_request(request: addr_t);
begin
  assert l1_count < L1_DEPTH "L1 request queue overflow";
  l1_queue[l1_count] := request;
  l1_count := l1_count + 1;
end;

procedure track(upper_word: boolean; s: slice_t; k: slot_t; request: addr_t);
begin
  tracker[tracker_count].upper := upper_word;
  if upper_word then
    undefine tracker[tracker_count].slice;
    undefine tracker[tracker_count].slot;
  else
    tracker[tracker_count].slice := s;
    tracker[tracker_count].slot := k;
  end;
  tracker[tracker_count].addr := request;
  tracker[tracker_count].has_data := false;
  tracker_count := tracker_count + 1;
end;

procedure return_response_credit();
begin
  credits_to_grant := credits_to_grant + 1;
end;

procedure idle_ray(s: slice_t; r: ray_t);
begin
  slices[s].rays[r].state := IDLE;
  undefine slices[s].rays[r].node;
  undefine slices[s].rays[r].slot;
end;

procedure clear_slot(s: slice_t; k: slot_t);
begin
  slices[s].slots[k].state := INVALID;
  undefine slices[s].slots[k].node;
  undefine slices[s].slots[k].next;
  undefine slices[s].slots[k].data;
end;

procedure clear_upper();
begin
  upper.state := INVALID;
  undefine upper.requested;
  undefine upper.received;
  undefine upper.data;
end;

-- Core reset of the tile: every ray, tag, queue and credit, and the credit
-- register at the L1 pins
procedure reset_tile();
begin
  for s: slice_t do
    for r: ray_t do
      idle_ray(s, r);
    end;
    for k: slot_t do
      clear_slot(s, k);
    end;
    slices[s].desc_credits := DESC_CREDITS;
    slices[s].miss_credits := MISS_CREDITS;
    undefine slices[s].desc_req;
    slices[s].desc_req_count := 0;
    undefine slices[s].miss_req;
    slices[s].miss_req_count := 0;
    undefine slices[s].fill;
    slices[s].fill_count := 0;
    slices[s].fill_credits := FILL_CREDITS;
  end;
  clear_upper();
  undefine tracker;
  tracker_count := 0;
  credits_to_grant := 0;
  credit_wire := 0;
end;

ruleset first_resets: 0..1 do
  startstate "out of reset"
  begin
    reset_tile();
    undefine l1_queue;
    l1_count := 0;
    l1_credits := 0;
    credits_to_grant := BUFFER;
    phase := RUN;
    resets_left := first_resets;
  end;
end;

-- Descents

ruleset s: slice_t; r: ray_t; n: node_t do

  rule "ray asks for a descent"
    tile_running() & n != 0
    & (slices[s].rays[r].state = IDLE | slices[s].rays[r].state = WALK)
    & slices[s].desc_credits > 0
  ==>
  begin
    alias slice: slices[s] do
      slice.desc_credits := slice.desc_credits - 1;
      slice.desc_req[slice.desc_req_count].ray := r;
      slice.desc_req[slice.desc_req_count].node := n;
      slice.desc_req_count := slice.desc_req_count + 1;
      slice.rays[r].state := DESC_WAIT;
      slice.rays[r].node := n;
      undefine slice.rays[r].slot;
    end;
  end;

end;

ruleset s: slice_t do

  rule "upper level starts a fill for a descent"
    tile_running()
    & slices[s].desc_req_count > 0
    & upper.state = INVALID
  ==>
  begin
    upper.state := FILLING;
    upper.requested := 0;
    upper.received := 0;
  end;

  -- The answer returns the descent credit with it
  rule "upper level answers a descent"
    tile_running()
    & slices[s].desc_req_count > 0
    & upper.state = VALID
  ==>
  var
    message: desc_msg_t;
  begin
    message := slices[s].desc_req[0];
    alias word: upper.data[upper_word(message.node)] do
      assert word.node = 0 & word.word = upper_word(message.node)
        "descent read a word of another node";
    end;
    pop_desc_req(s);
    alias ray: slices[s].rays[message.ray] do
      assert ray.state = DESC_WAIT & ray.node = message.node
        "descent answer that no ray waits for";
      ray.state := LOOKUP;
    end;
    slices[s].desc_credits := slices[s].desc_credits + 1;
  end;

end;

-- Tag lookup, merge and allocation in the slice

ruleset s: slice_t; r: ray_t do

  rule "tag lookup"
    tile_running()
    & slices[s].rays[r].state = LOOKUP
  ==>
  var
    found: boolean;
  begin
    found := false;
    for k: slot_t do
      if !found & holds(s, k, slices[s].rays[r].node) then
        found := true;
        slices[s].rays[r].slot := k;
        if slices[s].slots[k].state = VALID then
          slices[s].rays[r].state := READ;
        else
          slices[s].rays[r].state := PARKED;
        end;
      end;
    end;
    if !found then
      slices[s].rays[r].state := MISS;
    end;
  end;

  -- Another miss may have taken a slot for the node since this ray's lookup
  rule "miss merges with a slot that holds its node"
    tile_running()
    & MERGE_AT_ALLOCATE
    & slices[s].rays[r].state = MISS
    & exists k: slot_t do holds(s, k, slices[s].rays[r].node) end
  ==>
  begin
    slices[s].rays[r].state := LOOKUP;
  end;

  ruleset k: slot_t do
    rule "miss allocates a slot"
      tile_running()
      & slices[s].rays[r].state = MISS
      & slices[s].miss_credits > 0
      & victim(s, k)
      & !(MERGE_AT_ALLOCATE
          & exists j: slot_t do holds(s, j, slices[s].rays[r].node) end)
    ==>
    begin
      alias slice: slices[s] do
        clear_slot(s, k);
        slice.slots[k].state := FILLING;
        slice.slots[k].node := slice.rays[r].node;
        slice.slots[k].next := 0;
        slice.miss_credits := slice.miss_credits - 1;
        slice.miss_req[slice.miss_req_count].slot := k;
        slice.miss_req[slice.miss_req_count].node := slice.rays[r].node;
        slice.miss_req[slice.miss_req_count].next := 0;
        slice.miss_req_count := slice.miss_req_count + 1;
        slice.rays[r].state := PARKED;
        slice.rays[r].slot := k;
      end;
    end;
  end;

  rule "woken ray matches its tag"
    tile_running()
    & slices[s].rays[r].state = WOKEN
  ==>
  begin
    alias ray: slices[s].rays[r] do
      assert holds(s, ray.slot, ray.node) & slices[s].slots[ray.slot].state = VALID
        "woken ray lost its slot before reading it";
      ray.state := READ;
    end;
  end;

  rule "ray reads its slot"
    tile_running()
    & slices[s].rays[r].state = READ
  ==>
  begin
    alias ray: slices[s].rays[r] do
      for w: lower_word_t do
        alias word: slices[s].slots[ray.slot].data[w] do
          assert !isundefined(word.node) & word.node = ray.node & word.word = w
            "ray read a slot that does not hold its node";
        end;
      end;
      ray.state := WALK;
    end;
  end;

  -- A ray that leaves a leaf under the same node checks the slot it remembers
  rule "ray restarts under its node"
    tile_running()
    & slices[s].rays[r].state = WALK
  ==>
  begin
    alias ray: slices[s].rays[r] do
      if holds(s, ray.slot, ray.node) & slices[s].slots[ray.slot].state = VALID then
        ray.state := READ;
      else
        idle_ray(s, r);
      end;
    end;
  end;

end;

-- Fill words in the slice

ruleset s: slice_t do

  rule "slice writes a fill word"
    tile_running()
    & slices[s].fill_count > 0
  ==>
  var
    message: fill_msg_t;
  begin
    message := slices[s].fill[0];
    pop_fill(s);
    alias slot: slices[s].slots[message.slot] do
      assert slot.state = FILLING & slot.node = message.data.node
        "fill word for a slot that is not filling its node";
      assert slot.next = message.data.word
        "fill word out of order";
      slot.data[message.data.word] := message.data;
      slot.next := slot.next + 1;

      -- wake every ray parked on the slot
      if slot.next = WORDS then
        slot.state := VALID;
        undefine slot.next;
        for r: ray_t do
          if slices[s].rays[r].state = PARKED & slices[s].rays[r].slot = message.slot then
            slices[s].rays[r].state := WOKEN;
          end;
        end;
      end;
    end;
    assert slices[s].fill_credits < FILL_CREDITS "fill credit duplicated";
    slices[s].fill_credits := slices[s].fill_credits + 1;
  end;

end;

-- Node fetch: arbiter, tracker and response buffer

-- The arbiter may take the next word of any queued miss, so words of
-- different fills of one slice can interleave.
ruleset s: slice_t; j: miss_index_t do

  rule "arbiter sends a miss word"
    tile_running()
    & l1_running()
    & tracker_count < TRACKER
    & j < slices[s].miss_req_count
  ==>
  var
    request: addr_t;
  begin
    alias miss: slices[s].miss_req[j] do
      request.node := miss.node;
      request.word := miss.next;
      send_request(request);
      track(false, s, miss.slot, request);
      miss.next := miss.next + 1;

      -- return the miss credit with the last word
      if miss.next = WORDS then
        remove_miss(s, j);
        assert slices[s].miss_credits < MISS_CREDITS "miss credit duplicated";
        slices[s].miss_credits := slices[s].miss_credits + 1;
      end;
    end;
  end;

end;

rule "arbiter sends an upper word"
  tile_running()
  & l1_running()
  & tracker_count < TRACKER
  & upper.state = FILLING
  & upper.requested < UPPER_WORDS
==>
var
  request: addr_t;
  nothing: slice_t;
  none: slot_t;
begin
  request.node := 0;
  request.word := upper.requested;
  send_request(request);
  undefine nothing;
  undefine none;
  track(true, nothing, none, request);
  upper.requested := upper.requested + 1;
end;

rule "L1 sends a response"
  l1_running()
  & l1_count > 0
  & l1_credits > 0
==>
var
  index: track_index_t;
  found: boolean;
begin
  l1_credits := l1_credits - 1;

  -- match the response to the oldest request without data
  if tile_running() then
    found := false;
    for i: track_index_t do
      if !found & i < tracker_count then
        if !tracker[i].has_data then
          found := true;
          index := i;
        end;
      end;
    end;
    assert found "response with no request outstanding";
    assert tracker[index].addr = l1_queue[0] "response out of request order";
    assert buffered() < BUFFER "response without a free buffer entry";
    tracker[index].has_data := true;
    if !CREDIT_ON_DRAIN then
      return_response_credit();
    end;
  end;
  pop_l1();
end;

rule "node fetch routes a word to the upper level"
  tile_running()
  & tracker_count > 0
  & tracker[0].has_data
  & tracker[0].upper
==>
begin
  assert upper.state = FILLING & upper.received = tracker[0].addr.word
    "upper fill word out of order";
  upper.data[tracker[0].addr.word] := tracker[0].addr;
  upper.received := upper.received + 1;
  if upper.received = UPPER_WORDS then
    upper.state := VALID;
    undefine upper.requested;
    undefine upper.received;
  end;
  pop_tracker();
  if CREDIT_ON_DRAIN then
    return_response_credit();
  end;
end;

ruleset s: slice_t do

  rule "node fetch routes a word to a slice"
    tile_running()
    & tracker_count > 0
    & tracker[0].has_data
    & !tracker[0].upper
    & tracker[0].slice = s
    & slices[s].fill_credits > 0
  ==>
  begin
    alias slice: slices[s] do
      assert slice.fill_count < FILL_CREDITS "fill word without a credit";
      slice.fill[slice.fill_count].slot := tracker[0].slot;
      slice.fill[slice.fill_count].data := tracker[0].addr;
      slice.fill_count := slice.fill_count + 1;
      slice.fill_credits := slice.fill_credits - 1;
    end;
    pop_tracker();
    if CREDIT_ON_DRAIN then
      return_response_credit();
    end;
  end;

end;

-- Response credits, one a cycle

rule "tile returns a response credit"
  tile_running()
  & credits_to_grant > 0
==>
begin
  credits_to_grant := credits_to_grant - 1;
  credit_wire := credit_wire + 1;
end;

rule "L1 takes a response credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if l1_running() | !L1_DROPS_CREDITS then
    assert l1_credits < BUFFER "L1 holds more credits than buffer entries";
    l1_credits := l1_credits + 1;
  end;
end;

-- Flush while idle

rule "flush"
  phase = RUN & quiet()
==>
begin
  for s: slice_t do
    for k: slot_t do
      clear_slot(s, k);
    end;
  end;
  clear_upper();
end;

-- Core reset, shared by the tile and L1

rule "rst_n falls"
  phase = RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := PORT_LOW;
  if L1_DROPS_CREDITS then
    l1_credits := 0;
    credit_wire := 0;
  end;
  if L1_DROPS_REQUESTS then
    undefine l1_queue;
    l1_count := 0;
  end;
end;

rule "tile enters reset"
  phase = PORT_LOW
==>
begin
  reset_tile();
  phase := BOTH_LOW;
end;

rule "rst_n rises"
  phase = BOTH_LOW
==>
begin
  if L1_LEAVES_RESET_FIRST then
    phase := TILE_LOW;
  else
    phase := L1_LOW;
    credits_to_grant := BUFFER;
  end;
end;

rule "tile leaves reset"
  phase = TILE_LOW
==>
begin
  phase := RUN;
  credits_to_grant := BUFFER;
end;

rule "L1 leaves reset"
  phase = L1_LOW
==>
begin
  phase := RUN;
end;

-- Ownership

invariant "no two slots of a slice hold one node"
  forall s: slice_t do forall k: slot_t do forall j: slot_t do
    k = j | slices[s].slots[k].state = INVALID | slices[s].slots[j].state = INVALID
    | slices[s].slots[k].node != slices[s].slots[j].node
  end end end;

invariant "miss in flight for a slot that is not filling its node"
  forall s: slice_t do forall j: miss_index_t do
    j >= slices[s].miss_req_count
    | (slices[s].slots[slices[s].miss_req[j].slot].state = FILLING
       & slices[s].slots[slices[s].miss_req[j].slot].node = slices[s].miss_req[j].node)
  end end;

invariant "two fills in flight for one slot"
  forall s: slice_t do forall j: miss_index_t do forall i: miss_index_t do
    i = j | i >= slices[s].miss_req_count | j >= slices[s].miss_req_count
    | slices[s].miss_req[i].slot != slices[s].miss_req[j].slot
  end end end;

invariant "fetch in flight for a slot that is not filling its node"
  forall i: track_index_t do
    i >= tracker_count | tracker[i].upper
    | (slices[tracker[i].slice].slots[tracker[i].slot].state = FILLING
       & slices[tracker[i].slice].slots[tracker[i].slot].node = tracker[i].addr.node)
  end;

invariant "parked ray on a slot that is not filling its node"
  forall s: slice_t do forall r: ray_t do
    slices[s].rays[r].state != PARKED
    | (slices[s].slots[slices[s].rays[r].slot].state = FILLING
       & slices[s].slots[slices[s].rays[r].slot].node = slices[s].rays[r].node)
  end end;

-- Credits, counted outside reset

invariant "response credits lost or duplicated"
  phase != RUN | !CREDIT_ON_DRAIN
  | l1_credits + buffered() + credits_to_grant + credit_wire = BUFFER;

invariant "miss credits lost or duplicated"
  phase != RUN
  | forall s: slice_t do
      slices[s].miss_credits + slices[s].miss_req_count = MISS_CREDITS
    end;

invariant "fill credits lost or duplicated"
  phase != RUN
  | forall s: slice_t do
      slices[s].fill_credits + slices[s].fill_count = FILL_CREDITS
    end;

invariant "descent credits lost or duplicated"
  phase != RUN
  | forall s: slice_t do
      slices[s].desc_credits + slices[s].desc_req_count = DESC_CREDITS
    end;

-- Idle, as the flush and the root-table writes see it

invariant "idle tile with a fetch in flight"
  phase != RUN | !quiet()
  | (tracker_count = 0 & l1_count = 0 & upper.state != FILLING
     & forall s: slice_t do
         slices[s].miss_req_count = 0 & slices[s].fill_count = 0
       end);

-- Progress: from every state reached without a pending reset, every ray that
-- waits can still finish.
liveness "every waiting ray finishes"
  resets_left > 0 | quiet();
