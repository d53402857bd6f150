R5: the slice rebuilt with its timing ECO routed
================================================

The whole slice was built again with ``make LEVEL=vtu_slice THREADS=12 gds`` from an empty build folder: RTL of the freeze (d787a6a), the flow of R4 (0a88848) through the detailed route, then the ECO stages. Up to the routed database every figure equals R4's, so a stage repeats exactly at a fixed thread count:

::

   flow: place: WNS 4.8 ps, TNS 0.0 ps, SLVT 0 of 81901 cells
   flow: clock: WNS -32.6 ps, TNS -777.3 ps, SLVT 0 of 94312 cells
   flow: global_route_first: WNS -222.3 ps, TNS -48217.9 ps, SLVT 0 of 94316 cells
   flow: global_route: WNS 10.1 ps, TNS 0.0 ps, SLVT 0 of 97441 cells
   flow: route_global: WNS -68.6 ps, TNS -2712.3 ps, SLVT 0 of 97441 cells
   flow: detailed routing left 0 violations
   flow: eco_before: WNS -148.0 ps, TNS -6968.1 ps, SLVT 0 of 97441 cells

The ECO stage then repaired the extracted slice as in trial E3: 31 clock buffers on leaf nets with slow edges, 59 slew buffers, 138 cells resized (132 of them to SLVT), 847 hold buffers, and 2,252 changed nets.

E4: the incremental detailed route
----------------------------------

The first ECO route took off the wires of the 1,276 changed nets that had any and ran the detailed router on the incremental global route's guides. The router loaded guides for every net (937,472) and reached 1,660,091 violations at 30% of its first pass, at 38.5 GB, as run E1 had on R3. It was stopped after nine minutes.

::

   [INFO DRT-0157] Number of guides:     937472
       Completing 20% with 0 violations.
       elapsed time = 00:04:05, memory = 30342.86 (MB).
       Completing 30% with 1660091 violations.
       elapsed time = 00:06:40, memory = 38515.28 (MB).

The ECO stage of both levels now takes off every signal wire (94,143 nets in the slice) and the router starts from the incremental global route's guides.

The routed ECO
--------------

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:46:06, elapsed time = 01:25:56, memory = 29857.50 (MB), peak = 35490.67 (MB)
   flow: eco: detailed routing left 0 violations
   flow: final: WNS -34.0 ps, TNS -319.2 ps, SLVT 765 of 538900 cells

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - WNS and TNS routed and extracted, SS (ps)
     - -148.0, -6,968
     - -34.0, -319
   * - detailed-route violations
     - 0
     - 0
   * - detailed route after the ECO
     - 
     - 86 minutes, 12 threads, 35.5 GB
   * - SLVT cells in the final netlist (``make check-vt-share``)
     - 0
     - 140 of 94,930 (0.1%); the flow's count of 765 includes SLVT row fill

The floorplan and scan check passes on R5's final database (utilization, keep-outs, pins, macros, 15,272 flops on 8 chains). The fill head's fan-out into the leaf-mask SRAMs, R4's worst path, no longer appears among the failing paths. The worst path is now a gating check: ``lower_lookup_slot[3]_reg`` through the lower cache's slot decode into the enable of ``u_lower_cache.g_tag[14].u_tag_gate.u_icg``, at -34.0 ps, launched from a register below the restart pipeline's stage-2 gate, whose clock arrives 171 ps after the gate's (563.7 against 392.5 ps at SS), with the gate's 73.6 ps of setup.

Sign-off's timing and layout checks
-----------------------------------

``signoff run signoff/vtu_slice.toml --only timing,layout -j 4`` read R5's final database, GDS and netlist. It is not a whole run: the function, logic, deck and project checks were not run on R5, so DRC, LVS, equivalence and the gate-level simulation of this layout are unread, and runs/signoff.csv still holds R4's figures.

::

   fail setup/func/SS: -0.034041 ns (at least 0), lower_lookup_slot[3]_reg/QN to u_lower_cache.g_tag[14].u_tag_gate.u_icg/ENA; 46 of 31935 endpoints miss, by 0.3192 ns in all
   fail hold/func/FF: -0.037713 ns (at least 0), u_leaf_cache.g_stage[1].data_entry[98]_reg/QN to u_leaf_cache.u_low.u_macro/wd_in[98]; 32 of 31935 endpoints miss, by 0.364 ns in all
   fail hold/func/SS: -0.009916 ns (at least 0), u_miss_unit.hold_slot[297]_reg/QN to u_leaf_cache.g_stage[0].data_entry[2]_reg/SI; 9 of 31935 endpoints miss, by 0.05291 ns in all
   fail slew/func/SS: 7 pins over; worst _101414_/B1 0.4025 ns (at most 0.32), _101315_/A3 0.4024 ns (at most 0.32)
   fail slew/func/TT: 65.685 ps (at most 60), u_leaf_cache.g_slot[33].tag_entry[5]_reg/CLK; 2 of 15272 pins over
   PASS  ir           2 of 2 items passed, 707 s
   PASS  routing      6 of 6 items passed, 1501 s
   SIGNOFF PARTIAL vtu_slice (not signed off): 11 passed; open: slack, clocks, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - R4 (whole run)
     - R5 (timing and layout)
   * - setup at SS
     - -148.0 ps, 342 endpoints
     - -34.0 ps, 46 endpoints
   * - hold at FF, TT, SS
     - -35.9 (96), -28.1 (52), -19.6 (30)
     - -37.7 (32), -24.9 (14), -9.9 (9)
   * - slew over 320 ps at SS
     - 78 pins, worst 511.2 ps
     - 7 pins, worst 402.5 ps
   * - clock slew over 60 ps at TT
     - 9 pins, worst 83.8 ps
     - 2 pins, worst 65.7 ps
   * - IR drop
     - passed
     - passed
   * - routing (rules, opens, shorts)
     - passed
     - passed

The remaining hold misses at FF end mostly at the leaf-mask SRAMs' write data, whose typical-only view carries a 10% derate, and the ECO's hold repair had read them as met on R4's extracted wires before the new route. A second ECO round on R5's own extraction is the next step for the slice.

.. image:: images/vtu_slice_final_r5.png
   :width: 600
