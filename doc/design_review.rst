Design review
=============

The plan was reviewed against the requirements alone, before any design work, by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case were kept. A second review worked the fixed plan and the interface specification through in the same way. Findings DR-1 to DR-14 come from the first review and R2-1 to R2-4 from the second.

Each row gives the failing case, its severity, the fix or the reason for none, and the testbench run, script or sign-off check that covers it. The testbench runs are named by their ``+test`` name. The status column gives the result and the commit or run that gave it, or says that the cover is still planned.

The testbench that these rows rely on catches 28 of 30 mutants of the slice (17 of 20 in control logic) and 29 of 30 at the top (19 of 20), by signoff's mutant check on commit 9e44181, and covers more than 99% of lines and branches at both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Three fetches are outstanding when ``rst_n`` falls. The tile grants its credits again after the reset, so L1 holds twice as many credits as buffer entries, and a late answer to an old request lands in a new request's slot.
     - serious
     - L1 shares the core reset on the node fetch port. It drops its credits and unanswered requests while ``rst_n`` is low, and the tile grants credits only after its reset ends.
     - ``reset_core`` run, with an L1 model that flags any response during reset or without a credit
     - passes (commit 6cd8faf)
   * - DR-2
     - The driver points root entry 3 at another upper node while a ray walks under it. The upper slot refills under the ray, and old lower nodes and leaves stay valid in the slices.
     - serious
     - The root table and a new cache flush are written only while the tile is idle, shown by ``STATUS.IDLE``. Any other write returns SLVERR and changes nothing. A flush clears the upper, lower and leaf tags.
     - ``root_table`` run (writes during traffic, then when idle, then rays through the new tree)
     - passes (commit 6cd8faf)
   * - DR-3
     - Registering ``clk_axi_phase`` delays ``clk_axi`` by a core cycle that timing cannot see. A phase held high gives two edges one core cycle apart, and a divider reset by ``rst_n`` loses an AXI4-Lite reset during a core reset.
     - moderate
     - The gate opens only when the registered phase is high and was low the cycle before. The divider has no reset, the phase runs through both resets, and the specification states the phase's timing against the master's clock.
     - ``phase`` run (dropped pulse, phase held high) and ``reset_both`` run (AXI4-Lite reset during a core reset)
     - passes (commit 6cd8faf)
   * - DR-4
     - Two engines leave a leaf in the same cycle under one lower node. The single-port lower-node SRAM makes the second ray test its first voxel in cycle 8, and a fill write delays even a lone restart.
     - serious
     - The next word address is formed during the visit, restarts take the ports ahead of fills, a fill waits at most 2 cycles, and each simultaneous restart adds one cycle. The 7-cycle bound holds for free ports and an empty standby register.
     - latency script (``make check-latency``): uncontended restarts, restarts with a same-cycle contender, a forced fill write or held cycles, and fill waits
     - uncontended restart 7 cycles in 204 samples (bound 7); delayed by a forced fill 9 to 17 cycles, exactly 7 + 1 + held cycles; held in the pipeline 8 to 25, exactly 7 + held cycles; fill wait at most 2 cycles (bound 2). Missed: a restart that loses the same-cycle arbitration to another is written back and read again, and takes 11 cycles against 8; listed as open in sign-off under ``latency_restart_same_cycle``
   * - DR-5
     - A leaf's value base plus its count reaches 0xFFFFF, and that hit reads as a miss.
     - minor
     - The all-ones value index is reserved, so a volume holds at most 2^20 − 1 values.
     - ``traversal`` run, with a hit at value index 0xFFFFE
     - passes (commit 6cd8faf)
   * - DR-6
     - With ``fetch_req_ready`` registered, the output register still sees last cycle's ready and holds request A for a second cycle, so L1 takes it twice. ``hit_ready``, ``s_axi_bready`` and ``s_axi_rready`` fail the same way.
     - serious
     - A ready input of a sending channel drives its output register's load enable through a buffer tree, without a register. Slice ports registered on both sides use credits.
     - ``backpressure`` run, with duplicates checked by the scoreboard and the L1 model
     - passes (commit 6cd8faf)
   * - DR-7
     - Counters clocked by ``clk_axi`` sample core-cycle strobes every other cycle and count half of them.
     - moderate
     - Counters and status flags run on ``clk`` in ``vtu_counters``, and the register block reads them as timed paths.
     - ``workload`` run, which checks ``STEPS`` against the reference model's count
     - passes (commit 6cd8faf)
   * - DR-8
     - A ray that starts outside the volume needs its entry voxel, and a ray that crosses an empty cell needs its exit point. Both divide by the reciprocal direction, and no unit could.
     - moderate
     - Ray setup recovers the direction with a shared iterative divider and keeps it in the ray record. The top answers with the empty cell and its level, and the slice computes the exit.
     - ``traversal`` run (rays from outside on every face, zero direction components, empty cells of every size)
     - passes (commit 6cd8faf)
   * - DR-9
     - With bank = word mod 4, every descent inside one 256-voxel slab uses one bank. Four slices restarting there need four reads, and the last misses the 8-cycle bound.
     - moderate
     - The bank number is skewed, requests for the same word share one read, and the bound is stated for different banks or the same word. Upper-node fills write the banks ahead of descents, so the bound excludes a descent that a fill of another slot delays.
     - latency script (``make check-latency``), with four simultaneous descents in one region
     - passes: uncontended descent 7 cycles (bound 8) with the root match registered; four descents in one region to four banks 7 each, to one word 7 each, to one bank and four words 7, 8, 9 and 10 (bound 11 each)
   * - DR-10
     - Mirrored slices put the ray corridor in the 12 um band of the east channel. M4 has 250 tracks there for 308 ray and hit pins, whose routes must also run 200 um east on horizontal layers.
     - serious
     - The corridor is about 30 um, sized from its pins. The eastern slices stand closer together so their channel stays within 12 um. The outline is 613.44 × 306.72 um, from a slice of 265.32 × 135 um.
     - floorplan check script (corridor, channel, spine, 2:1 outline, pin sides, macro orientation, legality) and the top's global route without overflow
     - on the earlier 747.9 × 374.0 um outline: corridor 31.3 um, east channel 11.9 um, top global route without overflow (run T2); the top's floorplan check on the present outline is planned
   * - DR-11
     - A ray visits 8 voxels of a leaf on average and 35% of visits have 5 or fewer, so an engine fed by its own restarts idles. Dispatch by free slot spreads neighbouring rays over all slices, which then fetch the same leaves four times.
     - serious
     - A finished ray waits in the restart pipeline's last stage for a standby register, so the pipeline stays full of rays from every source. Dispatch sends groups of consecutive rays to one slice. Throughput is measured over a sustained window with misses counted.
     - ``workload`` run, ``FIGURE steps_per_engine_cycle``
     - 1.011 steps per engine cycle (commit 6cd8faf)
   * - DR-12
     - A slice's five macros along its far edge need 271 um against an edge of about 109 um. Four upper-node SRAMs side by side need 67 um in a 60 um spine.
     - moderate
     - Slice macros stand in columns with their pins facing the logic. The spine is about 80 um, with the upper SRAMs as a 2 × 2 block at the centre and the descent pipeline beside their pins.
     - floorplan check script (corridor, channel, spine, 2:1 outline, pin sides, macro orientation, legality) and each level's global route without overflow
     - slice floorplan check passes, and the 265.32 × 135 um slice places with no global-route overflow (291 at 108 um, run S3); top placed on the earlier outline (run T2)
   * - DR-13
     - About 160 mW fed every 40 um gives about 1.6% drop at the top, and the spine's SRAMs draw 2.3 times the average current. The first share of the 2.5% between the levels left the top less than it needs.
     - moderate
     - The limit is shared as 2.0% at the top and 0.5% in a slice. Each rail's M9 straps stand every 20 um, so one passes under every bump of that rail, and a bump feeds its own rail's strap at points 2 um apart under its 12 um pad. The top's straps are denser over the spine.
     - signoff ir check at both levels; ``make check-bumps`` (a feed point for every bump, configuration equal to the grid's), shown failing on shifted points by ``make test-check-bumps``
     - planned: the feed points are written and checked on the top's final database, and the IR run at the top has not run yet
   * - DR-14
     - 1,176 ps less 35 of uncertainty, 95 of clock to output and 36 of setup is 1,010 ps, or 962 after the derate and about 930 across levels. The plan assumed 990.
     - minor
     - Paths are budgeted at 960 ps inside a level and 930 ps across levels.
     - flat timing script (``make flat-timing``)
     - planned
   * - R2-1
     - Root entry i is rewritten while idle, without a flush. Upper slot i still holds the old node as valid, so the next descent under entry i reads it.
     - serious
     - Every accepted write to a register of root entry i clears the valid tag of upper slot i (interface specification, Registers).
     - ``root_table`` run, with a rewrite and no flush
     - passes (commit 6cd8faf)
   * - R2-2
     - Both standby registers are full, the restart pipeline is full and waits for them, and both engines leave their leaves. Each waits for another, and the slice stops for ever.
     - serious
     - A leaving ray that the pipeline cannot take is written back to its ray record and queued, so an engine never waits. The restart cycle model includes the engines and standby registers.
     - restart model (``make model``) and ``workload`` run
     - workload run passes (commit 6cd8faf); restart model passes from 972 full start states (make model)
   * - R2-3
     - An engine spends a cycle without a voxel test at every leaf exit, which caps throughput at n/(n+1) for visits of n voxels.
     - serious
     - The first voxel is tested in the standby register, and the engine computes the standby ray's first step in parallel, so the exit cycle also tests a voxel. A visit of n voxels costs n − 1 engine cycles.
     - ``workload`` run, ``FIGURE steps_per_engine_cycle``
     - 1.011 steps per engine cycle (commit 6cd8faf)
   * - R2-4
     - The top's IR-drop run states no load for the four slices, so the top grid can pass while the real drop of both levels exceeds 2.5%.
     - moderate
     - The top's run loads each slice's supply pins with that slice's own workload power, SRAMs included. This is sign-off's default for a hardened block, which the top's configuration keeps, and the top's run cannot pass until the slice's own run has.
     - signoff ir check at the top
     - planned

Faults found by the project's checks
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - check
     - fault
     - fix
     - status
   * - four-state reset check (``make check-reset-x``)
     - ``s_axi_bresp`` and ``s_axi_rresp`` had no reset and stayed unknown until the first write or read.
     - Both reset to OKAY with the AXI4-Lite reset (commit 5d39cc1).
     - passes, 64 control signals known in each of 64 cycles after reset (commit d6231ce)
   * - throughput runs (``make bench-throughput``), ``workload_block`` at ``ENGINES`` = 3
     - A slice had one setup unit, which takes a ray every 22 to 27 cycles, so a slice made at most about 1.4 voxel tests a cycle whatever ``ENGINES`` was: 0.454 per engine per cycle at ``ENGINES`` = 3.
     - One setup unit for each engine (commit 6ad95f0).
     - passes, 1.141 (commit 075e22d)
   * - throughput runs, ``workload_diagonal`` at ``ENGINES`` = 1 and 3
     - An engine's two lanes turned a leaving ray round in 3 to 4 cycles, so visits shorter than that left the engine idle, and a visit of one voxel cost a cycle without a test: 0.964 and 0.967.
     - A step that tests no voxel commits in its own lane at once (commit f650938), and each engine has three lanes, so one turns its ray round while two alternate (commit 075e22d).
     - passes, 1.110 and 1.107 (commit 075e22d)
