R14 and T18: both levels again on the RTL of 075e22d
=====================================================

The slice's RTL changed for throughput in three commits. Commit 6ad95f0 gives each engine its own ray setup unit, commit f650938 lets a step that tests no voxel commit in its own lane at once, and commit 075e22d gives each engine three lanes. The throughput runs had read 0.454 voxel tests per engine per cycle at ``ENGINES`` = 3 and 0.964 on near-diagonal walks at ``ENGINES`` = 1. On the new RTL they read 1.107 to 1.142 at 1, 2 and 3 engines (Engines in the specification). The layouts of R13 and T17 came from the RTL before, so both levels are built again, with the flow of commit 075e22d: the slice as R14 and the top, on R14's views, as T18. The slice's runs use 8 threads. The top's trial used 4 up to its global route and 12 for its route stage.

Slice, R14
----------

The change adds 921 flops to the slice, almost all of them in the third lanes, and synthesis gives 76,762 cells, against 72,380 before. That leaves 1,238 cells under the size check of 78,000. Placement starts at 59% of the core, inside the floorplan check's window of 50% to 64% around the specification's 54%.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - time
   * - synthesis
     - 
     - 
     - 76,762
     - 202 s
   * - placement
     - +4.7
     - 0
     - 86,371
     - 1,908 s
   * - clock tree, built
     - -233.8
     - -51,812
     - 91,014
     - 
   * - clock stage, repaired
     - -41.0
     - -1,951
     - 99,372
     - 1,064 s
   * - global route, first
     - -172.7
     - -57,522
     - 99,374
     - 
   * - global route, repaired
     - +7.7
     - 0
     - 103,114
     - 3,778 s

::

   flow: clock: WNS -41.0 ps, TNS -1951.2 ps, SLVT 0 of 99372 cells
   flow: global_route: WNS 7.7 ps, TNS 0.0 ps, SLVT 0 of 103114 cells

The global route has no overflow, with 39.6% of the resources used and M2 at 61.0%, as R13's flow read on the RTL before (39.4% and 60.2%):

::

   M2              681223        415635           61.01%             0 /  0 /  0
   Total          3775979       1495951           39.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1041531 um

.. image:: images/vtu_slice_global_route_r14.png

The detailed route
------------------

The route stage restarted from the saved global route in the next session, with the flow of commit cc06ac8 (no flow file changed since 075e22d), at 8 threads. Its own global route, fresh on the repaired netlist, read WNS -338.1 ps before the detailed route (``route_global``), with no overflow and 40.5% of the resources. The detailed route then ended clean after 3 hours 5 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 0
     - 43,804
   * - 1
     - 6,776
   * - 2
     - 5,333
   * - 3
     - 187
   * - 4
     - 7
   * - 5 to 8
     - 4, 3, 3, 0

::

   [INFO DRT-0267] cpu time = 23:18:52, elapsed time = 03:04:46, memory = 32290.26 (MB), peak = 35880.88 (MB)
   flow: detailed routing left 0 violations
   flow: openroad vtu_slice/route.tcl peak 35.04 GB in 11675 s

Passes 0 to 2 took 45 to 60 minutes each, most of their violations end-of-line keep-outs on M2 (1,932 of 5,333 after pass 2). The routed wires total 882,923 um with 1,191,796 vias.

The routed extraction reads about what the route stage's global route read, not what the global-route stage read:

::

   flow: eco_before: WNS -348.5 ps, TNS -33035.3 ps, SLVT 0 of 103114 cells

The worst paths cross the slice on long buffered nets. On ``claim_slot[1]_reg`` to ``claim_owner_ready_reg`` the net from ``place13671`` (BUFx5) to ``place13670``, 160 um to the east, carries 31.1 fF on the global-route stage's route and 51 fF once routed, and its load sees 730.9 ps of slew. The global-route stage times the nets that its own repair changed on the placement's estimate, and the route stage routes every net again on a netlist 3,740 cells larger, so the long nets that the new route lengthens are first seen in the extraction. The ECO rounds exist for this, as in R13.

The first ECO round
-------------------

The round (``flow/vtu_slice/eco.tcl``, 627 s, 4.3 GB) split 82 clock nets whose sinks saw more than 60 ps of slew, repaired 117 slew and 4 capacitance misses with 80 buffers, and took setup from -348.5 ps at 857 endpoints to -1.5 ps at one endpoint on the extraction and the placement estimate of new nets, by 267 threshold-voltage swaps, 29 upsizes, 26 pin swaps and 4 clones. Hold repair placed 921 buffers for 1,008 endpoints at FF and left +8.7 ps, and one delay cell went to the register input that was still below 10 ps:

