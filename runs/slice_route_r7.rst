R7: the slice rebuilt by make signoff on an empty build folder
==============================================================

``THREADS=12 make signoff`` started from an empty build folder on a machine that held none of the earlier results, with the RTL of the freeze (d787a6a) and the flow of commit 0cab5cb. Its first step, ``make LEVEL=vtu_slice gds``, rebuilt the slice. The flow differs from R5's only in the ECO stage, which now runs the mend step after ``repair_timing``: each register or SRAM input still short of 10 ps of hold at FF, and then at SS, gets a delay cell of its own if its setup slack allows.

Every figure up to the ECO's routed database equals R5's, so the build repeats exactly at a fixed thread count on a new machine:

::

   flow: place: WNS 4.8 ps, TNS 0.0 ps, SLVT 0 of 81901 cells
   flow: clock: WNS -32.6 ps, TNS -777.3 ps, SLVT 0 of 94312 cells
   flow: global_route_first: WNS -222.3 ps, TNS -48217.9 ps, SLVT 0 of 94316 cells
   flow: global_route: WNS 10.1 ps, TNS 0.0 ps, SLVT 0 of 97441 cells
   flow: route_global: WNS -68.6 ps, TNS -2712.3 ps, SLVT 0 of 97441 cells
   flow: detailed routing left 0 violations
   flow: eco_before: WNS -148.0 ps, TNS -6968.1 ps, SLVT 0 of 97441 cells
   flow: eco: 31 clock buffers added
   flow: eco: 0 register and macro inputs below 10 ps of hold at the fast corner, 0 other endpoints left
   flow: eco: 0 register and macro inputs below 10 ps of hold at the slow corner, 0 other endpoints left
   flow: eco: 2252 nets changed

The mend step found nothing to do. On the extracted wires of the first route, ``repair_timing`` had already brought every register and SRAM input to the 10 ps margin, as in R5. R5's hold misses at the leaf-mask SRAMs' write data appear only on the wires of the ECO's own route, which takes off every signal wire and routes the slice anew. The mend step can act on them only in a second ECO round on that route's extraction, which has not run.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (12 threads)
   * - synthesis, floorplan, grid
     - 4
   * - placement
     - 21
   * - clock stage
     - 7
   * - global route with repair
     - 24
   * - detailed route
     - 104 (R4: 68 on 13 threads)
   * - ECO
     - 4
   * - ECO route of every net
     - 101 (R5: 86), peak 35.4 GB, 0 violations
   * - final stage and GDS
     - 2

The final stage read the same figure as R5's, and the slice's views for the top were written from this database, one corner a session:

::

   flow: eco: detailed routing left 0 violations
   flow: final: WNS -34.0 ps, TNS -319.2 ps, SLVT 765 of 538900 cells

The routes took longer than R4's and R5's on the same thread count. The first 40 minutes of the detailed route shared the machine with a CI trial and with OpenROAD's grid analyses of run P1 (two threads); the ECO route had the machine to itself.

Since the layout is R5's, R5's picture stands for R7. The sign-off timing checks run on R7, and then a whole run, are below.

.. _slice_signoff_r5.rst: slice_signoff_r5.rst

``signoff run signoff/vtu_slice.toml --only timing -j 3`` (own output folder) read R7's final database and parasitics and gave R5's figures to the picosecond. It is not a whole run: the function, layout, deck and project checks were not run on R7.

::

   OPEN  electrical   7 of 13 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 495 s
   OPEN  slack        29 of 36 items passed, 496 s
           fail setup/func/SS: -0.034041 ns (at least 0), lower_lookup_slot[3]_reg/QN to u_lower_cache.g_tag[14].u_tag_gate.u_icg/ENA; 46 of 31935 endpoints miss, by 0.3192 ns in all
           fail hold/func/FF: -0.037713 ns (at least 0), u_leaf_cache.g_stage[1].data_entry[98]_reg/QN to u_leaf_cache.u_low.u_macro/wd_in[98]; 32 of 31935 endpoints miss, by 0.364 ns in all
   PASS  corners      11 of 11 items passed, 496 s

What is left for the slice is a second ECO round on the ECO route's own extraction, where the hold misses are visible to the mend step, followed by a route that does not take an hour and a half. An incremental route of only the changed nets exploded in E4, and again in R8 with 606 changed nets (`slice_eco2_r8.rst`_).

.. _slice_eco2_r8.rst: slice_eco2_r8.rst

The project's own checks on R7's final netlist and database, with ``make LEVEL=vtu_slice THREADS=2``, pass as on R5:

::

   check_vt_share: PASS vtu_slice SLVT 0.1% (140 of 94930 cells, limit 28%) in build/vtu_slice/final.v
   check_scan: PASS vtu_slice 8 chains, 15272 of 15272 scan flops shifted, every bit with its chain's inversion
   check_floorplan: PASS chain membership: 15272 of 15272 scan flops on a chain, 0 on none, 0 of them in loops
   check_floorplan: PASS

A whole run, ``signoff run signoff/vtu_slice.toml -j 3`` on R7's final data in its own output folder, took 64 minutes beside the top's detailed route and ended as R5's did, with every figure equal to R5's:

::

   OPEN  electrical   7 of 13 items passed, 1697 s
           fail slew/func/SS: 7 pins over; worst _101414_/B1 0.4025 ns (at most 0.32), _101315_/A3 0.4024 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1708 s
           fail setup/func/SS: -0.034041 ns (at least 0), lower_lookup_slot[3]_reg/QN to u_lower_cache.g_tag[14].u_tag_gate.u_icg/ENA; 46 of 31935 endpoints miss, by 0.3192 ns in all
           fail hold/func/SS: -0.009916 ns (at least 0), u_miss_unit.hold_slot[297]_reg/QN to u_leaf_cache.g_stage[0].data_entry[2]_reg/SI; 9 of 31935 endpoints miss, by 0.05291 ns in all
           fail hold/func/TT: -0.024899 ns (at least 0), u_leaf_cache.g_stage[1].data_entry[98]_reg/QN to u_leaf_cache.u_low.u_macro/wd_in[98]; 14 of 31935 endpoints miss, by 0.1219 ns in all
           fail hold/func/FF: -0.037713 ns (at least 0), u_leaf_cache.g_stage[1].data_entry[98]_reg/QN to u_leaf_cache.u_low.u_macro/wd_in[98]; 32 of 31935 endpoints miss, by 0.364 ns in all
   PASS  ir           2 of 2 items passed, 1889 s
   OPEN  clocks       8 of 10 items passed, 2882 s
           fail slew/func/TT: 65.685 ps (at most 60), u_leaf_cache.g_slot[33].tag_entry[5]_reg/CLK; 2 of 15272 pins over
   PASS  routing      6 of 6 items passed, 3438 s
   PASS  mutants      2 of 2 items passed, 3807 s
   SIGNOFF OPEN vtu_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Function, equivalence, crossings, LVS, grid, coverage, bench, power and IR drop pass, as on R5 (`slice_signoff_r5.rst`_).
