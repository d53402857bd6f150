Protocol models
===============

The fill and replay protocol of Psyllidon-VTU is model-checked in Murphi. Two models cover it. ``models/fill.m`` is a message model of the slices, node fetch, L1 and every credit between them. ``models/restart.m`` is a cycle model of one slice's restart pipeline with its tag tables, fills, evictions, engines, standby registers and queues. The checker, rumur, explores every state that a model can reach and stops at the first state that breaks a property, printing the trace that leads there. This page gives what each model holds and leaves out, why its sizes are enough, what it checks, what it found, and the rules that the specification must state as a result.

Running the models
------------------

You run both models with ``make -C models model``, which ``make model`` at the top calls. The target needs the Debian package ``rumur`` (``apt-get install rumur``). Each run substitutes its sizes into a copy of the model, generates the verifier with rumur, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and explores with 4 threads. Copies, verifiers and logs go to ``build/models/``, and a failing run names the log that holds its trace.

The target has two parts, and it fails if any run fails:

* ``checks`` runs each model as designed. A run passes when the checker finds no error.
* ``counterexamples`` runs each model with one design rule cleared. A run passes when the checker finds the expected error again, so a property that stopped checking anything would fail here.

A run that takes longer than 300 s fails, and the model must then be cut down. ``LIMIT``, ``THREADS`` and ``BUILD`` on the make command line change the limit, the thread count and the output folder. A run prints one line as it starts and one with its result, for example ``fill_slice: PASS, 595550 states, 3617327 rules fired in 13 s``.

Fill and replay model
---------------------

``fill.m`` follows each message of the protocol as an atomic step of one unit, in any order that the units allow. Every step is optional, so the model covers every latency of every channel and every arbitration order.

It holds these parts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - what the model keeps
   * - rays
     - each ray asks for a descent to a lower node, looks up its tag, hits, merges with a fill or misses, parks, is woken, reads its slot, walks, and then restarts under the same node (checking the slot it remembers) or descends again
   * - slice
     - a node cache of slots (invalid, filling or valid, with tag and data words), the descent credit, the miss credits and the fill buffer
   * - upper level
     - one upper slot with its data words, and each slice's descent queue, whose head starts the slot's fill when it is invalid and waits while it fills
   * - node fetch
     - the slices' miss queues, the fetch arbiter, the tracker of requests in order (3 entries), the response buffer, the slices' fill credits, and the response credits returned one at a time
   * - L1
     - its queue of accepted requests, its credits, and responses sent in request order only against a credit
   * - core reset
     - ``rst_n`` falls while the tile still runs for its synchronizer delay, both are in reset, ``rst_n`` rises and the tile leaves reset later; L1 drops its credits and unanswered requests while ``rst_n`` is low
   * - flush
     - a flush of all tags, allowed only when no ray waits

The messages are the descent request and its answer (which returns the descent credit), the miss request and its credit, fill words against the per-slice fill credits, the L1 request, response and credit, and the core reset. L1 returns a word's address as its data, so every word carries its identity. A message that its receiver does not expect stops the check: a descent answer that no ray waits for, a fill word for a slot that is not filling that node or that comes out of order, a response with no request outstanding, out of request order or without a free buffer entry, and a credit beyond its count.

The model leaves out the following:

* One node cache stands for the lower-node and leaf caches. The miss queue, the credits and the fill channel treat both in the same way, and they differ only in their word count and the table that a fill completes. The restart model has both tables.
* A node has 1 or 2 words and the upper node 2, not 8, 5 and 64. Two words are the fewest with which a fill can be half written and fills of one slice can interleave.
* The credits inside the tile return at once. A late credit only makes its sender wait, which the model already allows, so no behaviour is lost. The response credit to L1 is a message, because a credit in flight at a reset matters.
* The tile resets in one step, with no skew between the slices and the top. Every valid bit and credit is reset and ``rst_n`` stays low for at least 8 cycles, so the skew of up to two registers cannot carry a message across.
* Arbiters choose freely. The progress property asks that every waiting ray can finish, not that a fair arbiter lets it. That the round-robin arbiter and the in-order queues serve every requester is argued, not checked.
* The upper banks and their conflicts, which change latency only (DR-9), and the restart pipeline, which ``restart.m`` models.

