-- Restart pipeline of one slice

const
  -- sizes
  ENGINES: 2;
  RAYS: 4;
  LOWER_SLOTS: 1;
  LOWER_NODES: 2;
  LEAF_SLOTS: 1;
  LEAVES: 2;
  WORDS: 2;
  FILL_BUFFER: 2;
  FILL_WAIT: 2;
  STAGES: 6;
  DRAIN_LIMIT: 50;

  -- FULL_START begins in every state in which both tag tables are held, the
  -- pipeline, the standby registers and the engines are full, and no new
  -- ray can arrive.
  FULL_START: false;
  FREE_CYCLES: 1;

  -- design rules, each cleared by one counterexample run
  PIN_IN_MATCH_CYCLE: true;
  WOKEN_LEAF_SKIPS_LOWER: true;
  MERGE_AT_ALLOCATE: true;
  MISS_WAITS_OUTSIDE_PIPELINE: true;
  FILL_TAKES_PORT_AFTER_WAIT: true;

type
  engine_t: 0..ENGINES-1;
  count_t: 0..RAYS;
  index_t: 0..RAYS-1;
  stage_t: 1..STAGES;
  slot_index_t: 0..LEAF_SLOTS-1;
  lower_slot_t: 0..LOWER_SLOTS-1;
  leaf_slot_t: 0..LEAF_SLOTS-1;
  lower_node_t: 1..LOWER_NODES;
  leaf_t: 1..LEAVES;
  word_count_t: 0..WORDS;
  wait_t: 0..FILL_WAIT;
  fill_count_t: 0..FILL_BUFFER;
  fill_index_t: 0..FILL_BUFFER-1;
  action_t: 0..2+LEAVES;
  arrival_t: 0..LOWER_SLOTS+LEAF_SLOTS;
  answer_t: 0..LOWER_NODES*LEAVES;

  kind_t: enum { LOWER, LEAF };

  -- A pin keeps a slot from being taken for another node. A ray holds one
  -- from its tag match or wake-up until the SRAM read of that slot.
  ray_t: record
    lower: lower_node_t;
    lower_slot: lower_slot_t;
    lower_pin: boolean;
    leaf: leaf_t;
    leaf_slot: leaf_slot_t;
    leaf_pin: boolean;
  end;

  place_t: record
    valid: boolean;
    ray: ray_t;
  end;

  parked_t: record
    kind: kind_t;
    ray: ray_t;
  end;

  slot_state_t: enum { INVALID, FILLING, VALID };
  slot_t: record
    state: slot_state_t;
    node: 1..LEAVES+LOWER_NODES;
    arrived: word_count_t;
    written: word_count_t;
  end;

  fill_word_t: record
    kind: kind_t;
    slot: slot_index_t;
    word: 0..WORDS-1;
  end;

  queue_t: record
    rays: array [index_t] of ray_t;
    count: count_t;
  end;

  state_t: record
    engine: array [engine_t] of place_t;
    standby: array [engine_t] of place_t;
    stage: array [stage_t] of place_t;
    leaf_miss: place_t;
    restart_queue: queue_t;
    wake_queue: queue_t;
    descent_queue: queue_t;
    parked: array [index_t] of parked_t;
    parked_count: count_t;
    free: count_t;
    lower: array [lower_slot_t] of slot_t;
    leaf: array [leaf_slot_t] of slot_t;
    fill: array [fill_index_t] of fill_word_t;
    fill_count: fill_count_t;
    fill_wait: wait_t;
  end;

var
  st: state_t;
  drain: 0..DRAIN_LIMIT;
  warmup: 0..FREE_CYCLES;

-- Register and queue helpers