::

   final |       0 |     296 |        0 |      4 |    26 |    +0.0% |   -1.484 |    -2495.6 |       -1.5 |      1 | leaf_equal_reg/D
   final |       0 |     921 |            0 |    +0.5% |   8.726 |   0.000 | fill_in_valid_reg/D
   flow: eco: 3889 nets changed
   flow: eco: wires of 99792 nets removed

As the round's script says, it takes every signal wire off and leaves the level to be routed anew on the new global route, so ``eco_route`` is a whole detailed route of about three hours. It was not started in this session, since it could not end before the session's landing. The next run starts from ``eco.odb``.

The round's route and the second round
--------------------------------------

``eco_route`` ran in the next session from ``eco.odb`` (flow of commit 067760e, 8 threads) and routed every net anew on the round's global route, clean after 6 passes in 2 hours 25 minutes:

::

   [INFO DRT-0199]   Number of violations = 44248.
   [INFO DRT-0199]   Number of violations = 6479.
   [INFO DRT-0199]   Number of violations = 5288.
   [INFO DRT-0199]   Number of violations = 159.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   flow: openroad vtu_slice/eco_route.tcl peak 34.03 GB in 9038 s

Its extraction read -70.0 ps, against the round's estimate of -1.5 ps, on the same long path as before (``claim_slot[1]_reg`` to ``claim_owner_ready_reg``), and -48.6 ps from an engine lane's status into ``lower_equal_reg``. The second round (``flow/lib/eco2.tcl``) then moved 14 slow clock sinks onto nearby nets of their gates, drove 173 slow inputs through repeaters, and repaired setup and hold on the extraction with the new nets estimated:

::

   flow: eco2_before: WNS -70.0 ps, TNS -1343.7 ps, SLVT 271 of 104814 cells
   flow: eco: 173 repeaters for inputs over 288 ps of slew
   flow: eco2_repaired: WNS 10.9 ps, TNS 0.0 ps, SLVT 314 of 105509 cells
   flow: eco2_estimated: hold WNS 10.0 ps

Its first run stopped in legalization:

::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0035]  wire29295
   [ERROR DPL-0036] Detailed placement failed.

``wire29295`` is a BUFx3 that slew repair put beside its driver ``place11757`` in the slice's top row, at (182.3, 132.8) um, to drive six leaf-tag registers 110 um to the west. The legalizer found no free site for it, with a site kept free either side, within its default window of 27 um. The round's legalization (``eco_legalize_padded`` in ``flow/lib/eco_measured.tcl``) now tries again within 60 um where the default window fails, and names any new cell that stands on a macro (none here). The second try placed every cell, ``wire29295`` 40 um from where repair put it, and the round changed 1,346 nets and took the wires off the 651 of them that had any.

The route of the changed nets (``eco2_route``) took the wires off the 703 nets within 5 um of each pin that stopped it, as the stage does, and stopped twice with DRT-1231 at pins of untouched registers beside them:

::

   [ERROR DRT-1231] Pin hit_in_mask\[401\]_reg/SE does not have access point
   flow: eco2: no access point at hit_in_mask\[401\]_reg/SE
   [INFO DRT-0199]   Number of violations = 9479.
   [INFO DRT-0199]   Number of violations = 1883.
   [ERROR DRT-1231] Pin g_engine\[0\].u_engine.g_lane\[0\].u_lane.mask\[42\]_reg/D does not have access point
   [ERROR DRT-1231] Pin claim_pick_ray\[4\]_reg/SI does not have access point

The first attempt stopped in its first pass after 10 minutes, the second in its third pass after 85 minutes. The third, with all three pins and the wires of 1,871 nets round them off, went from 12,994 violations after its first pass to 2,044 after its second and stopped in its third, at a fourth pin:

::

   [ERROR DRT-1231] Pin u_leaf_cache.g_slot\[55\].value_entry\[0\]_reg/SE does not have access point
   flow: eco2: routing every net, log in build/vtu_slice/eco2_route_every.log

After three stopped attempts the stage routes every net on its guides. The four pins are named in ``flow/vtu_slice/eco2_stop_pins.tcl``, so that any rebuild starts with them. The stage keeps its stops with the checksum of ``eco2.odb``, so the next run on this database went straight to the route of every net. The stop-pin lists of R13 and T17 name pins of those layouts only and are kept in ``flow/retired/`` (commit d841bfe).