Sizes
~~~~~

The model runs at three sizes. All three use 3 tracker entries, 2 response buffer entries (and so 2 L1 credits), 1 fill credit and 1 descent credit for each slice.

.. list-table::
   :header-rows: 1

   * - run
     - slices
     - rays per slice
     - slots per slice
     - lower nodes
     - words per node
     - miss credits
   * - ``fill_tile``
     - 4
     - 1
     - 1
     - 2
     - 1
     - 1
   * - ``fill_pair``
     - 2
     - 2
     - 1
     - 2
     - 2
     - 2
   * - ``fill_slice``
     - 1
     - 3
     - 2
     - 3
     - 2
     - 2

These sizes are the smallest at which the requests collide. Two outstanding requests are the fewest with which a response can be matched to the wrong request, and two buffer entries the fewest with which a blocked head holds back another word. The slices are identical, so they form a symmetric set and the checker counts each permutation of them once. Slices see each other only through the arbiter, the tracker, the response buffer, L1's credits and the upper slot, and each of these is a queue or a counter, so a third and fourth slice add contenders but no new kind of interleaving. ``fill_tile`` still checks all four slices and the upper fill against one another, with one ray each. A slice's own rules need two rays on one node (a merge), more rays than slots (a ray waits while every slot is held), more nodes than slots (an eviction) and two misses in flight (interleaved fill words). ``fill_pair`` and ``fill_slice`` give that, and other slices could only delay their fills, which the model allows anyway.

Properties
~~~~~~~~~~

* Ownership. No two slots of a slice hold or fill one node. Every miss, tracked request and fill word in flight belongs to a slot that is filling that node, and no slot has two misses in flight. A parked ray waits on a slot that is filling its node.
* Data. A ray that reads its slot finds every word of the node it waited for, and a descent reads the upper word it expects.
* Order. Each response is matched to the oldest request without data and must carry that request's address.
* Credits. Outside reset, each credit count plus the messages and entries that hold its credits equals its total, for the response, miss, fill and descent credits. A credit beyond its count stops the check at once.
* Progress. From every state reached with no reset pending, a state in which no ray waits can be reached, and no state is without a next step.
* Idle. When no ray waits, no miss, fill or fetch is in flight, so a flush or a root-table write made while the tile is idle meets no fill.

Restart pipeline model
----------------------

``restart.m`` models one slice cycle by cycle. Each step is one core cycle, in which every unit computes its next state from the registers of the cycle before. The inputs of a cycle are what each engine's ray does (steps on, leaves the leaf for a given next leaf, leaves its lower node, or ends), which fill word arrives, which lower node and leaf a descent answer names, and whether a new ray arrives. The checker tries every input in every cycle.

