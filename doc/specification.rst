Psyllidon-VTU specification
===========================

Psyllidon-VTU walks rays through a sparse volume and returns, for each ray, the first active voxel that it meets. One tile serves one multiprocessor cluster of the GPU. It is built in ASAP7 at 850 MHz as a top level, ``vtu``, that holds four placements of one hardened partition, ``vtu_slice``. Rays enter from the shader core on the west edge and records leave on the same edge. Node words come from L1 on the south edge, and the driver programs the tile over AXI4-Lite on the north edge.

This page describes how the tile is built: its levels and units, the traversal pipelines, clocks, floorplan, timing budgets, power and scan. What you see at the ports and registers, including the traversal arithmetic and the reset rules, is given in the Psyllidon-VTU interface specification. The ports and rules between a slice and the top are given in Partition boundary.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - planned cells
     - SRAMs
   * - top
     - ``vtu``
     - 16,000
     - 4 × ``fakeram_256x128`` (upper-node cache)
   * - slice, placed 4 times
     - ``vtu_slice``
     - 26,000 each
     - 2 × ``fakeram7_64x256`` (ray records), 1 × ``fakeram_256x128`` (lower-node cache), 2 × ``fakeram7_64x256`` (leaf masks)

The slice is instantiated with no parameter override, so all four placements are the same database. Its size is set by ``ENGINES`` in ``vtu_pkg``, the number of DDA engines in each slice, each with a ray setup unit and three lanes of its own. ``ENGINES`` is 1: synthesis gives 76,762, 101,805 and 125,711 slice cells at 1, 2 and 3 engines, and only 1 stays within the size limit of 78,000 (1.5 times the specification's 52,000). The tile therefore makes 4 voxel tests per core cycle, or 3.4 billion per second at 850 MHz, against the plan's 8 at 2 engines.

The engines set the slice's area, so their number is confirmed by synthesis, and any value from 1 to 3 is accepted. Each engine brings its own setup unit and lanes, so the supply of new rays and the lanes' turnaround grow with the engines. What the engines share is the slice's one lower-node SRAM port and its one leaf-mask read a cycle, which every restart uses once. An average leaf visit of 8 voxels costs an engine 7 cycles, so 3 engines offer about 0.43 restarts per cycle to those ports, which fills need as well, and the range stops there. A slice makes at most ``ENGINES`` + 1 voxel tests in a cycle, one in each engine and one first-voxel test, because the leaf-mask SRAMs give one mask a cycle, and the 3-bit ``steps`` port counts them.

Units
-----

Top (``vtu``):

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``vtu_ray_port``
     - ray input skid buffer and hit output register at the west pins, and one pipeline stage each way along the ray corridor
   * - ``vtu_dispatch``
     - sends each group of 8 consecutive rays to one slice against per-slice credits, so that neighbouring rays share that slice's caches
   * - ``vtu_hit_merge``
     - merges the four slices' record streams into one
   * - ``vtu_root_table``
     - 16 root entries (key, upper-node address, valid), written over AXI4-Lite while the tile is idle
   * - ``vtu_upper_cache``
     - one upper-node slot for each root entry, in four banks, the descent pipeline for all four slices, and upper-node fills
   * - ``vtu_node_fetch``
     - arbitrates upper-node fills and the slices' misses onto the L1 request port, keeps requests in order, holds the response buffer, returns credits and routes fill words
   * - ``vtu_registers``
     - AXI4-Lite slave on ``clk_axi``, control and status registers
   * - ``vtu_counters``
     - performance counters and status flags on ``clk``, read by ``vtu_registers`` over timed paths
   * - ``vtu_clock_divider``
     - makes ``clk_axi`` from ``clk`` through a clock gate, aligned to ``clk_axi_phase``

Slice (``vtu_slice``):

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``vtu_ray_setup``
     - ``ENGINES`` copies, each of which clips a new ray to its t range, recovers the direction from the reciprocal with an iterative divider, and computes the first DDA state in 20 cycles
   * - ``vtu_ray_store``
     - 64 ray records of 512 bits in two 64x256 SRAMs, the free list and the SRAM port arbiter
   * - ``vtu_lower_cache``
     - 32 lower-node slots of 8 words in one 256x128 SRAM, with tags
   * - ``vtu_leaf_cache``
     - 64 leaf masks of 512 bits in two 64x256 SRAMs read together, with tags and value bases
   * - ``vtu_restart``
     - the restart pipeline from a leaf exit to the first voxel test in the next leaf
   * - ``vtu_dda_engine``
     - ``ENGINES`` copies, each walking one leaf one voxel per cycle, with three lanes that each hold a ray and its leaf mask
   * - ``vtu_descent_port``
     - descent requests to the top's upper level and their answers
   * - ``vtu_cell_exit``
     - the skip of an empty cell of 8, 64 or 1024 voxels, with the fresh DDA state where the ray leaves it
   * - ``vtu_miss_unit``
     - merges misses on one node, sends them to the top, writes fills and wakes the waiting rays
   * - ``vtu_hit_unit``
     - builds the record, including the value index

Both levels use the same wrappers: ``vtu_sram_256x128``, ``vtu_sram_64x256``, ``vtu_clock_gate`` (the ICG cell) and ``vtu_reset_sync``. The 64x256 macro ships with an empty stub only, so the project writes its simulation model.

Traversal pipelines
-------------------

The dispatcher gives each ray to a slice, whose setup unit clips it and asks the top for a descent from the root. The top matches the ray's voxel against the root table, reads one upper mask word and answers with the lower node's address, or with the empty cell and its level. For an empty cell the slice computes where the ray leaves it and asks again from there. The slice then finds or fetches the lower node and the leaf and hands the ray to an engine with the leaf's 512-bit mask. The engine steps until it finds an active voxel (a hit), passes the ray's t maximum (a miss) or crosses the leaf's boundary. At a leaf boundary the ray restarts from the nearest cached ancestor that still contains it: the same lower node if it does, else the upper level at the top, else the root.

Descent
~~~~~~~

A descent from a slice through the shared upper level returns to that slice within 8 cycles when no other descent wants the same bank in the same cycle:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - the request leaves the slice's output register and reaches the spine's input register
   * - 2
     - root match, stored with the request in the slice's descent queue
   * - 3
     - bank select
   * - 4
     - read the upper-node bank
   * - 5
     - masked popcount plus the stored count, and the child bit
   * - 6
     - add the child base, response register
   * - 7
     - the response reaches the slice's input register
   * - 8
     - spare, for a repeater stage where a placement needs one

The root match has a stage of its own because the 16-entry compare and the bank choice did not fit one cycle after placement (run T3). A stored match cannot go stale, because the root table changes only while the tile is idle.

The 64 words of upper slot i are spread over the four SRAMs by the skewed bank number (w[1:0] + w[3:2] + w[5:4]) mod 4 of word w, so that descents through neighbouring regions use different banks. These rules apply under contention:

* Descents for the same word in the same cycle share one read.
* Each other descent that wants the same bank in the same cycle adds one cycle.
* Each slice's descents are kept in order in a queue of 4, and the queue's head waits while its upper slot is being filled.

Upper-node fills write the banks ahead of descents, so a fill of another slot can delay a descent. The bound and the rules above exclude that case.

A descent is counted from the first cycle in which the slice's output register holds the request to the cycle at whose end the slice's input register takes the answer, both included.

Restart
~~~~~~~

The restart loop is the critical path. A ray that leaves a leaf under a cached lower node, into a cached leaf, tests its first voxel within 7 cycles when it finds the SRAM ports free and a lane of its engine empty:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - arbitrate for the lower-node SRAM (the next word address was formed during the visit, since the exit face is known at leaf entry)
   * - 2
     - read the lower-node SRAM
   * - 3
     - masked popcount plus the stored count, and the child bit; compare the leaf against all 64 leaf tags and keep its own slot's result
   * - 4
     - add the child base, pick the registered leaf match
   * - 5
     - read both leaf-mask SRAMs
   * - 6
     - load the mask and DDA state into an empty lane
   * - 7
     - first voxel test, in the lane

These rules apply under contention:

* Restarts take the lower-node and leaf SRAM ports ahead of fills, and a fill word waits at most 2 cycles for a port that restarts hold.
* Each other restart that wants the same SRAM port in the same cycle adds one cycle.
* A ray that reaches the last stage while no lane is empty waits there.
* An engine never waits for the pipeline. A ray that leaves a leaf while the pipeline cannot take it is written back to its ray record and queued for restart. Engines, lanes and the pipeline therefore cannot block each other.

One case misses the rule on contention. A restart that loses the same-cycle arbitration to another restart is written back to its ray record and read again, and tests its first voxel after 11 cycles, where the rule gives 8 (7 and one for the contender). It stands as an open item of sign-off.

A restart is counted from the first cycle in which the engine's lane shows the ray leaving its leaf (cycle 1, the arbitration) to the first cycle in which a lane holds the ray with its first voxel tested, both included.

A child bit of 0 in cycle 3 is an empty cell of 8, and the ray goes to the cell exit instead of the leaf SRAMs. Rays that were woken by a fill, and rays whose descent returned a lower node, enter the same pipeline after a ray-store read of their state.

Measured latencies
~~~~~~~~~~~~~~~~~~

``make check-latency`` runs a latency bench on the whole tile and checks every restart, fill wait and descent against its bound. The figures below are those of the RTL of commit 075e22d, with the bench of commit 8c85727, which watches every lane of every engine. A held cycle is one in which the ray stays in a stage of the restart pipeline.

.. list-table::
   :header-rows: 1

   * - case
     - samples
     - measured (cycles)
     - bound (cycles)
   * - restart, uncontended
     - 438
     - 7
     - 7
   * - restart, delayed by a forced fill write
     - 2
     - 12 to 16
     - 7, one for the fill and one for each held cycle, met exactly
   * - restart, held in the pipeline
     - 15
     - 9 to 18
     - 7 and one for each held cycle, met exactly
   * - restart with another restart in the same cycle
     - 25
     - 7 to 11
     - 7, one for each contender and one for each held cycle; missed twice, by the restarts that lost the arbitration and were written back (11 against 8)
   * - fill word waiting at the head for a port
     - 1,152
     - at most 2
     - 2
   * - descent, uncontended
     - 306
     - 7
     - 8
   * - four descents in one region, to four banks
     - 4
     - 7 each
     - 8
   * - four descents to one word
     - 4
     - 7 each
     - 8
   * - four descents to one bank, four words
     - 4
     - 7, 8, 9 and 10
     - 11 each

Engines
~~~~~~~

The DDA step takes one cycle: the three-way minimum of the crossing distances, the advance, and the active-bit test of the next voxel. To fit the cycle, the engine looks up the active bits of all three candidate voxels while it compares, and the minimum selects one of them.

An engine has three lanes, each holding one ray with its walk state and leaf mask. The first voxel of a visit is tested as the mask is loaded into an empty lane. Each cycle the engine takes its active and standby lanes from registers: the lane that walked in the last cycle stays active, otherwise a lane that waited with a test to make goes first, then any lane with a ray, in turn. Every lane computes its next step, so in the cycle in which the active ray hits, ends or leaves the leaf, the standby lane's step is committed with its voxel test. A step that tests no voxel (it leaves the leaf or ends the walk) commits in its own lane at once and takes no engine cycle. A visit of n voxels therefore costs the engine n − 1 cycles, a visit of one voxel none, and while one lane turns its ray round to the restart pipeline or the ray store, the other two keep the engine busy.

Each engine also has its own setup unit, which takes a new ray every 22 to 27 cycles, so a slice starts up to ``ENGINES`` rays in that time.

Throughput is voxel tests per engine per core cycle, with the first-voxel tests of the lanes included, and the target is 1.0. The interface specification (Latency and throughput) defines the figure and the workload over which it holds. The testbench measures it in three runs, each over a window in which every slice has rays to spare, with misses counted, and prints ``FIGURE steps_per_engine_cycle``:

.. list-table::
   :header-rows: 1

   * - run
     - rays
     - tests per ray (leaf visits)
     - ``ENGINES`` = 1
     - ``ENGINES`` = 2
     - ``ENGINES`` = 3
   * - ``workload``
     - groups of 8 neighbouring rays in every direction through a block of 4 x 4 x 4 cached leaves
     - 56.8 on average
     - 1.139
     - not run
     - not run
   * - ``workload_block``
     - rays across the block from a face, 0.8 or more of the direction along the face's axis
     - 32.8 (4.1)
     - 1.141
     - 1.142
     - 1.141
   * - ``workload_diagonal``
     - rays from a corner of the block toward the opposite corner
     - 85.6 (9.9)
     - 1.110
     - 1.109
     - 1.107

``make bench-throughput`` runs the last two at 1 and 3 engines and fails below 1.0, and ``BENCH_ENGINES=2 scripts/run_bench.sh workload_block workload_diagonal`` runs them at 2. The figures are those of the RTL of commit 075e22d.

Misses and fills
~~~~~~~~~~~~~~~~

Both caches of a slice are direct-mapped: a lower node's slot folds two fields of its address together, and a leaf's slot is its place in a block of 4 x 4 x 4 leaves folded with its lower node's slot. The interface specification (Latency and throughput) gives both formulas. A miss allocates the slot, merges later misses on the same node and parks its rays until the fill is written. A slot is not reused while a ray still depends on it. L1 answers in request order, and the tile grants one credit for each free entry of its 8-entry response buffer, so a fill is never refused. The fill and replay protocol is model-checked with ``make model``: a message model of the slices, the fetch arbiter, L1 and the credits, and a cycle model of the restart pipeline with its tag tables, fills, evictions, engines and standby registers. The models' scope and results are documented beside them.

The root table and a cache flush change only while the tile is idle, and every accepted write to root entry i also clears the valid tag of upper slot i. The interface specification (Registers) gives the rules as you see them at the port.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``clk``
     - input port
     - 1.176 ns (850 MHz)
     - everything but the register block
   * - ``clk_axi``
     - generated clock on the output of the clock gate in ``vtu_clock_divider``, divided by 2 from ``clk``
     - 2.353 ns (425 MHz)
     - ``vtu_registers`` and the AXI4-Lite port
   * - ``clk`` in mode ``shift``
     - input port
     - 10 ns (100 MHz)
     - every scan flop

``clk_axi`` is synchronous to ``clk`` and shares its tree, so transfers between the two are timed paths and need no synchronizer. Logic on ``clk`` acts on a ``clk_axi`` transfer only in the core cycle that the divider's enable marks.

The GPU's clock controller drives ``clk_axi_phase``, and the tile registers it at the pin. The clock gate is enabled only in a cycle in which the registered phase is high and was low in the cycle before, so a wrong phase can drop a ``clk_axi`` pulse but never add one. The divider has no reset, and the phase keeps running through both resets, so an AXI4-Lite reset during a core reset still sees its clock. The interface specification (Clocks) gives the edge at which ``clk_axi`` rises.

Mode ``func`` times the design at 850 and 425 MHz. Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and times the chains at 100 MHz. In ``test_mode`` the divider passes ``clk`` unchanged, so one clock shifts and captures. Setup is checked at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 35 ps setup uncertainty and 8 ps hold uncertainty. The SRAMs have a typical view only and carry a 10% derate, so figures that rest on them are estimates.

Clock trees
~~~~~~~~~~~

Each level builds its own tree, with M5's wire resistance and capacitance, because the tree is routed on M5. The SRAMs' clock pins are detached before the tree is built, and each is then hung on the nearest leaf of its own clock's tree, so the SRAMs' clocks arrive with the registers around them.

The tree builder treats each clock gate as a macro sink and balances it with the free registers, so in the slice the registers behind a gate arrived up to about 290 ps after the free ones. The slice's flow therefore delays every clock gate whose registers arrive early, every early SRAM clock pin and every early leaf net of the free registers with a chain of buffers, toward the 90th percentile of the register arrivals.

The top's tree is built in parts. A root buffer at the ``clk`` port feeds three branches. A trunk of BUFx24 buffers runs down the spine to a hub north of the upper-node SRAMs, and two branches of equal length run from it down the strips beside the SRAMs, with a buffer beside each slice's clock pin. The top's clock gates and its free registers each get a tree from the builder below a root buffer of their own, and so does every gate's output, none balanced against another. The clock divider's gate hangs on the root, so ``clk_axi`` starts with almost no source latency and its share of the latency lies behind the gate. A session with both corners loaded takes a generated clock's source latency from the wrong corner, and a late-fed divider showed hold misses of about 400 ps there that a one-corner analysis does not have. The flow then reads every sink's arrival, the slices' counted with the insertion delay of their slow Liberty view, and delays each early branch at its highest point with a chain of buffers, toward the latest sink. Legalizing spreads a chain's buffers over the free sites around it, so after each legalization every chain is joined again from its driver through the nearest buffer not yet taken; kept in the order of insertion, the chains ran back and forth across the spine, and the route lengthened their wires enough to clock the hit merge 300 ps late at FF. On T17 with R13 the top's registers arrive between 878.3 and 972.5 ps at SS, and every sink on ``clk`` between 875.3 and 1,069.6 ps. The integration notes (Clocks) give the table.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI4-Lite domain. Each passes a ``vtu_reset_sync`` and then resets its domain synchronously, because the ASAP7 scan flop has no asynchronous reset. Each slice gets the core reset already synchronized and registered at the top, and may register it up to twice more. Clock-gated registers that the function needs reset are reset by raising their gate's enable during reset.

What each reset does alone, its minimum length and the port behaviour during and after it are given in the interface specification (Resets and Node fetch).

Floorplan
---------

The outline is a 2:1 rectangle of 613.44 × 306.72 um. It follows from the slice's size, which the first synthesis and the slices' 54% start utilization set, as derived below. A vertical spine of top logic about 80.6 um wide runs from the north edge to the south edge through the middle, and the four slices stand in the quadrants.

::

   north: AXI4-Lite, clk, resets, phase, scan
   +------------------+----------+------------------+
   | slice NW  (R0)   |          | slice NE  (MY)   |
   |            pins >|  spine   |< pins            |
   +------------------+ [S0][S1] +------------------+  plain channel, 12 um at most
   ray corridor 30 um | [S2][S3] |                  |
   +------------------+          +------------------+
   | slice SW  (MX)   |          | slice SE  (R180) |
   |            pins >|          |< pins            |
   +------------------+----------+------------------+
   west: ray in, hit out at the corridor   south: node fetch

Slice size
~~~~~~~~~~

A slice is 265.32 × 135.0 um. Its core, inside a margin of 1.08 um, is 263.16 × 132.84 um, or 492 rows. Its five macros take 7,629 um2 (four 64x256 at 33.25 × 46.8 um and one 256x128 at 16.72 × 84 um). Utilization is the placed instance area, macros included, over the core's area. The first synthesis of the slice gave 11,249 um2 of cells, so cells and macros together need a core of 34,959 um2 at 54%. The core keeps that area, and the top's outline sets its shape (see Die size).

The height of 135 um holds two 64x256 macros (47.5 um each) with a channel of about 38 um between them, and the 84 um of the 256x128. The pin edge of 135 um holds the slice's 606 ports at a pitch of 144 nm, every third M4 track, in groups by interface from about 2 um to 95 um above the south end.

Die size
~~~~~~~~

The height is two slices, the ray corridor and the margins. With the core margin of 1.08 um and 2.16 um at each end for the search that puts the slices' pins on their tracks, 2 × 135 + 30 + 2 × 1.08 + 2 × 2.16 = 306.48 um, which rounds up to whole rows at 306.72 um. The width is twice the height, 613.44 um. Two slices and the core margins take 2 × 265.32 + 2 × 1.08 = 532.8 um of it, which leaves a spine of 80.64 um, just above its minimum of 80 um. The die area is 0.188 mm2.

At a fixed core area a taller slice is narrower, and at a height of 135 um both rules give the same die. A flatter slice lets the width set the die, which is then taller than two slices and the corridor need. The earlier slice of 332.64 × 108 um, taken from the plan's height of 109 um, gave a die of 747.9 × 374.0 um with empty strips along the north and south edges. The present outline replaces it.

The ray corridor between the two western slices carries the 308 ray and hit pins (210 in, 98 out) from the west edge to the spine. At one pin on every second M4 track they need 308 × 96 nm = 29.6 um of edge, so the corridor is about 30 um. Along its 265 um it has 625 M4 tracks and 468 M6 tracks, so the routes take about half of M4 and leave room for the corridor's pipeline stage. These routes must be horizontal, and the top can route over a slice only on M7, which runs vertically. Every horizontal top-level route therefore uses the corridor, a channel or the spine.

The eastern slices stand closer together, so the plain channel between them stays within 12 um. The remaining 306.72 − 270 − 12 = 24.72 um lie along the north and south edges of the eastern half.

Spine
~~~~~

From north to south, the spine holds the register block, counters and clock divider, then the dispatcher and hit merge, then the four upper-node SRAMs as a 2 × 2 block at the centre, then node fetch at the south pins. The SRAM block is 2 × 16.72 = 33.4 um wide and 2 × 84 = 168 um tall, where four macros in a row would need 67 um of width. The left pair's pins face west and the right pair's face east. The rest of the 80.6 um width gives a strip of about 23 um beside each pin edge, which holds the descent pipeline and the root table at the centre line, next to the slices' descent pins. The 69 um above and below the block hold the other units.

The top's synthesis gives 9,835 um2 of cells and SRAMs. If all of it lay in the spine, the spine's 24,734 um2 would be 40% used, macros included. The margin goes to the corridor's repeaters and the denser power straps over the SRAMs.

Slice placements
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - placement
     - orientation
     - pin edge
   * - NW
     - R0
     - east
   * - SW
     - MX
     - east
   * - NE
     - MY
     - west
   * - SE
     - R180
     - west

Every slice has its pins on the edge that faces the spine. The orientations let one pin assignment serve all four placements. The descent pins sit at the south end of the pin edge in R0, so in every placement they lie near the die's horizontal centre line, beside the upper-node SRAMs. All four slices are then the same distance from the descent pipeline, and no placement is the farthest.

Inside a slice
~~~~~~~~~~~~~~

The macros stand in columns with their pins facing the logic. The table gives the columns of a slice in R0, from the far (west) edge toward the pin edge. Both macro types have their pins on their west edge in R0, so a macro whose pins face east is placed MY. Each macro is moved row by row from its place until its pins lie on their routing tracks.

.. list-table::
   :header-rows: 1

   * - width
     - contents
     - pins
   * - 16.72 um
     - the lower-node SRAM (84 um), against the north edge
     - east, toward the restart pipeline
   * - 89.91 um
     - DDA engines, leaf tags and the restart pipeline
     - 
   * - 33.25 um
     - the two leaf-mask SRAMs, one against the south edge and one against the north edge
     - west, toward the engines
   * - 33.25 um
     - the two ray SRAMs, one against the south edge and one against the north edge
     - east
   * - about 90 um
     - ray setup, descent port, cell exit, miss unit, hit unit and the boundary registers, beside the pin edge
     - 

A restart runs eastward, from the lower-node read at the far edge through the popcount and the leaf tag match to the leaf-mask read, and the mask goes back west into an empty lane of an engine. The engines, leaf tags and restart pipeline hold about half of the flops, so their column takes half of the width that the macros leave. The leaf-mask and ray SRAMs stand back to back.

The SRAMs block M1 to M4, and over them only M6 runs horizontally, beside the power straps. The split pairs leave a channel about 38 um tall across the middle of the slice, open on every layer, for the routes between the engines and the pin-side logic. With both pairs stacked against the north edge, those routes had to pass a strip along the south edge on M2 and M3, and the global route read about 900 ps more delay than placement had estimated.

Routing layers
~~~~~~~~~~~~~~

A slice routes on M1 to M6. The top routes signals up to M7 and uses M8 and M9 for power only.

Timing budgets
--------------

A flop-to-flop path inside one level at SS has about 960 ps for logic and wire:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,176
   * - setup uncertainty
     - −35
   * - scan flop clock to output
     - −95
   * - setup
     - −36
   * - left
     - 1,010
   * - after the 5% derate (÷ 1.05)
     - 962, used as 960

An SRAM read costs about 240 ps of this, with its 10% derate. A path between the levels has about 930 ps, because each level's half of the path is budgeted with its own 35 ps of uncertainty. The skew between the top's tree and a slice's tree at the boundary registers comes out of the top's share (Slice ports below).

Top ports
~~~~~~~~~

An external delay of x% of the clock leaves (100 − x)% inside. From that share, an input path loses the uncertainty and setup (71 ps), an output path the uncertainty and clock to output (130 ps), and both are then derated.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - inside
     - pin to register
     - register to pin
   * - ray and hit
     - 45% of ``clk``
     - 647 ps
     - 549 ps
     - 492 ps
   * - ``clk_axi_phase``
     - 45% of ``clk``
     - 647 ps
     - 549 ps
     - 
   * - node fetch
     - 65% of ``clk``
     - 412 ps
     - 325 ps
     - 269 ps
   * - AXI4-Lite
     - 40% of ``clk_axi``
     - 1,412 ps
     - 1,277 ps
     - 1,221 ps
   * - every port in ``shift``
     - 50% of 10 ns
     - 5,000 ps
     - 
     - 

Node fetch has little room inside, so its registers sit at the south pins. Outputs, and the inputs of receiving channels, are registered at their pins. A ready input of a sending channel (``hit_ready``, ``fetch_req_ready``, ``s_axi_bready``, ``s_axi_rready``) goes through a buffer tree straight to the load enable of that channel's output register, because a registered ready would send a transfer twice. That tree must fit the pin-to-register figure of its port. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loads 5 fF.

Slice ports
~~~~~~~~~~~

Every slice port is registered on both sides of the boundary, so each boundary path is register to register and the budget is simple. The slice is budgeted by one set of constraints that holds in all four placements, and its port delays count from the slice's own reference, the mean clock arrival at its registers. Per-slice copies of node fetch's fill word registers stand beside each slice's fill pins, so no boundary path of the top has to cross the upper-node SRAM block.

Of the 930 ps that a path between the levels has, the slice's side takes 330 ps, since its register stands beside its pin, and the top's side 600 ps. The slice therefore sees every input 695 ps (95 ps of clock to output and 600 ps) after its reference and must have every output 636 ps (600 ps and 36 ps of setup) before the next edge.

The two trees meet at the boundary registers with a skew that the split must carry. The top's clock stage balances the top's registers against the slices' mean arrival at SS and at FF. The table gives the arrivals that ``make clock-insertion`` measured without derates on the routed top of run T17 with the slice of run R13 in every placement:

.. list-table::
   :header-rows: 1

   * - corner
     - slices' mean
     - top registers' mean
     - top registers' spread
   * - SS
     - 913.1 ps
     - 906.4 ps
     - 878.3 to 972.5 ps
   * - FF
     - 573.4 ps
     - 544.2 ps
     - 522.3 to 606.9 ps

From these, each direction has a setup term at SS and a hold term at FF, both taken from the top's share:

.. list-table::
   :header-rows: 1

   * - direction
     - setup term at SS
     - hold term at FF
     - the top's share
   * - top to slice (slice inputs)
     - the latest top register launches 59 ps after the slice's reference (972.5 − 913.1 ps)
     - the earliest launches 51 ps before it (522.3 − 573.4 ps)
     - at most 541 ps of logic and wire after clock to output, and at least 26 ps, since a scan flop's clock to output at FF is about 25 ps and the input must not reach the slice before its reference (``-min 0``)
   * - slice to top (slice outputs)
     - the earliest top register captures 35 ps before the slice's reference (878.3 − 913.1 ps)
     - the latest captures 34 ps after it (606.9 − 573.4 ps)
     - at most 565 ps of logic and wire from the slice's pin to the register's input, and at least 34 ps plus the register's hold time less the 8 ps that the slice's ``-min 0`` output budget keeps after its reference

The terms span the top's whole tree, so they bound every boundary register. The first derivation took them from the clock stage of run T13, where the top's registers all arrived before the slices' mean at FF and the slice outputs needed no hold term. T17's tree reaches some of the top's registers 34 ps after it, so the top's side now needs a minimum delay in both directions.

The slice's constraints keep 695 ps and 636 ps, with ``-min 0``. The top's side is held to its share by flat timing, which times each path from the actual clock of its launching register, so the skew terms are inside its figures: it fails when the top's side of any functional port arrives later than the slice's budget allows, or at a slice input earlier than the slice's reference, or needs a slice output held longer than the budget keeps it, in any of the four placements. The top's own timing reads the slice through its timing model, which gives the slice's real delays rather than its budget, so the top's repair does not yet see these minimum delays. The per-port figures of each placement are in Partition boundary.

In mode ``shift`` the slice's scan pins face no register of the top. Each chain of a slice enters from one of the top's ``scan_in`` pins through the top's wires and buffers, and leaves through them to one of the top's ``scan_out`` pins (Scan and clock gating below). The 5,000 ps that the specification leaves outside the top's pins therefore lie outside the slice's pins too, and the top's wires and the slice share the rest of the cycle. The slice's side runs from its ``scan_in`` pin to the first flop's SI, or from the last flop's clock through QN to its ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - shift period
     - 10,000
   * - outside the top's pins
     - −5,000
   * - setup uncertainty
     - −35
   * - left for both sides
     - 4,965
   * - the top's side
     - −2,000
   * - the slice's side
     - 2,965
   * - the slice's side after the 5% derate (÷ 1.05)
     - 2,824

The top's side gets the larger share because its wires run from the north pins down the spine to each slice and have so far been timed only as placement estimates them, while the slice's side is routed. The slice's constraints therefore give ``scan_in`` an input delay and ``scan_out`` an output delay of 7,000 ps in ``shift``, and every other port keeps 5,000 ps. Both keep ``-min 0``, as the top's own pins do.

The skew terms come from the clock stage's figures above. At SS the top's reference is 11 ps after the slice's (974.7 − 963.6 ps), so a scan input spends 11 ps of the top's 2,000 and a scan output gains 11 ps. At FF the top's reference is 25 ps before the slice's (576.4 − 601.7 ps), so the top's wires must delay a scan input by at least 25 ps, and a scan output must not change before the hold uncertainty of 8 ps. The table gives both sides as flat timing measured them on T14's global route with R10 in all four placements (run records, Flat timing of T14's global route with R10). Those sessions take clocks as ideal and the top's wires as placement estimates them, so the skew terms are not in their figures.

.. list-table::
   :header-rows: 1

   * - pins
     - delay, max / min
     - the top's side at SS
     - the slice's side at SS
     - hold at FF
   * - ``scan_in``
     - 7,000 / 0 ps
     - 129 to 292 ps of 2,000
     - 329 to 408 ps of 2,965
     - the top's wires delay the input by 52 to 125 ps, against at least 25
   * - ``scan_out``
     - 7,000 / 0 ps
     - 120 to 351 ps of 2,000
     - 198 to 237 ps of 2,965
     - the slice's output changes at 49 ps or later, against 8

On R11's routed slice with these constraints, every path from a ``scan_in`` pin keeps at least 2,612 ps of setup slack at SS and 15.9 ps of hold slack at FF, and every path to a ``scan_out`` pin at least 2,744 ps and 34.9 ps. The north-west slice lies nearest the top's scan pins, so its inputs have the shortest wires and the least room at hold: 52 ps leave 27 ps over the skew. Flat timing holds the top's side to these figures in every placement, as it does for the functional ports.

Power
-----

Each level has its own grid. A slice uses M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top connects to them on M7 and adds M8 and M9 straps over the whole die, denser over the spine's SRAMs. The top's M9 straps are its supply pins.

For analysis the package feeds each rail through bumps on a 40 um grid. VDD bumps stand at (20 + 40i, 20 + 40j) um from the die's lower-left corner and VSS bumps 20 um further in x and y. Each bump is modelled under a 12 um pad whose square lies inside the die, which gives 120 VDD bumps and 105 VSS bumps on the 613.44 × 306.72 um die.

The top's M9 straps are vertical and 1.6 um wide, and each rail has one every 20 um: VDD straps are centred at x = 20 + 20k um and VSS straps 3.2 um east of them. One strap of each rail therefore passes under every bump of that rail. The spine gets a second set of straps midway between the first. Below them, the M8 straps are horizontal, 1.6 um wide, with a pair of VDD and VSS every 6.4 um, the densest that their spacing allows. M8 carries no signal at the top, and it spreads each slice's current from the M7 straps over the slice to the M9 straps: with pairs every 20 um, the drop at a slice's centre was 2.3 times as large in the grid analysis of run P1 (run records, the top's power grid and the drop at the slices). A bump feeds the grid at points 2 um apart along its own rail's strap, under its pad. These feed points are written from the top's grid into its sign-off configuration and checked against the grid, as Integration notes (Power and bumps) describes.

The static IR-drop limit of 2.5% per rail is shared between the levels, because their drops add. The top gets 2.0% (12.6 mV at 0.63 V) and a slice 0.5% (3.2 mV). The design review (DR-13) estimated about 1.6% at the top for about 160 mW, with the spine's SRAMs drawing about 2.3 times the average current density, and about 0.2% inside a slice. The top's IR-drop run loads each slice's supply pins with that slice's own workload power, SRAMs included.

.. list-table::
   :header-rows: 1

   * - macro
     - power at 850 MHz
     - at the top
     - in each slice
   * - ``fakeram_256x128``
     - 6 mW
     - 4 (24 mW)
     - 1 (6 mW)
   * - ``fakeram7_64x256``
     - 4 mW
     - none
     - 4 (16 mW)

The SRAMs together take 24 + 4 × 22 = 112 mW. SLVT cells stay at or below 28% of the cells at each level, with LVT and RVT used first.

Scan and clock gating
---------------------

Every flop is an SDFH scan flop, except the two flops of each reset synchronizer at the top. A slice receives its reset already synchronized, so every flop in it is a scan flop. The flow swaps each plain flop for its scan twin after synthesis. It finds the synchronizer flops by their connections, not by name, because synthesis renames the second stage: a first stage samples an asynchronous reset port, and a second stage samples a first.

Each level stitches 8 chains by placement. The flops are cut by equal counts into 8 strips across the edge that holds the scan pins, east in the slice and north at the top. Each chain runs from its ``scan_in`` pin out along one half of its strip and back along the other, so it starts and ends beside the pins. A slice's chains hold 1,909 flops each, 15,272 in all (R13), and the top's own chains 1,019 or 1,020 (T17). The top's own chains take its first 8 scan ports, and the other 32 pass straight to the slices, in the order given in the interface specification (Ports). Chains of one slice stay inside it, so the four placements keep one netlist.

SDFH has only the inverted output QN, so each stage of a chain inverts. ``make check-scan`` shifts patterns through every chain of a level's stitched netlist and checks what comes out.

Every register group of 16 bits or more that loads under one common enable sits behind a ``vtu_clock_gate``. The gate's test enable is ``scan_en`` or ``test_mode``, so every gate is open while you shift.