The route of every net and the third round
------------------------------------------

The route of every net ran in the next session (flow of commit c831dc0, 8 threads) and was clean after 8 passes:

::

   [INFO DRT-0199]   Number of violations = 44771.
   [INFO DRT-0199]   Number of violations = 7165.
   [INFO DRT-0199]   Number of violations = 5314.
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   flow: openroad vtu_slice/eco2_route.tcl peak 33.49 GB in 8709 s

Its extraction took back what the round had estimated (+10.9 ps of setup, +10.0 ps of hold at FF), as R10's route of every net did:

.. list-table::
   :header-rows: 1

   * - check
     - second round's estimate
     - after the route of every net
   * - setup at SS
     - +10.9 ps
     - -27.7 ps, TNS -209.3 ps, 27 endpoints below 2 ps
   * - hold at FF
     - +10.0 ps
     - -13.7 ps, 4 endpoints below 0 ps, 37 below 6 ps

The worst setup path runs from ``arrive_valid_reg`` to ``u_ray_store.next_free[2]_reg``, its last two gates driving 26.0 and 17.3 fF of wire with 135 ps of slew, and its launch clock arrives 125 ps after the capture clock. 24 of the 27 endpoints are the miss unit's ``lower_match`` registers. The hold misses are at scan inputs of leaf-tag registers in slots 56 and 50 and at two write-data pins of the leaf-mask SRAMs. Slot 56's capture clock reaches its registers through ``eco_clkbuf_14923757``, a buffer that the second round placed beside its sinks, whose input wire takes 80.9 ps at FF, so its registers are clocked about 55 ps after slot 53's, which launch into them through one HB2xp67 of the slowest voltage:

::

   2   35.6    9.8   17.0  316.4 ^ clkbuf_2_1__f_u_leaf_cache.g_slot[56].u_tag_gate.clk_gated/Y (BUFx12_ASAP7_75t_L)
   4   18.5   22.3   80.9  397.3 ^ eco_clkbuf_14923757/Y (BUFx8_ASAP7_75t_L)
                           -13.7   slack (VIOLATED)

``eco_vt`` then stopped in the timer after its first swap (signal 6 in ``sta::Properties::getProperty`` on a ``PathEnd``), because the library's stage walked the paths it had found before the swap. The top's copy of the stage had met and mended this on T16. A threshold voltage alone cannot give 14 ps of hold on a path of one flop and one delay cell, so the slice now runs the top's third round as well (commit a4f67f4): ``flow/lib/eco3.tcl`` resizes the cells of each short hold path on the extraction, moves repeaters to the middle of long routed wires and routes only the changed nets, and the one ``eco_vt`` of both levels speeds up failing setup paths by a faster voltage before it mends hold by a slower one. The round resized 5 cells and moved 5 repeaters:

::

   flow: eco: hold25310 HB2xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_R for u_leaf_cache.g_slot[56].tag_entry[24]_reg/SI, hold 7.1 ps, setup 956.4 ps
   flow: eco: hold21400 HB2xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L for u_leaf_cache.g_slot[56].tag_entry[8]_reg/SI, hold 6.0 ps, setup 966.9 ps
   flow: eco: place10604 BUFx2_ASAP7_75t_R to HB1xp67_ASAP7_75t_SL for u_leaf_cache.u_high.u_macro/wd_in[149], hold 9.6 ps, setup 358.5 ps
   flow: eco3_resized: hold WNS 1.1 ps
   flow: eco: 5 repeaters moved and 1 added at the middle of their input wires
   flow: eco: 19 nets changed

Its report after the moves (``eco3_changed``, -1,527.4 ps) times the moved repeaters' nets on their old extracted wires, so it says nothing of the result, which ``eco_vt`` extracts anew.

The route of the 19 changed nets stopped in its first pass with DRT-1231 at a pin 45 um from the nearest changed cell, on a net that the round did not touch:

::

   [ERROR DRT-1231] Pin u_leaf_cache.g_slot\[25\].tag_entry\[22\]_reg/D does not have access point

The second attempt took the wires off the 823 nets within 5 um of that pin and routed clean after 7 passes in 1 hour 38 minutes (peak 36.1 GB), so the stage took 2 hours 7 minutes in all:

::

   [INFO DRT-0199]   Number of violations = 3282.
   [INFO DRT-0199]   Number of violations = 1370.
   [INFO DRT-0199]   Number of violations = 1317.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   flow: openroad vtu_slice/eco3_route.tcl peak 35.28 GB in 7629 s