procedure push(var q: queue_t; ray: ray_t);
begin
  assert q.count < RAYS "queue overflow";
  q.rays[q.count] := ray;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: index_t do
    if i + 1 < q.count then
      q.rays[i] := q.rays[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.rays[q.count];
end;

procedure occupy(var spot: place_t; ray: ray_t);
begin
  assert !spot.valid "two rays in one register";
  spot.valid := true;
  spot.ray := ray;
end;

procedure empty(var spot: place_t);
begin
  spot.valid := false;
  undefine spot.ray;
end;

procedure park(kind: kind_t; ray: ray_t);
begin
  st.parked[st.parked_count].kind := kind;
  st.parked[st.parked_count].ray := ray;
  st.parked_count := st.parked_count + 1;
end;

-- Forget where a ray stood, so that equal states compare equal
procedure unplace(var ray: ray_t);
begin
  undefine ray.lower;
  undefine ray.lower_slot;
  undefine ray.leaf;
  undefine ray.leaf_slot;
  ray.lower_pin := false;
  ray.leaf_pin := false;
end;

-- Pins

function ray_pins(ray: ray_t; kind: kind_t; k: slot_index_t): boolean;
begin
  if kind = LOWER then
    return ray.lower_pin & ray.lower_slot = k;
  end;
  return ray.leaf_pin & ray.leaf_slot = k;
end;

function queue_pins(var q: queue_t; kind: kind_t; k: slot_index_t): boolean;
begin
  return exists i: index_t do
    i < q.count & ray_pins(q.rays[i], kind, k)
  end;
end;

function place_pins(var p: place_t; kind: kind_t; k: slot_index_t): boolean;
begin
  return p.valid & ray_pins(p.ray, kind, k);
end;

function pinned(var old: state_t; kind: kind_t; k: slot_index_t): boolean;
begin
  for i: index_t do
    if i < old.parked_count then
      if ray_pins(old.parked[i].ray, kind, k) then
        return true;
      end;
    end;
  end;
  if queue_pins(old.wake_queue, kind, k)
     | queue_pins(old.restart_queue, kind, k)
     | queue_pins(old.descent_queue, kind, k)
     | place_pins(old.leaf_miss, kind, k) then
    return true;
  end;
  for e: engine_t do
    if place_pins(old.standby[e], kind, k) | place_pins(old.engine[e], kind, k) then
      return true;
    end;
  end;
  for s: stage_t do
    if place_pins(old.stage[s], kind, k) then
      return true;
    end;
  end;

  -- The tag match of this cycle counts too: S1 for the lower slot, S4 for
  -- the leaf slot.
  if PIN_IN_MATCH_CYCLE then
    if kind = LOWER & old.stage[1].valid then
      if old.stage[1].ray.lower_slot = k then
        return true;
      end;
    end;
    if kind = LEAF & old.stage[4].valid then
      if old.leaf[k].state = VALID & old.leaf[k].node = old.stage[4].ray.leaf then
        return true;
      end;
    end;
  end;
  return false;
end;

function lower_holds(var old: state_t; k: lower_slot_t; n: lower_node_t): boolean;
begin
  return old.lower[k].state != INVALID & old.lower[k].node = LEAVES + n;
end;

function leaf_holds(var old: state_t; k: leaf_slot_t; n: leaf_t): boolean;
begin
  return old.leaf[k].state != INVALID & old.leaf[k].node = n;
end;

-- A ray that holds its leaf slot goes to the leaf read without the lower
-- tag check and lower read, so it never waits for a lower slot.
function direct(ray: ray_t): boolean;
begin
  return WOKEN_LEAF_SKIPS_LOWER & ray.leaf_pin;
end;

function placed(var p: place_t): count_t;
begin
  if p.valid then
    return 1;
  end;
  return 0;
end;

function rays_in_slice(): count_t;
var
  total: 0..4*RAYS;
begin
  total := st.free + st.parked_count + st.restart_queue.count
           + st.wake_queue.count + st.descent_queue.count + placed(st.leaf_miss);
  for e: engine_t do
    total := total + placed(st.engine[e]) + placed(st.standby[e]);
  end;
  for s: stage_t do
    total := total + placed(st.stage[s]);
  end;
  assert total <= RAYS "ray duplicated";
  return total;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.state := INVALID;
  undefine slot.node;
  undefine slot.arrived;
  undefine slot.written;
end;

-- Inputs of a cycle

function can_arrive(arrival: arrival_t): boolean;
begin
  if arrival = 0 then
    return true;
  end;
  if st.fill_count = FILL_BUFFER then
    return false;
  end;
  if arrival <= LOWER_SLOTS then
    return st.lower[arrival-1].state = FILLING & st.lower[arrival-1].arrived < WORDS;
  end;
  return st.leaf[arrival-LOWER_SLOTS-1].state = FILLING
         & st.leaf[arrival-LOWER_SLOTS-1].arrived < WORDS;
end;

-- A ray that descends again from where it stood gets the same lower node and
-- leaf; a ray that has moved on gets any.
function can_answer(answer: answer_t): boolean;
begin
  if answer = 0 then
    return true;
  end;
  if st.descent_queue.count = 0 then
    return false;
  end;
  alias ray: st.descent_queue.rays[0] do
    if isundefined(ray.lower) then
      return true;
    end;
    return ray.lower = (answer - 1) / LEAVES + 1 & ray.leaf = (answer - 1) % LEAVES + 1;
  end;
end;

-- While the slice drains, the inputs cooperate: no new rays, every engine
-- ends its ray, fill words and descent answers come as early as they can.
function drain_inputs(action0: action_t; action1: action_t; arrival: arrival_t;
                      answer: answer_t; arrives: boolean): boolean;
var
  first: arrival_t;
begin
  if arrives then
    return false;
  end;
  if st.engine[0].valid & action0 != 2 then
    return false;
  end;
  if ENGINES > 1 & st.engine[ENGINES-1].valid & action1 != 2 then
    return false;
  end;
  first := 0;
  for a: arrival_t do
    if first = 0 & a > 0 & can_arrive(a) then
      first := a;
    end;
  end;
  if arrival != first then
    return false;
  end;
  if st.descent_queue.count > 0 then
    if isundefined(st.descent_queue.rays[0].lower) then
      return answer = 1;
    end;
    return can_answer(answer) & answer != 0;
  end;
  return true;
end;

rule "slice starts to drain"
  drain = 0 & st.free < RAYS & !FULL_START
==>
begin
  drain := 1;
end;

procedure start_empty();
begin
  drain := 0;
  warmup := 0;
  undefine st;
  for e: engine_t do
    empty(st.engine[e]);
    empty(st.standby[e]);
  end;
  for s: stage_t do
    empty(st.stage[s]);
  end;
  empty(st.leaf_miss);
  st.restart_queue.count := 0;
  st.wake_queue.count := 0;
  st.descent_queue.count := 0;
  st.parked_count := 0;
  st.free := RAYS;
  for k: lower_slot_t do
    clear_slot(st.lower[k]);
  end;
  for k: leaf_slot_t do
    clear_slot(st.leaf[k]);
  end;
  st.fill_count := 0;
  st.fill_wait := 0;
end;

function walker(lower: lower_node_t; leaf: leaf_t): ray_t;
var
  ray: ray_t;
begin
  undefine ray;
  ray.lower := lower;
  ray.lower_slot := 0;
  ray.lower_pin := false;
  ray.leaf := leaf;
  ray.leaf_pin := false;
  return ray;
end;

ruleset
  s1_lower: lower_node_t; s1_leaf: leaf_t; s2_leaf: leaf_t; s3_leaf: leaf_t;
  s4_leaf: leaf_t; parked_lower: lower_node_t; arrived: word_count_t
do
startstate
var
  ray: ray_t;
begin
  start_empty();
  assert ENGINES <= 2 & LOWER_SLOTS <= LEAF_SLOTS "size out of the model's range";
  if FULL_START then
    assert LEAF_SLOTS = 2 & LEAVES = 3 & FILL_BUFFER >= WORDS "full start needs this size";

    -- engines and standby registers walk leaf 1 under lower node 1
    for e: engine_t do
      occupy(st.engine[e], walker(1, 1));
      occupy(st.standby[e], walker(1, 1));
    end;
    occupy(st.stage[6], walker(1, 1));

    -- S5 reads leaf slot 1, S2 reads lower slot 0
    ray := walker(1, 2);
    ray.leaf_slot := 1;
    ray.leaf_pin := true;
    occupy(st.stage[5], ray);
    ray := walker(1, s4_leaf);
    occupy(st.stage[4], ray);
    ray := walker(1, s3_leaf);
    occupy(st.stage[3], ray);
    ray := walker(1, s2_leaf);
    ray.lower_pin := true;
    occupy(st.stage[2], ray);
    occupy(st.stage[1], walker(s1_lower, s1_leaf));

    -- leaf slot 0 fills for a parked ray, slot 1 holds leaf 2
    st.lower[0].state := VALID;
    st.lower[0].node := LEAVES + 1;
    st.leaf[0].state := FILLING;
    st.leaf[0].node := 1;
    st.leaf[0].arrived := arrived;
    st.leaf[0].written := 0;
    for w: 0..WORDS-1 do
      if w < arrived then
        st.fill[w].kind := LEAF;
        st.fill[w].slot := 0;
        st.fill[w].word := w;
      end;
    end;
    st.fill_count := arrived;
    st.leaf[1].state := VALID;
    st.leaf[1].node := 2;
    ray := walker(parked_lower, 1);
    ray.leaf_slot := 0;
    ray.leaf_pin := true;
    park(LEAF, ray);

    st.free := RAYS - (2 * ENGINES + STAGES + 1);
    assert st.free = 0 "full start needs RAYS = 2 * ENGINES + STAGES + 1";
    warmup := FREE_CYCLES;
  end;
end;
end;

-- One core cycle. The parameters are the inputs of the cycle: what each
-- engine's ray does (0 steps on, 1 leaves its lower node, 2 ends, 3 and up
-- leaves the leaf for leaf action - 2), which slot's next fill word arrives,
-- which lower node and leaf a descent answer names, and whether a new ray
-- arrives.

