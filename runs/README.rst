Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 35 ps setup uncertainty, scan flops and clock gates in, ideal clocks and placement parasitics, against 1,176 ps. Overflow is the total of the global route on the placed database. Hold, DRC and routed figures appear once the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - S1
     - ``vtu_slice``, ENGINES = 2
     - working tree of 20:30, before b8707d3
     - placement
     - -262.6
     - -447,120
     - not run
     - not recorded
     - not run
     - 85,115 (synthesis)
     - 18,874 (synthesis, with SRAMs)
     - `slice_place_s1.rst`_
   * - E
     - ``vtu_slice`` at ENGINES = 1, 2, 3
     - working tree of 20:50
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 72,471 / 85,115 / 97,230
     - 17,315 / 18,874 / 20,432
     - `engines.rst`_
   * - S2
     - ``vtu_slice``, ENGINES = 1
     - working tree of 21:48, between b8707d3 and 6cd8faf
     - placement and global route
     - -17.1
     - -18.5
     - not run
     - 687
     - not run
     - 77,240 (synthesis), 78,642 placed
     - 19,688 placed cells with SRAMs, 56% of 34,978
     - `slice_place_s2.rst`_
   * - T1
     - ``vtu``
     - working tree of 21:36, between 6af28f2 and b8707d3
     - placement and global route
     - -54.3
     - -1,202
     - not run
     - 1,047
     - not run
     - 30,810 (synthesis)
     - 154,974 with slices, 56% of 279,678
     - `top_place_t1.rst`_
   * - T2
     - ``vtu``
     - 6cd8faf
     - placement and global route
     - -51.4
     - -986
     - not run
     - 0
     - not run
     - 30,810 (synthesis), 46,760 placed
     - 155,006 with slices, 56% of 279,678
     - `top_place_t2.rst`_
   * - S3
     - ``vtu_slice``, ENGINES = 1
     - 6cd8faf
     - placement and global route
     - -39.8
     - -2,269
     - not run
     - 291
     - not run
     - 77,240 (synthesis), 82,121 placed
     - 19,711 placed cells with SRAMs, 56% of 34,978
     - `slice_place_s3.rst`_

   * - S4
     - ``vtu_slice``, ENGINES = 1
     - 6cd8faf (slice), flow b10a75d
     - placement and global route
     - -41.5
     - -3,697
     - not run
     - 0
     - not run
     - 77,240 (synthesis), 82,644 placed
     - 19,747 placed cells with SRAMs, 56% of 34,958
     - `slice_place_s4.rst`_
   * - T3
     - ``vtu``
     - 5d39cc1, flow b10a75d
     - placement and global route
     - -10.1
     - -116
     - not run
     - 0
     - not run
     - 31,366 (synthesis), 39,552 placed
     - 154,386 with slices, 83% of the core
     - `top_place_t3.rst`_

   * - C1
     - ``vtu_slice``
     - 6cd8faf (slice), flow b10a75d and 6c9bdaa
     - clock tree and repair
     - -214.0
     - -97,328
     - -32.4
     - 
     - not run
     - 95,948 placed
     - 
     - `slice_clock_c1.rst`_
   * - R1
     - ``vtu_slice``
     - 6cd8faf (slice), flow 6c9bdaa
     - global route; detailed route stopped
     - -1,154 (global route)
     - 
     - not run
     - 0
     - 70,730 after the first pass
     - 96,406 placed
     - 21,529 with SRAMs, 62% of the core
     - `slice_route_r1.rst`_
   * - T4
     - ``vtu``
     - 5d39cc1, flow b10a75d
     - clock tree and repair, global route
     - -524.4
     - -156,633
     - -192.5
     - 0
     - not run
     - 47,564 placed
     - 
     - `top_clock_t4.rst`_

   * - S5
     - ``vtu_slice``
     - 6c9bdaa, flow b6170b7
     - placement and global route
     - +1.2
     - 0
     - not run
     - 0
     - not run
     - 72,380 (synthesis), 81,673 placed
     - 19,575 placed cells, 56% of the core
     - `slice_clock_c2.rst`_
   * - C2
     - ``vtu_slice``
     - 6c9bdaa, flow b6170b7 and the next commit
     - clock tree and repair, global route
     - -30.7 (clock), -898.6 (global route)
     - -1,667 (clock)
     - -78.3 (scan-enable pins only)
     - 0
     - not run
     - 93,708 placed
     - 21,333 placed cells, 61% of the core
     - `slice_clock_c2.rst`_

   * - C3
     - ``vtu_slice``
     - 6c9bdaa, flow 5132d1f
     - placement, clock tree, global route
     - -105.8 (placed), -116.7 (clock), -161.3 (global route)
     - -38,590 (global route)
     - -95 (scan-enable pins only)
     - 0
     - not run
     - 96,100 placed
     - 
     - `slice_clock_c2.rst`_
   * - C4
     - ``vtu_slice``
     - 6c9bdaa, flow of the next commit
     - clock tree, global route
     - -116.7 (clock), -103.9 (global route)
     - -22,748 (global route)
     - -95.4 (scan-enable pins only)
     - 0
     - not run
     - 98,152 placed
     - 
     - `slice_clock_c2.rst`_

   * - T5
     - ``vtu``
     - 6c9bdaa, flow 9a34584
     - placement and global route
     - +18.0
     - 0
     - not run
     - 0
     - not run
     - 28,733 (synthesis), 37,614 placed
     - 
     - `top_place_t5.rst`_

   * - T6
     - ``vtu``
     - 6c9bdaa, flow e5ed170
     - clock tree and repair
     - -122.6
     - -721.5
     - -48.9 (scan-enable pins only)
     - 
     - not run
     - 45,325 placed
     - 
     - `top_clock_t6.rst`_

   * - R2
     - ``vtu_slice``
     - 6c9bdaa, flow 89aa52f
     - detailed route; stopped in the fill
     - 
     - 
     - 
     - 0
     - 0 after 88 minutes
     - 98,152 placed
     - 
     - `slice_route_r2.rst`_

   * - R3
     - ``vtu_slice``
     - 6c9bdaa, flow 89aa52f and 6e2aaf4
     - detailed route, extraction, GDS, whole sign-off run
     - -145.9 (extracted; +88.9 first read without the wires)
     - -51,737
     - -63.7 at FF, 844 endpoints
     - 0
     - 0 (router); sign-off DRC passed
     - 539,972 with fillers
     - 21,476 placed cells, 61% of the core
     - `slice_route_r3.rst`_, `slice_signoff_r3.rst`_

   * - E1
     - ``vtu_slice``
     - 6c9bdaa, flow 98422c8
     - timing ECO on R3, incremental detailed route; stopped
     - +6.4 estimated after repair
     - 
     - 4,351 hold buffers
     - 
     - 3.3 million at 90% of the first pass
     - 98,152 before, about 102,700 after
     - 
     - `slice_eco_e1.rst`_

   * - T7
     - ``vtu``
     - d787a6a
     - placement, clock tree, global and detailed route, extraction, GDS, whole sign-off run
     - -342.2 (extracted); -277.6 at the global route
     - -16,222
     - see the sign-off record
     - 0
     - 1 (router, M3 spacing at a VSS strap)
     - 43,599 before routing
     - 
     - `top_route_t7.rst`_

   * - G1
     - ``vtu_slice``
     - d787a6a, flow of 0a88848 with its first hold-repair bound
     - global route with timing repair; stopped in hold repair
     - +10.1 after setup repair
     - 
     - -13.1 (one scan input), TNS -23.8, no gain over 940 moves
     - 0
     - not run
     - 94,316 before the repair
     - 
     - `slice_route_r4.rst`_

   * - R4
     - ``vtu_slice``
     - d787a6a, flow 0a88848
     - rebuilt from synthesis: placement, clock tree, global route with repair, detailed route, extraction, GDS, whole sign-off run
     - -148.0 (extracted); +10.1 after the global route's repair, -68.6 on the second global route
     - -6,968
     - -35.9 at FF, 96 endpoints (sign-off)
     - 0
     - 0 (router); sign-off DRC passed
     - 97,441 without fill and taps
     - 21,443 placed cells, 61% of the core
     - `slice_route_r4.rst`_, `slice_signoff_r4.rst`_

   * - T8
     - ``vtu``
     - d787a6a, flow 0a88848
     - rebuilt from synthesis on R4's views: placement, clock tree, global route with repair, detailed route, extraction, GDS, whole sign-off run
     - -114.4 (extracted); -39.0 after the global route's repair
     - -1,859
     - see the sign-off record
     - 0
     - 0 (router)
     - 45,357 without fill and taps
     - 
     - `top_route_t8.rst`_, `top_signoff_t8.rst`_, `flat_timing_t8.rst`_

   * - E3
     - ``vtu_slice``
     - d787a6a, flow 0a88848
     - timing ECO on R4, incremental global route; detailed route stopped at 10% of its first pass
     - +10.1 estimated after repair
     - 
     - +10.0 estimated, 847 hold buffers
     - 
     - 0 at 10% of the first pass
     - 97,441 before, 98,422 after
     - 
     - `slice_eco_e3.rst`_

   * - E4
     - ``vtu_slice``
     - d787a6a, flow e92b977
     - the ECO of R5 routed with only the changed nets' wires removed; stopped at 30% of the first pass
     - 
     - 
     - 
     - 
     - 1,660,091 at 30% of the first pass, 38.5 GB
     - 
     - 
     - `slice_route_r5.rst`_

   * - R5
     - ``vtu_slice``
     - d787a6a, flow bfea7ab (every wire rerouted after the ECO)
     - rebuilt from synthesis with make: as R4 through the detailed route, then the timing ECO, a detailed route of every net, extraction, GDS, views; a whole sign-off run (OPEN: slack, clocks, electrical)
     - -34.0 (extracted, sign-off), 46 endpoints; -148.0 before the ECO
     - -319
     - -37.7 at FF, 32 endpoints (sign-off)
     - 0
     - 0 (router); sign-off DRC passes
     - 98,422 without fill and taps
     - 13,788 cells (sign-off)
     - `slice_route_r5.rst`_, `slice_signoff_r5.rst`_

   * - T9
     - ``vtu``
     - d787a6a, flow 1d7c144
     - synthesis to the clock tree on R5's final views, balanced to the slices' mean register arrival; global-route stage stopped in its hold repair
     - +1.4 after the clock stage; -183.7 on the first global route, -13.8 after its setup repair
     - 0 after the clock stage
     - 17 hold buffers in the clock stage
     - 
     - not run
     - 42,937 after the clock stage
     - 
     - `top_clock_t9.rst`_
   * - R6
     - ``vtu_slice``
     - d787a6a, working tree of 12:40 (ECO margins, not kept)
     - R5's routed database: the timing ECO with 40 ps setup and 15 ps hold margins (43 ps hold uncertainty at the SRAMs), a detailed route of every net, extraction, GDS
     - -384.5 (final stage's extraction), TNS -53.9 ns: a hold buffer on the ray store's write-data fanout
     - -53,940
     - 2,588 hold buffers
     - 0
     - 0 (router); sign-off not run
     - 
     - 
     - `slice_eco_r6.rst`_
   * - T10
     - ``vtu``
     - d787a6a, working tree of 11:05 to 12:35 (two trials of the clock stage, not kept)
     - T9's placement, clock stage with three more balancing rounds on the global route's wires; stopped in the stage's hold repair
     - -116.8 (T10a) and -19.5 (T10b) after the stage's setup repair, on the global route's wires
     - 
     - -151.1 at 3,883 endpoints (T10a), -121.5 at 3,640 (T10b) before hold repair
     - 
     - not run
     - 
     - 
     - `top_clock_t10.rst`_
   * - T11
     - ``vtu``
     - d787a6a, flow cb9d2c7 (clock to detailed route; the final stage and GDS unchanged at d4aeafb)
     - T9's placement, clock stage with the chains joined in order of place, global route, detailed route, final stage and GDS; whole sign-off run; the ECO (T11e) killed for want of memory in its route
     - +1.8 after the clock stage; -73.4 on the first global route, +11.0 after its repair; -10.5 extracted (sign-off: -10.5 at 9 endpoints)
     - -72.9 extracted
     - sign-off: -37.0 at FF on 318 endpoints, -28.1 at SS, -32.2 at TT
     - 0
     - 0 after detailed routing; sign-off DRC passes
     - 44,111 placed cells
     - 
     - `top_route_t11.rst`_, `top_signoff_t11.rst`_, `flat_timing_t11.rst`_
   * - P1
     - ``vtu``
     - d787a6a, scratch floorplan with slice views of the clock stage
     - power grid only, six grids analysed with OpenROAD's drop analysis
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - `top_grid_p1.rst`_
   * - R7
     - ``vtu_slice``
     - d787a6a, flow 0cab5cb
     - the whole slice rebuilt by ``make signoff`` from an empty build folder on a new machine, with the mend step in the ECO (no cell inserted), to GDS and views
     - -34.0 extracted, as R5 (sign-off timing checks: -34.0 at 46 endpoints)
     - -319.2 extracted
     - sign-off: -37.7 at FF on 32 endpoints, as R5
     - 
     - 0 after the route and the ECO route
     - as R5
     - 
     - `slice_route_r7.rst`_
   * - T12
     - ``vtu``
     - d787a6a, flow 7fc7201 (run from e4c3460)
     - rebuilt by ``make signoff`` on R7's views with M8 pairs every 6.4 um, to GDS, with the ECO's mend step; a whole sign-off run (FAIL only on the IR rows to remove and the recorded hold figure; OPEN: slack, electrical, levels), flat timing and the own checks
     - -13.4 (sign-off), 105 endpoints; +11.0 after the global route's repair, -10.7 before the ECO
     - -793 (sign-off)
     - sign-off: -5.2 at FF on 9 endpoints, met at TT and SS
     - 0
     - 0 after the route and the ECO route; sign-off DRC passes
     - 44,111 before the ECO; 39,249 in the final netlist
     - 
     - `top_route_t12.rst`_, `flat_timing_scan.rst`_
   * - R8
     - ``vtu_slice``
     - d787a6a, flow ee80a52 (withdrawn)
     - a second timing ECO on R7's rerouted slice and its own extraction, routing only the changed nets; the detailed route exploded at 30% of its first pass and was stopped; again with the unchanged nets' guides cleared (the cause, found in R9: the extraction in the same session had dropped the router's patches)
     - -34.0 before, +10.6 estimated after repair
     - 
     - -37.7 at FF before, +10.0 estimated after repair
     - 
     - 1,700,417 at 30% of the first pass, 38.9 GB
     - 309 cells changed, 606 nets
     - 
     - `slice_eco2_r8.rst`_
   * - R9
     - ``vtu_slice``
     - d787a6a, flow ba9eb1e (run from d338802 and ba9eb1e)
     - the second timing ECO on R7 with the extraction in a session of its own; the route of the changed nets stopped twice with DRT-1231 in its third pass, so every net was routed again; final, GDS, views and a whole sign-off run (FAIL on the clocks check: one port register's skew and a pending row to remove; OPEN: slack, electrical)
     - -17.9 (sign-off), 30 endpoints; +10.6 estimated after repair on R7's wires
     - -183 (sign-off)
     - sign-off: -15.0 at FF on 3 endpoints, met at TT and SS
     - 
     - 3,302 after the first pass of the changed nets' route (R8: 1.7 million); 0 after the new route of every net
     - 309 cells changed, 606 nets
     - 
     - `slice_eco2_r9.rst`_

   * - T13
     - ``vtu``
     - d787a6a, flow dfd2628
     - on R9's views, the clock stage balanced at SS and FF together, through the global route; not routed, since the per-slice fill registers change the top's netlist
     - -6.9 after the clock stage; -16.7 after the global route's repair, at ``hit_ready`` into the hit port's gate enable
     - -42 (global route)
     - global route: -28.9 at FF at node fetch's response registers, stalled
     - 0
     - not routed
     - 44,567 after the global route
     - 
     - `top_clock_t13.rst`_
   * - R10
     - ``vtu_slice``
     - d787a6a, flow 4e7e79e (round) and 27e8f20 (route), signed off on 813098a
     - the second ECO round again on R7's rerouted slice: slow clock sinks moved onto near nets of their gate, repeaters on slow inputs, new nets timed on estimated wires, new cells padded; the changed nets' route stopped with DRT-1231 at R9's two pins, so every net was routed again; final, GDS, views, a whole sign-off run and the own checks
     - -15.6 (sign-off), 28 endpoints; +10.6 estimated after the round
     - -362 (sign-off)
     - sign-off: -0.9 at FF on 1 endpoint, met at TT and SS
     - 
     - 5,326 after the first pass of the changed nets' route; 0 after the route of every net
     - 95,255 placed (sign-off)
     - 
     - `slice_eco2_r10.rst`_
   * - T14
     - ``vtu``
     - b0a3657 (per-slice fill registers), flow 813098a
     - on R10's views, with node fetch's fill copies stood beside each slice's fill pins, through the global route
     - +24.7 after placement, +1.5 after the clock stage
     - 
     - 
     - 
     - not routed
     - 39,030 after placement
     - 
     - `top_clock_t13.rst`_, `flat_timing_t14.rst`_
   * - R11
     - ``vtu_slice``
     - d787a6a, flow c82fb33
     - R10's second ECO round, its changed nets routed beside the old wires with the nets around the three known stop pins; final, GDS, views and a whole sign-off run
     - -17.3 (sign-off), 27 endpoints; +10.6 estimated after the round
     - -210 (sign-off)
     - sign-off: -0.3 at FF on 1 endpoint, met at TT and SS
     - 
     - 0 after the seventh pass (10,158 after the first)
     - 95,260 placed
     - 
     - `slice_eco2_r11.rst`_, `slice_eco_estimate_r11.rst`_
   * - T15a
     - ``vtu``
     - b0a3657, flow 7b9ac78
     - on R11's views, with a 320 ps slew limit on every pin in the constraints, through the global route; stopped there
     - +20.9 after placement, -209.8 after the clock stage (a hold buffer on the ``fetch_req_ready`` tree), -49.7 after the global route
     - -329 (global route)
     - global route: -51.6 at FF at node fetch's request counter, stalled
     - 
     - not routed
     - 47,515 after the global route
     - 
     - `top_gr_t15.rst`_
   * - R12
     - ``vtu_slice``
     - d787a6a, flow 2abf216
     - the second ECO round again on R10's rerouted slice, setup repaired without pin swaps, its changed nets routed beside the old wires; final, GDS, views and a whole sign-off run
     - +1.9 (sign-off); +10.7 estimated after the round
     - 0
     - sign-off: -0.2 at FF on 1 endpoint
     - 
     - 0 after the seventh pass (10,163 after the first)
     - 95,260 placed
     - 
     - `slice_eco2_r12.rst`_
   * - R13
     - ``vtu_slice``
     - d787a6a, flow 25abf52, signed off on 12aa89f
     - R12 with the eco_vt stage: one register swapped to RVT for hold, no route; final, GDS, views (byte for byte R12's), a whole sign-off run and the own checks
     - +1.9 (sign-off)
     - 0
     - sign-off: +4.9 at FF
     - 
     - 0
     - 95,255 in the final netlist
     - 
     - `slice_eco2_r12.rst`_; SIGNOFF PASS
   * - T16
     - ``vtu``
     - b0a3657, flow a6d6850 to the route, then 0e760d3
     - on R12's views (R13's are the same bytes): the top's own second ECO round (fresh global route after the changes), its route of the changed nets, eco_vt, final, GDS; a whole sign-off run before the eco_vt stage gained its setup step, and the timing checks after it
     - -2.6 after the clock stage, +4.1 after the global route, -144.4 on the routed extraction, +9.1 estimated after the ECO round, -54.4 after its route (whole sign-off), +1.4 after eco_vt (sign-off timing checks)
     - -7,418 (routed), -427 after the round's route, 0 after eco_vt
     - sign-off: -6.0 at FF on 32 endpoints (request_count[0] and node fetch's response registers)
     - 
     - 0 after the round's route (second attempt)
     - 48,240 after the ECO round
     - 
     - `top_route_t16.rst`_, `flat_timing_t16.rst`_; SIGNOFF FAIL (clocks: slew at 4 clock pins at TT; slack: hold; electrical: slew at 234 pins)
   * - T17
     - ``vtu``
     - b0a3657, flow 12308d6 (records 169bb9c)
     - T16's routed second round, then the top's third ECO round on the routed level (hold cells resized on the extraction and delay cells on short branches, repeaters moved to the middle of their routed input wires, a clock buffer moved to its sinks), its route of 578 changed nets, eco_vt, final, GDS, and a whole sign-off run
     - -54.4 on the routed extraction before the round, +1.5 after eco_vt (whole sign-off)
     - -426 before the round, 0 after eco_vt
     - sign-off: +2.5 at FF; flat: -4.9 at FF on 5 paths into slices
     - 
     - 0 after the round's route (first attempt)
     - 48,262 after the round
     - 
     - `top_route_t17.rst`_; SIGNOFF PASS
   * - R14
     - ``vtu_slice``
     - 075e22d (one setup unit and three lanes per engine), flow 075e22d; from eco_route on, flow 067760e, then 92af911 and c831dc0; from eco3 on, flow a4f67f4
     - the whole flow to GDS: synthesis, placement, clock tree, global route, detailed route, the first ECO round and its route of every net, the second round (its route of the changed nets stopped three times on DRT-1231, so every net was routed), the third round (5 cells resized for hold, 5 repeaters moved; its route of 19 changed nets clean on the second attempt), eco_vt (16 cells sped up, 45 slowed), final, GDS, views, and a whole sign-off run
     - +4.7 after placement, -41.0 after the clock stage, +7.7 after the global route, -348.5 on the routed extraction, -1.5 estimated after the first ECO round, -70.0 on eco_route's extraction, +10.9 estimated after the second round, -27.7 on eco2_route's extraction, +3.2 after eco_vt (whole sign-off)
     - 0 after the global route, -33,035 on the routed extraction, -1,344 on eco_route's extraction, -209 on eco2_route's extraction, 0 after eco_vt
     - +8.7 at FF estimated after the first ECO round, +10.0 after the second, -13.7 on eco2_route's extraction, +1.1 after the third round's resizing (timer), +5.1 at FF after eco_vt (whole sign-off)
     - 0
     - 0 after the detailed route (8 passes, 3 h 5 min), eco_route (6 passes, 2 h 25 min), eco2_route's route of every net (8 passes, 2 h 21 min) and eco3_route (7 passes, 1 h 38 min); sign-off DRC passes
     - 76,762 (synthesis), 103,114 after the global route, 104,819 after the first ECO round, 105,509 after the second, 105,510 after the third
     - 
     - `slice_route_r14.rst`_; sign-off fails on clocks (port skew 90.4 ps at SS against 58.8, 4 clock pins over 60 ps at TT) and rtl (1 output, 10,165 registers and 220 macro inputs differ from the RTL); causes not read
   * - T18 trial
     - ``vtu``
     - b0a3657, flow 075e22d
     - on R14's clock-stage views, with the slice timed by its budget model from the clock tree on: synthesis, placement, clock tree and global route, to judge the model; then the route stage (stopped on global-route overflow once, then stopped by hand after 7 detailed passes with 41 violations)
     - +17.3 after placement, -72.7 after the clock stage, -74.5 after the global route, -1,140.0 on the route stage's fresh global route; -23.5 on a fresh global route weighted by resistance (probe, the route stage since commit 1e9d597)
     - -411 after the global route
     - 1,861 endpoints short at FF on the global route; on placement wires 53 slice inputs (up to -5.0) and 59 top registers
     - 0 at the global-route stage, 23 at the route stage's fresh global route
     - 41 when the detailed route was stopped
     - 49,155 after the global route
     - 
     - `slice_route_r14.rst`_

.. _slice_place_s1.rst: slice_place_s1.rst
.. _engines.rst: engines.rst
.. _slice_place_s2.rst: slice_place_s2.rst
.. _top_place_t1.rst: top_place_t1.rst
.. _top_place_t2.rst: top_place_t2.rst
.. _slice_place_s3.rst: slice_place_s3.rst
.. _slice_place_s4.rst: slice_place_s4.rst
.. _top_place_t3.rst: top_place_t3.rst
.. _slice_clock_c1.rst: slice_clock_c1.rst
.. _slice_route_r1.rst: slice_route_r1.rst
.. _top_clock_t4.rst: top_clock_t4.rst
.. _slice_clock_c2.rst: slice_clock_c2.rst
.. _top_place_t5.rst: top_place_t5.rst
.. _top_clock_t6.rst: top_clock_t6.rst
.. _slice_route_r2.rst: slice_route_r2.rst
.. _slice_route_r3.rst: slice_route_r3.rst
.. _slice_signoff_r3.rst: slice_signoff_r3.rst
.. _slice_eco_e1.rst: slice_eco_e1.rst
.. _top_route_t7.rst: top_route_t7.rst
.. _slice_route_r4.rst: slice_route_r4.rst
.. _slice_signoff_r4.rst: slice_signoff_r4.rst
.. _top_route_t8.rst: top_route_t8.rst
.. _slice_eco_e3.rst: slice_eco_e3.rst
.. _flat_timing_t8.rst: flat_timing_t8.rst
.. _top_signoff_t8.rst: top_signoff_t8.rst
.. _slice_route_r5.rst: slice_route_r5.rst
.. _top_clock_t9.rst: top_clock_t9.rst
.. _slice_signoff_r5.rst: slice_signoff_r5.rst
.. _top_clock_t10.rst: top_clock_t10.rst
.. _slice_eco_r6.rst: slice_eco_r6.rst
.. _top_route_t11.rst: top_route_t11.rst
.. _top_signoff_t11.rst: top_signoff_t11.rst
.. _flat_timing_t11.rst: flat_timing_t11.rst
.. _top_grid_p1.rst: top_grid_p1.rst
.. _slice_route_r7.rst: slice_route_r7.rst
.. _top_route_t12.rst: top_route_t12.rst
.. _slice_eco2_r8.rst: slice_eco2_r8.rst
.. _flat_timing_scan.rst: flat_timing_scan.rst
.. _slice_eco2_r9.rst: slice_eco2_r9.rst
.. _top_clock_t13.rst: top_clock_t13.rst
.. _slice_eco2_r10.rst: slice_eco2_r10.rst
.. _flat_timing_budgets.rst: flat_timing_budgets.rst
.. _flat_timing_t14.rst: flat_timing_t14.rst
.. _slice_eco2_r11.rst: slice_eco2_r11.rst
.. _slice_eco_estimate_r11.rst: slice_eco_estimate_r11.rst
.. _top_gr_t15.rst: top_gr_t15.rst
.. _slice_eco2_r12.rst: slice_eco2_r12.rst
.. _top_route_t16.rst: top_route_t16.rst
.. _top_route_t17.rst: top_route_t17.rst
.. _flat_timing_t16.rst: flat_timing_t16.rst
.. _slice_route_r14.rst: slice_route_r14.rst