The stop pin is kept with the checksum of ``eco3.odb`` in the build folder only. Naming it in a committed list now would change the stage's stamp and route R14 again, so a rebuild from the start stops there once and tries again by itself.

``eco_vt`` then read the new extraction. Its setup step sped up 16 cells by one threshold voltage on the paths to ``u_ray_store.next_free[2]``, ``lower_match[25]`` (which the other ``lower_match`` paths share) and a leaf-slot clock gate's enable, and its hold step slowed 45 cells (launching registers, and gates before the leaf-mask SRAMs' write-data pins) where the paths through them keep 40 ps of setup:

::

   flow: eco_vt: u_ray_store.next_free[2]_reg/D setup -28.2 to 3.6 ps
   flow: eco_vt: u_miss_unit.lower_match[25]_reg/D setup -15.4 to 3.2 ps
   flow: eco_vt: u_leaf_cache.g_slot[38].u_tag_gate.u_icg/ENA setup -5.2 to 4.7 ps
   flow: eco_vt: 45 cells swapped, hold WNS 5.1 ps

The stage's own worst setup figure after its swaps read -1,651.2 ps, as the third round's report after its moves had read -1,527.4 ps. A new session on the final database and its extraction, with both corners, reads +3.2 ps of setup at SS and +5.1 ps of hold at FF, and the final stage alone reads the same setup:

::

   flow: final: WNS 3.2 ps, TNS 0.0 ps, SLVT 1616 of 511707 cells
   u_miss_unit.lower_match[25]_reg/D (SDFHx1_ASAP7_75t_L) 1645.88 1642.67    3.21 (MET)
   u_leaf_cache.u_low.u_macro/wd_in[28] (fakeram7_64x256)  427.01  432.07    5.06 (MET)

The cause of the stale figure inside the stage was not read. The stage's decisions use the slack of each endpoint, found again after each swap, and the result is judged only in new sessions.

The final slice (``make LEVEL=vtu_slice IMAGE_STAGE=final image``, scaled to 1,000 pixels):

.. image:: images/vtu_slice_final_r14.png

Top, T18 trial on R14's clock-stage views
-----------------------------------------

The top's flow now times the slice in every stage that repairs timing, from the clock tree to ``eco_vt``, by a model held to the slice's port budgets (``flow/vtu/budget_model.tcl``), so that its repair sees the minimum delays that flat timing holds its side to. The final stage and sign-off keep the slice's real view. To judge the model before the slice is routed, the top ran to its global route on views written from R14's clock stage (``SLICE_VIEW_STAGE=clock``). Those views estimate the slice's wires from placement, so the top's figures here are a trial and not T18's result.

::

   budget_model: slow corner, reference 478.8 ps behind the clock pin
   budget_model: input setup at least -32.8 ps, output clock to output at least 983.8 ps
   budget_model: fast corner, reference 297.0 ps behind the clock pin
   budget_model: input hold at least 289.0 ps, output clock to output at most 305.0 ps

The models move 794 input constraints and 378 output tables of each corner. Placement read +17.3 ps with 39,035 cells. The clock stage balanced the top's registers to 954.5 to 992.0 ps at SS and 562.8 to 589.7 ps at FF, against the slices' 952.9 to 959.3 ps and 596.9 to 602.3 ps with their insertion, and ended at -72.7 ps with 47,362 cells. Its hold repair, which keeps 40 ps of setup, found 4,998 endpoints short at FF and placed 7 buffers.

The global-route stage read -1,226.2 ps on its first route, on a net of node fetch's read pointer that fans out to the per-slice fill copies (3,240 ps of slew at ``fill_data[107]_reg/D``, before repair), the path class that T16's route stage showed. After repair it read:

::

   flow: global_route_first: WNS -1226.2 ps, TNS -20806.8 ps, SLVT 0 of 47366 cells
   flow: global_route: WNS -74.5 ps, TNS -411.0 ps, SLVT 0 of 49155 cells

The route had no overflow (18.1% of the resources). Its hold repair keeps 10 ps of setup and stopped with 1,861 endpoints short on the global route's wires, after one buffer (RSZ-0064). A probe of the saved database with the budget models, on placement wires at FF, split the short endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - slice inputs, all at ``u_slice_se`` (``fill_data``, ``fill_slot``, ``fill_word``)
     - 53
     - -5.0
   * - the top's own registers (scan inputs behind the root table and the clock divider's phase, the upper cache's lanes)
     - 59
     - -111.8