ruleset
  action0: action_t;
  action1: action_t;
  arrival: arrival_t;
  answer: answer_t;
  arrives: boolean
do
rule "cycle"
  (st.engine[0].valid | action0 = 0)
  & (ENGINES > 1 | action1 = 0)
  & (ENGINES = 1 | st.engine[ENGINES-1].valid | action1 = 0)
  & can_arrive(arrival)
  & can_answer(answer)
  & (!arrives | (st.free > 0 & !FULL_START))
  & (drain = 0 | drain_inputs(action0, action1, arrival, answer, arrives))
==>
var
  old: state_t;
  action: array [engine_t] of action_t;
  leaving: array [engine_t] of boolean;
  leaving_ray: array [engine_t] of ray_t;
  fill_port: boolean;
  fill_due: boolean;
  fill_kind: kind_t;
  moves: array [stage_t] of boolean;
  standby_free: array [engine_t] of boolean;
  entry_free: boolean;
  ray: ray_t;
  word: fill_word_t;
  found: boolean;
  reads: boolean;
  miss_free: boolean;
  victim: 0..LEAF_SLOTS;
  kept: array [index_t] of parked_t;
  kept_count: count_t;
begin
  old := st;
  action[0] := action0;
  if ENGINES > 1 then
    action[ENGINES-1] := action1;
  end;

  -- The fill word at the head of the buffer gets its SRAM port when no
  -- restart reads that SRAM in this cycle, or when it has waited its bound.
  fill_port := false;
  fill_due := false;
  if old.fill_count > 0 then
    fill_kind := old.fill[0].kind;
    fill_due := FILL_TAKES_PORT_AFTER_WAIT & old.fill_wait = FILL_WAIT;
  end;

  -- Engines: a ray that leaves or ends is replaced by the standby ray
  for e: engine_t do
    leaving[e] := false;
    standby_free[e] := !old.standby[e].valid;
    if old.engine[e].valid & action[e] != 0 then
      ray := old.engine[e].ray;
      empty(st.engine[e]);
      if action[e] = 1 then
        unplace(ray);
        push(st.descent_queue, ray);
      elsif action[e] = 2 then
        st.free := st.free + 1;
      else
        ray.leaf := action[e] - 2;
        undefine ray.leaf_slot;
        leaving[e] := true;
        leaving_ray[e] := ray;
      end;
    end;
    if !st.engine[e].valid & old.standby[e].valid then
      occupy(st.engine[e], old.standby[e].ray);
      empty(st.standby[e]);
      standby_free[e] := true;
    end;
  end;

  -- S6: load the mask and walk state into a free standby register, or hold
  moves[6] := false;
  if old.stage[6].valid then
    for e: engine_t do
      if !moves[6] & standby_free[e] then
        occupy(st.standby[e], old.stage[6].ray);
        empty(st.stage[6]);
        moves[6] := true;
      end;
    end;
  end;

  -- S5: read both leaf-mask SRAMs
  if old.fill_count > 0 & fill_kind = LEAF then
    fill_port := fill_due | !(old.stage[5].valid & (!old.stage[6].valid | moves[6]));
  end;
  moves[5] := false;
  if old.stage[5].valid & (!old.stage[6].valid | moves[6])
     & !(fill_port & fill_kind = LEAF) then
    ray := old.stage[5].ray;
    assert old.leaf[ray.leaf_slot].state = VALID & old.leaf[ray.leaf_slot].node = ray.leaf
      "ray read a leaf slot that was taken for another leaf";
    ray.leaf_pin := false;
    occupy(st.stage[6], ray);
    empty(st.stage[5]);
    moves[5] := true;
  end;

  -- Leaf miss, a cycle after S4: merge with a slot that holds the leaf, else
  -- take a victim, else retry through the restart queue.
  miss_free := true;
  if old.leaf_miss.valid then
    ray := old.leaf_miss.ray;
    empty(st.leaf_miss);
    found := false;
    for k: leaf_slot_t do
      if MERGE_AT_ALLOCATE & !found & leaf_holds(old, k, ray.leaf) then
        found := true;
        ray.leaf_slot := k;
        if old.leaf[k].state = FILLING then
          ray.leaf_pin := true;
          park(LEAF, ray);
        else
          ray.leaf_pin := true;
          push(st.restart_queue, ray);
        end;
      end;
    end;
    if !found then
      victim := LEAF_SLOTS;
      for k: leaf_slot_t do
        if victim = LEAF_SLOTS & old.leaf[k].state = INVALID then
          victim := k;
        end;
      end;
      for k: leaf_slot_t do
        if victim = LEAF_SLOTS & old.leaf[k].state = VALID & !pinned(old, LEAF, k) then
          victim := k;
        end;
      end;
      if victim < LEAF_SLOTS then
        st.leaf[victim].state := FILLING;
        st.leaf[victim].node := ray.leaf;
        st.leaf[victim].arrived := 0;
        st.leaf[victim].written := 0;
        ray.leaf_slot := victim;
        ray.leaf_pin := true;
        park(LEAF, ray);
      elsif MISS_WAITS_OUTSIDE_PIPELINE then
        ray.lower_pin := false;
        push(st.restart_queue, ray);
      else
        occupy(st.leaf_miss, ray);
        miss_free := false;
      end;
    end;
  end;

  -- S4: add the child base and match the leaf tag
  moves[4] := false;
  if old.stage[4].valid then
    ray := old.stage[4].ray;
    found := false;
    for k: leaf_slot_t do
      if !found & leaf_holds(old, k, ray.leaf) then
        found := true;
        if old.leaf[k].state = VALID then
          if !old.stage[5].valid | moves[5] then
            ray.leaf_slot := k;
            ray.leaf_pin := true;
            ray.lower_pin := false;
            occupy(st.stage[5], ray);
            moves[4] := true;
          end;
        else
          ray.leaf_slot := k;
          ray.leaf_pin := true;
          park(LEAF, ray);
          moves[4] := true;
        end;
      end;
    end;
    if !found then
      assert !ray.leaf_pin "pinned ray lost its leaf slot";
      if miss_free then
        occupy(st.leaf_miss, ray);
        moves[4] := true;
      end;
    end;
    if moves[4] then
      empty(st.stage[4]);
    end;
  end;

  -- S3: masked popcount plus the stored count, child bit
  moves[3] := false;
  if old.stage[3].valid & (!old.stage[4].valid | moves[4]) then
    occupy(st.stage[4], old.stage[3].ray);
    empty(st.stage[3]);
    moves[3] := true;
  end;

  -- S2: read the lower-node SRAM
  reads := old.stage[2].valid;
  if reads then
    reads := !direct(old.stage[2].ray);
  end;
  if old.fill_count > 0 & fill_kind = LOWER then
    fill_port := fill_due | !(reads & (!old.stage[3].valid | moves[3]));
  end;
  moves[2] := false;
  if old.stage[2].valid & (!old.stage[3].valid | moves[3])
     & !(reads & fill_port & fill_kind = LOWER) then
    ray := old.stage[2].ray;
    if reads then
      assert old.lower[ray.lower_slot].state = VALID & old.lower[ray.lower_slot].node = LEAVES + ray.lower
        "ray read a lower slot that was taken for another node";
    end;
    ray.lower_pin := false;
    occupy(st.stage[3], ray);
    empty(st.stage[2]);
    moves[2] := true;
  end;

  -- S1: check the lower tag that the ray remembers
  moves[1] := false;
  if old.stage[1].valid then
    ray := old.stage[1].ray;
    if direct(ray) then
      if !old.stage[2].valid | moves[2] then
        occupy(st.stage[2], ray);
        moves[1] := true;
      end;
    elsif lower_holds(old, ray.lower_slot, ray.lower)
       & old.lower[ray.lower_slot].state = VALID then
      if !old.stage[2].valid | moves[2] then
        ray.lower_pin := true;
        occupy(st.stage[2], ray);
        moves[1] := true;
      end;
    else
      assert !ray.lower_pin "pinned ray lost its lower slot";
      undefine ray.lower_slot;
      push(st.descent_queue, ray);
      moves[1] := true;
    end;
    if moves[1] then
      empty(st.stage[1]);
    end;
  end;

  -- Pipeline entry: woken rays first, then queued restarts, then a leaving
  -- ray. A leaving ray that does not get in is written back and queued.
  entry_free := !old.stage[1].valid | moves[1];
  if entry_free & old.wake_queue.count > 0 then
    occupy(st.stage[1], old.wake_queue.rays[0]);
    pop(st.wake_queue);
    entry_free := false;
  end;
  if entry_free & old.restart_queue.count > 0 then
    occupy(st.stage[1], old.restart_queue.rays[0]);
    pop(st.restart_queue);
    entry_free := false;
  end;
  for e: engine_t do
    if leaving[e] then
      if entry_free then
        occupy(st.stage[1], leaving_ray[e]);
        entry_free := false;
      else
        push(st.restart_queue, leaving_ray[e]);
      end;
    end;
  end;

  -- Descent answer: look up the lower tags, and take a victim on a miss
  if answer > 0 then
    ray := old.descent_queue.rays[0];
    pop(st.descent_queue);
    ray.lower := (answer - 1) / LEAVES + 1;
    ray.leaf := (answer - 1) % LEAVES + 1;
    found := false;
    for k: lower_slot_t do
      if !found & lower_holds(old, k, ray.lower) then
        found := true;
        ray.lower_slot := k;
        if old.lower[k].state = FILLING then
          ray.lower_pin := true;
          park(LOWER, ray);
        else
          ray.lower_pin := true;
          push(st.restart_queue, ray);
        end;
      end;
    end;
    if !found then
      victim := LEAF_SLOTS;
      for k: lower_slot_t do
        if victim = LEAF_SLOTS & old.lower[k].state = INVALID then
          victim := k;
        end;
      end;
      for k: lower_slot_t do
        if victim = LEAF_SLOTS & old.lower[k].state = VALID & !pinned(old, LOWER, k) then
          victim := k;
        end;
      end;
      if victim < LEAF_SLOTS then
        st.lower[victim].state := FILLING;
        st.lower[victim].node := LEAVES + ray.lower;
        st.lower[victim].arrived := 0;
        st.lower[victim].written := 0;
        ray.lower_slot := victim;
        ray.lower_pin := true;
        park(LOWER, ray);
      else
        push(st.descent_queue, ray);
      end;
    end;
  end;

  -- Fill buffer: write the head word, or count its wait
  if old.fill_count > 0 then
    word := old.fill[0];
    if !fill_port then
      assert old.fill_wait < FILL_WAIT "fill word waited longer than its bound";
      st.fill_wait := old.fill_wait + 1;
    else
      st.fill_wait := 0;
      for i: fill_index_t do
        if i + 1 < old.fill_count then
          st.fill[i] := old.fill[i + 1];
        end;
      end;
      st.fill_count := st.fill_count - 1;
      undefine st.fill[st.fill_count];
      if word.kind = LOWER then
        alias slot: st.lower[word.slot] do
          assert slot.state = FILLING & slot.written = word.word "lower fill word out of order";
          slot.written := slot.written + 1;
          if slot.written = WORDS then
            slot.state := VALID;
            undefine slot.arrived;
            undefine slot.written;
          end;
        end;
      else
        alias slot: st.leaf[word.slot] do
          assert slot.state = FILLING & slot.written = word.word "leaf fill word out of order";
          slot.written := slot.written + 1;
          if slot.written = WORDS then
            slot.state := VALID;
            undefine slot.arrived;
            undefine slot.written;
          end;
        end;
      end;
    end;
  end;

  -- Wake the rays parked on a slot whose fill just completed
  undefine kept;
  kept_count := 0;
  for i: index_t do
    if i < st.parked_count then
      ray := st.parked[i].ray;
      if (st.parked[i].kind = LOWER & st.lower[ray.lower_slot].state = VALID)
         | (st.parked[i].kind = LEAF & st.leaf[ray.leaf_slot].state = VALID) then
        push(st.wake_queue, ray);
      else
        kept[kept_count] := st.parked[i];
        kept_count := kept_count + 1;
      end;
    end;
  end;
  st.parked := kept;
  st.parked_count := kept_count;

  -- Fill word arrives from the top
  if arrival > 0 then
    if arrival <= LOWER_SLOTS then
      word.kind := LOWER;
      word.slot := arrival - 1;
      word.word := st.lower[arrival - 1].arrived;
      st.lower[arrival - 1].arrived := st.lower[arrival - 1].arrived + 1;
    else
      word.kind := LEAF;
      word.slot := arrival - LOWER_SLOTS - 1;
      word.word := st.leaf[arrival - LOWER_SLOTS - 1].arrived;
      st.leaf[arrival - LOWER_SLOTS - 1].arrived := st.leaf[arrival - LOWER_SLOTS - 1].arrived + 1;
    end;
    st.fill[st.fill_count] := word;
    st.fill_count := st.fill_count + 1;
  end;
  if st.fill_count = 0 then
    st.fill_wait := 0;
  end;

  -- New ray from ray setup asks for its first descent
  if arrives then
    st.free := st.free - 1;
    unplace(ray);
    push(st.descent_queue, ray);
  end;

  -- Count the cycles of a drain, which a full start begins after its free
  -- cycles
  if warmup > 0 then
    warmup := warmup - 1;
    if warmup = 0 then
      drain := 1;
    end;
  elsif drain > 0 then
    if st.free = RAYS then
      drain := 0;
    else
      assert drain < DRAIN_LIMIT "slice did not drain";
      drain := drain + 1;
    end;
  end;
end;
end;

-- Properties

invariant "ray lost"
  rays_in_slice() = RAYS;

invariant "two slots hold one leaf"
  forall j: leaf_slot_t do forall k: leaf_slot_t do
    j = k | st.leaf[j].state = INVALID | st.leaf[k].state = INVALID
    | st.leaf[j].node != st.leaf[k].node
  end end;

invariant "two slots hold one lower node"
  forall j: lower_slot_t do forall k: lower_slot_t do
    j = k | st.lower[j].state = INVALID | st.lower[k].state = INVALID
    | st.lower[j].node != st.lower[k].node
  end end;

invariant "parked ray on a slot that is not filling its node"
  forall i: index_t do
    i >= st.parked_count
    | (st.parked[i].kind = LEAF & st.leaf[st.parked[i].ray.leaf_slot].state = FILLING
       & st.leaf[st.parked[i].ray.leaf_slot].node = st.parked[i].ray.leaf)
    | (st.parked[i].kind = LOWER & st.lower[st.parked[i].ray.lower_slot].state = FILLING
       & st.lower[st.parked[i].ray.lower_slot].node = LEAVES + st.parked[i].ray.lower)
  end;