It holds these parts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - what the model keeps
   * - pipeline
     - S1 checks the lower tag that the ray remembers, S2 reads the lower-node SRAM, S3 counts, S4 matches the leaf tag, S5 reads the leaf SRAMs and S6 loads a standby register (the plan's cycles 1 to 6; cycle 7 is the test in the standby register). A stage holds while the next one is full.
   * - engines
     - ``ENGINES`` engines and standby registers; an engine whose ray leaves or ends takes its standby ray in the next cycle, and S6 loads any standby register that is free or freed in that cycle
   * - entry and queues
     - the pipeline takes the wake queue first, then the restart queue, then a leaving ray; a leaving ray that does not get in is written back and queued for restart; rays that lose their lower node wait in the descent queue
   * - tag tables
     - lower-node and leaf slots, invalid, filling or valid, with tags
   * - misses
     - the leaf miss register, one cycle after S4, merges with a slot that holds the leaf or takes a victim; a lower miss takes its victim when the descent answers
   * - fills
     - fill words arrive in order for each slot into a buffer of 2, and each is written through the SRAM port that S2 or S5 uses; the last word makes the slot valid and wakes its parked rays
   * - pins
     - each ray carries a pin on its lower slot and on its leaf slot from its tag match, lookup or wake-up until its read of that slot; a slot with a pin is never a victim

The model leaves out the DDA and the leaf contents (a hit, a miss and an empty cell of 8 are all "the ray ends or leaves"), the ray-store port and its read latency (a queued ray enters S1 directly), the latency of descents and of L1 (any delay), the other slices, and ``ENGINES`` = 3. A woken leaf ray passes S1 to S3 without using the lower tag table or the lower-node SRAM, as the RTL's direct leaf mode does.

Progress is checked by drains. In any state the checker may start a drain, in which the inputs cooperate: no new ray arrives, every engine ends its ray, and fill words and descent answers come as early as they can. The slice must then be empty within ``DRAIN_LIMIT`` cycles. Nothing outside the slice holds it back during a drain, so a state that cannot drain is a deadlock or a livelock of the slice itself. Each run's limit is the least that passes, so the run also measures the worst drain at its size, and ``cx_drain_bound`` shows that one cycle less fails.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - engines
     - rays
     - lower slots, nodes
     - leaf slots, leaves
     - start
     - drain limit
   * - ``restart_engines``
     - 2
     - 4
     - 1, 2
     - 1, 2
     - empty
     - 50
   * - ``restart_slots``
     - 1
     - 2
     - 1, 2
     - 2, 3
     - empty
     - 30
   * - ``restart_full``
     - 2
     - 11
     - 1, 2
     - 2, 3
     - full
     - 38
   * - ``restart_full_one``
     - 1
     - 9
     - 1, 2
     - 2, 3
     - full
     - 38

One slot and two nodes are the fewest at which a table evicts. Four rays fill two engines, or an engine, its standby register and the pipeline, while others wait on fills. ``restart_slots`` adds a second leaf slot, which two fills in flight together and a duplicated tag need. A pipeline, engines and standby registers that are all full need 9 or 11 rays, which is too many to explore from an empty slice. The full runs therefore start in every state in which S1 to S6, every standby register and every engine hold a ray, one leaf slot is filling for a parked ray, the other leaf slot and the lower slot are pinned by rays in S5 and S2, and the rays in S1 to S4 and the parked ray want any lower node and leaf (972 start states). One cycle of free inputs follows, and then a drain. This is the case that the plan asks to be free of deadlock. The four runs cover ``ENGINES`` = 1, the value chosen after trial synthesis, and 2.

Properties
~~~~~~~~~~

* No lost ray. Every ray is in exactly one place: a register, a queue, a parked list or outside the slice.
* Ownership. No two slots of a table hold or fill one node, and a parked ray waits on a slot that is filling its node.
* Data. When S2 or S5 reads a slot, the slot is still valid and holds the ray's node, so no ray reads a slot that was taken or refilled under it. A ray that holds a pin finds its slot at its tag match.
* Fill bound. A fill word at the head of the buffer waits at most 2 cycles for its port.
* Progress. Every drain empties the slice within its limit.

Results
-------

The runs below were made with rumur v2025.02.02 (Debian 2025.02.02-1), 4 threads, on the project's build machine. The time is the verifier's run time, search and liveness proof together.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time (s)
   * - ``fill_tile``
     - no error
     - 956,762
     - 6,190,690
     - 49
   * - ``fill_pair``
     - no error
     - 2,473,133
     - 15,744,123
     - 70
   * - ``fill_slice``
     - no error
     - 595,550
     - 3,617,327
     - 13
   * - ``restart_engines``
     - no error
     - 2,452,913
     - 11,823,377
     - 107
   * - ``restart_slots``
     - no error
     - 255,262
     - 376,028
     - 19
   * - ``restart_full``
     - no error
     - 126,834
     - 184,182
     - 16
   * - ``restart_full_one``
     - no error
     - 40,468
     - 49,216
     - 3

The whole target, with the 13 counterexample runs and the compilation of every verifier, takes about 12 minutes.

Counterexamples
---------------

One counterexample was met unplanned: the livelock of ``cx_woken_leaf_needs_lower``, which the drain check found in the first complete version of the restart model. The others were found by clearing, one at a time, each rule that the models hold, and the table keeps only the rules whose loss the checker can show. Each is kept as a counterexample run that clears its rule and must fail again. The trace is given in a few lines, and each becomes a testbench test.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - run
     - trace
     - rule
     - test
   * - ``cx_l1_keeps_credits``
     - The tile returns one credit and L1 takes it. ``rst_n`` falls and rises, the tile grants both credits again, and 3 credits stand for 2 buffer entries.
     - L1 drops every credit it holds or receives while ``rst_n`` is low (DR-1).
     - ``reset_core``, with an L1 model that flags a response without a credit
   * - ``cx_l1_keeps_requests``
     - A descent starts the upper fill, and its first word request reaches L1. ``rst_n`` falls and rises, and the tile is idle while L1 still holds the request. With the idle check taken out, the tile's first credit lets L1 answer it: a response with no request outstanding.
     - L1 drops every request that it has not answered while ``rst_n`` is low (DR-1).
     - ``reset_core`` with a request outstanding
   * - ``cx_l1_late_from_reset``
     - ``rst_n`` rises, the tile leaves reset and grants a credit while L1 is still in reset. L1 drops it, and the tile has one entry that L1 can never fill.
     - L1 counts credits from the first cycle after ``rst_n`` rises, and the tile grants none before its own reset has ended.
     - ``reset_release``: L1 model that counts every credit after the rise, with the tile's first credit checked against it
   * - ``cx_credit_on_arrival``
     - Responses return their credits as they arrive. Two miss words arrive and wait in the buffer for the slice, their credits let L1 send a third, and it finds no free entry.
     - Return a response credit only when its entry drains to an upper bank or a slice.
     - ``fill_backpressure``: a slice's fill credits held while its misses return
   * - ``cx_woken_unpinned``
     - Ray B parks on slot 0 for node 1. The fill ends and wakes B, and ray C's miss on node 2 takes slot 0 before B reads it. B's tag match misses and the fill is wasted. Rays that take slots from each other in this way can do so for ever.
     - A woken ray pins its slot until it has read it.
     - ``slot_thrash``: more leaves than slots under one lower node
   * - ``cx_read_unpinned``
     - Ray 1's tag matches slot 1. Before its read, ray 0's miss takes slot 1 for node 2, and ray 1 reads a slot that no longer holds its node.
     - A ray pins its slot from its tag match until its SRAM read.
     - ``slot_thrash``
   * - ``cx_no_merge``
     - Rays 0 and 1 both look up node 1 and miss. Ray 1 allocates slot 1, and ray 0, whose lookup came first, allocates slot 0 for the same node.
     - The miss unit compares the node with every valid and filling tag when it allocates, and merges on a match.
     - ``miss_merge``: consecutive rays into one uncached leaf
   * - ``cx_match_cycle_unpinned``
     - In one cycle S4 matches leaf 2 in slot 1 and the miss register takes slot 1, still valid and unpinned, for leaf 3. In the next cycle S5 reads slot 1, which is now filling leaf 3.
     - The slot that S4 (for leaves) or S1 (for lower nodes) matches in a cycle counts as pinned for the allocation in that cycle.
     - ``slot_thrash``, and a slice unit test that allocates in the cycle of a match
   * - ``cx_fill_starved``
     - From a full pipeline, S5 reads the leaf SRAMs in three cycles in a row while a leaf fill word waits at the head of the buffer, so the word waits a third cycle.
     - A fill word that has waited 2 cycles takes its port in the next cycle, and the restart that wanted it holds for one cycle. A stage that holds for another reason does not keep the port.
     - latency script (contended figures), and a slice unit test with back-to-back restarts during a fill
   * - ``cx_miss_waits_in_pipeline``
     - A leaf miss finds both leaf slots pinned and waits in the miss register. S4 holds the next ray behind it, and the rays woken for the two pinned slots sit in S1 to S3 behind S4. None can read and release its slot, and the state does not change from cycle 8 on.
     - A miss that finds no victim leaves the pipeline: the ray is written back and queued for restart. No stage and no miss register waits for a slot.
     - ``restart_full``: more rays than slots, each wanting a different leaf
   * - ``cx_woken_leaf_needs_lower``
     - One lower slot and one leaf slot. Ray X is woken for leaf 2, finds its lower slot taken for node 2 and descends again, still pinning leaf 2. Rays Y and Z under node 2 want leaf 1, find the only leaf slot pinned and retry through the pipeline, and in every cycle one of them is in S1 or S2 and pins the lower slot, so X's lower miss finds no victim. Within 20 cycles the state repeats every 2 cycles.
     - A ray that holds a leaf slot never waits for a lower slot: a woken leaf ray goes to its leaf read without the lower tag check and read.
     - ``slot_thrash`` with one lower node per ray pair
   * - ``cx_restart_no_merge``
     - Ray A misses leaf 1 in S4. Ray B, one cycle behind, misses leaf 1 in the next cycle, before A's allocation shows in the table, and takes the second slot for leaf 1.
     - The miss register merges with a slot that holds or fills the leaf.
     - ``miss_merge``
   * - ``cx_drain_bound``
     - A full slice needs 38 cycles to drain, so a limit of 37 fails.
     - none; the run shows that the drain check bites
     - none

The livelock of ``cx_woken_leaf_needs_lower`` was met with the lower pin released at the S2 read. An earlier version of the model removed it by keeping the lower pin from S1 until the leaf tag matched, and found no error. The RTL sends a woken leaf ray straight to its leaf, so the model now checks that form. A filling slot is never a victim, but no counterexample needs that rule on its own, because the ray that allocated the slot parks on it at once and pins it.

Rules for the specification
---------------------------

The models hold with the rules below. Where the plan left a choice open, the rule gives the choice that keeps the protocol simple. These rules can be copied into the specification as they stand.

#. While ``rst_n`` is low, L1 drops every credit it holds or receives and every request it has not answered, and sends no response.
#. After ``rst_n`` rises, L1 counts every credit from the first cycle. The tile grants its 8 credits one in each cycle, starting when its own reset has ended and within 4 cycles after ``rst_n`` rises.
#. A fill in flight at a core reset is lost. The tile discards its tracked requests, buffered responses, fill words, tags and rays, and nothing resumes after the reset.
#. The tile returns a response credit when the buffer entry drains to an upper bank or to a slice's fill channel, never when the response arrives.
#. The top returns a miss credit when the miss leaves its miss queue. The slice returns a fill credit when it has written the word into its SRAM. A descent credit comes back with the answer.
#. A victim is an invalid slot, or else a valid slot that no ray pins. A filling slot is never a victim. Any choice among the eligible slots is safe.
#. A slot is pinned by every ray parked on it, by every ray woken for it until that ray has read it, and by every ray between its tag match and its SRAM read. A lookup that hits is a tag match, and the cycle of the match counts, so an allocation in that cycle must not take the matched slot.
#. When the miss unit allocates, it compares the node with every valid and filling tag, and a match parks the ray on that slot or sends it to read the valid one.
#. A ray that misses and finds no victim leaves the pipeline and is queued for restart. No pipeline stage and no miss register waits for a slot.
#. A ray that holds a leaf slot never waits for a lower slot. A woken leaf ray goes to its leaf read without the lower tag check and lower read.
#. Restarts take the lower-node and leaf SRAM ports ahead of fills. A fill word that has waited 2 cycles takes its port in the next cycle, and the restart stage that wanted the port holds for one cycle. A stage that holds for another reason does not keep the port.
#. The words of one fill arrive in order, and words of different fills of one slice may interleave. A fill is complete with its last word, which wakes every ray parked on the slot, and a woken ray's tag match always hits.
#. An upper slot becomes valid with its last word. A descent whose head finds the slot filling waits, and heads of several slices that find it invalid start one fill.
#. The pipeline takes the wake queue first, then the restart queue, then a ray leaving an engine. A leaving ray that does not get in is written back and queued. S6 loads any standby register that is free or freed in that cycle.
#. When no ray is in the tile, no miss, fill or fetch is in flight, so the idle-only flush and root-table writes never meet a fill.

What is not checked
-------------------

The models check the rules, not the RTL. The testbench tests named above carry the rules to the RTL. The models do not show that the round-robin arbiter and the queues are fair, only that every waiting ray can finish. ``fill.m`` keeps one cache kind for the lower nodes and leaves, and reduces the word counts. ``restart.m`` leaves out the DDA, the empty-cell exit, the ray-store port, the other slices and ``ENGINES`` = 3, and gives each engine one standby register where the design's engines have three lanes, so it holds fewer rays in the engines than the design can. Neither model times anything. The latency script measures the restart and descent latencies and the contended figures.