So the budget model asks little of the boundary at this stage: the clock stage had already balanced the top's boundary registers to the slices' reference, and only one slice's fill ports fall short, by 5 ps. The top's own hold misses are the classes that its later ECO rounds mend.

The trial's route stage
~~~~~~~~~~~~~~~~~~~~~~~

With the slice's ``eco_route`` left for the next session, the machine was free for the top's route stage on the same trial database (``SLICE_VIEW_STAGE=clock``). Its first attempt stopped after its fresh global route, which the route stage makes on the netlist that the global-route stage's repair left:

::

   M2             1053805        197066           18.70%             3 /  0 /  5
   Total          5931644       1159597           19.55%             8 /  5 / 23
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The 23 overflows lie in 9 gcells, at the south-east corner of ``u_slice_nw`` (a gcell with no capacity left beside the abstract, 13 nets of the hit and ray corridors on it) and at the pins of the upper-cache SRAMs ``g_bank[0]`` and ``g_bank[2]``. The global-route stage had none. The top now has a route stage of its own (``flow/vtu/route.tcl``, commit 4415dc4) that allows the fresh route up to 100 overflows, which the detailed router clears, and stops on more. The slice keeps ``flow/lib/route.tcl``, whose bytes its route stamp hashes, so the two scripts share their detailed-route part as a copy.

The second attempt, at 12 threads, passed its global route (22 overflows counted in the congestion report) and read:

::

   flow: route_global: 22 overflows in build/vtu/route_congestion.rpt
   flow: route_global: WNS -1140.0 ps, TNS -93426.4 ps, SLVT 0 of 49155 cells

The worst paths are T16's class again: node fetch's miss counter and read pointer reach the tracked-request and fill registers through ``place5652`` (BUFx6f), which drives 58 loads. The global-route stage timed that net on the placement's estimate, 28.1 fF of wire, because its repair had changed it, and the fresh route gives it about 84 fF (1,483.6 ps of slew at its far load). T16's route stage read the same class, and its routed extraction came out at -144.4 ps. The global-route stage's figure therefore does not show the top's timing after its route, and the top's ECO rounds on the routed extraction carry the repair, as in T16 and T17.

The detailed route went from 17,479 violations after its first pass to 3,484, 2,689, 193, 66, 41 and 41 after the next six, in 1 hour 45 minutes at 12 threads, with a peak of 26.0 GB. It was stopped there, with 41 violations left, so that this record could land. No routed database or extraction of the trial exists.

Probes of the route stage's global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's figures moved with the session more than with the netlist, so the trial's saved global route (``global_route.odb``, on the clock-stage views) was routed globally afresh in probe sessions, with the route stage's layers, adjustment and 30 congestion iterations, and timed on the new routes at SS with the budget models:

.. list-table::
   :header-rows: 1

   * - fresh global route
     - threads
     - WNS (ps)
     - TNS (ps)
     - overflow
     - nets with guides over 3 x HPWL + 40 um
   * - the route stage of the trial
     - 12
     - -1,140.0
     - -93,426
     - 22
     - not counted
   * - plain, both corners loaded, no wire estimate before it
     - 4
     - -315.7
     - -1,540
     - 0
     - not counted
   * - plain, slow corner, slacks on the placement's estimate before it
     - 4
     - -353.1
     - -4,702
     - 0
     - 84
   * - ``-critical_nets_percentage 30``
     - 4
     - -1,346.8
     - -154,457
     - 24
     - 264
   * - ``-resistance_aware``
     - 4
     - -23.5
     - -107
     - 0
     - 81
   * - ``-resistance_aware``
     - 6
     - -23.5
     - -107
     - 0
     - 81

The plain route's worst paths run through nets that the router sends round the upper SRAM block. ``net5973`` (``place5973``, BUFx5) joins two fill copies 104 um apart on one vertical line at x = 269 to 271 um, and its guides span the whole spine, x = 266 to 348 um and y = 34 to 261 um, 253 of its 405 guides on M2 and 119 on M3. The loads of such nets see 800 to 1,100 ps of wire delay:

::

   place5973/Y (BUFx5_ASAP7_75t_R)     fanout 2, 104.8 fF
   fill_data[90]_reg/D                 slew 3272.9 ps, wire 1093.7 ps

Routed with ``-resistance_aware``, the router weighs each net's resistance by its slack, and the same netlist read -23.5 ps at both thread counts, with no overflow. The remaining long guides are the upper SRAMs' read-data nets, whose slack the route keeps. The top's route stage now routes so, after a wire estimate and the constraints on the tree (``flow/vtu/route.tcl``). That stage's global-route part, run alone on the trial's database at 4 threads, read the same:

::

   Total          5931644       1075603           18.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 707457 um
   flow: route_global: 0 overflows in /var/cache/vtu-build/t18_probe/b2/vtu/route_congestion.rpt
   flow: route_global: WNS -23.5 ps, TNS -106.6 ps, SLVT 0 of 49155 cells

The trial's plain route had 757,806 um of wire.

A second idea, repeated repair on fresh routes, was tried first and failed. Three rounds of the global-route stage's repair (slew, setup and hold), each followed by a fresh plain route of the whole level, read -315.7, -951.6 and -980.2 ps with hold at FF -37.7, -56.5 and -223.3 ps: each fresh route gives other nets detours, and the repair's new nets take some of them. The first attempt of that probe stopped with signal 8 in the legalizer's ``pointOffMacro``, called by ``insert_buffer`` before any ``detailed_placement`` in the session.

The slice's sign-off run
------------------------

The whole run (``signoff run signoff/vtu_slice.toml --record -j 8``, flow of commit a4f67f4) fails two checks, ``clocks`` and ``rtl``, and its row is in ``runs/signoff.csv``:

::

   SIGNOFF FAIL vtu_slice (not signed off): 25 passed; failed: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   FAIL  clocks       5 of 10 items passed, 1870 s
           fail port_skew/func/SS/clk: 0.090387 ns (at most 0.0588), hit_out_data[13]_reg/CLK at 0.61, mean 0.5196; 10 of 592 port registers over
           fail slew/func/TT: 76.092 ps (at most 60), u_leaf_cache.g_slot[46].tag_entry[10]_reg/CLK; 4 of 16193 pins over
           fail port_skew/func/TT/clk: 0.065293 ns (at most 0.0588), hit_out_data[13]_reg/CLK at 0.4502, mean 0.3849; 6 of 592 port registers over
           fail port_skew/func/FF/clk: 0.060797 ns (at most 0.0588), flush_in_reg/CLK at 0.3707, mean 0.3099; 5 of 592 port registers over

   PASS  slack        36 of 36 items passed, 1235 s
   PASS  electrical   13 of 13 items passed, 1233 s
   PASS  ir           2 of 2 items passed, 1256 s
   FAIL  rtl          3 of 6 items passed, 1211 s
           fail outputs: 1 of 190 outputs differ from the RTL: ray_in_credit
           fail registers: 10165 of 16180 registers' next states differ from the RTL: first_test, g_engine[0].u_engine.g_lane[0].u_lane.mask[0], ...
           fail macros: 220 of 1199 macro inputs differ from the RTL: u_ray_store.u_sram_b.u_macro/wd_in[0], ...
           note: 47 registers of the RTL have no partner: u_miss_unit.fill_count[1], u_miss_unit.fill_count[0], u_miss_unit.head_wait[0], g_engine[0].u_engine.walking[1], g_engine[0].u_engine.walking[0] and 42 more
           note: 36 registers of the final netlist have no partner: g_engine[0].u_engine.g_lane[1].u_lane.empty_reg, g_engine[0].u_engine.g_lane[1].u_lane.finished_miss_reg, ... and 31 more

Setup is +3.2 ps at SS and hold +5.1 ps at FF in ``func``, and the static drop 0.34% on VDD and 0.32% on VSS against the slice's 0.5%. The same run's gate-level simulation passes all 20 of its runs, and ``equiv``, which compares the final netlist with the synthesized one, passes, so the final netlist is the synthesized one. The ``rtl`` check compares it with the RTL register by register, and it had not run on the RTL of 075e22d before: CI runs only the lock, design and bench checks. The registers without a partner are the first lead, since a register that the check cannot pair reads as a free input to everything it feeds, but the cause has not been read. The miss stands in ``signoff/pending`` under ``vtu_slice:rtl``. No ECO round judges port skew, and the third round's move of clock buffers to their sinks left the buffers of the slow pins, whose sinks spread over 80 to 111 um; the clock paths of the skewed port registers have not been read. Both clock misses stand in ``signoff/pending`` too.

What was not run
----------------


- The views check (``make check-views``) and the project's own checks on R14 (floorplan, scan, Vt share), and the count of the final netlist's cells.
- The cause of the ``rtl`` miss.
- T18 on R14's final views: the final abstract differs from the clock stage's, which the trial used, so T18 starts again at its floorplan. It was started and has no result. The top's sign-off run and flat timing of the pair have not run.
