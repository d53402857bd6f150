R5 at sign-off: the slice after its routed ECO, judged whole
============================================================

The routed slice of run R5 (final database after the ECO route, its GDS and synthesis netlist, RTL of the freeze at d787a6a, flow of commit bfea7ab) went through a whole ``signoff run signoff/vtu_slice.toml --record -j 8``, beside the top's clock stage of run T10. It took 31 minutes. The verdict was ``SIGNOFF OPEN vtu_slice (not signed off): 24 passed; open: slack, clocks, electrical``. Nothing failed outside the rows of ``signoff/pending``, and every open item stands under its row with R5's figure.

::

   OPEN  electrical   fail slew/func/SS: 7 pins over; worst _101414_/B1 0.4025 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.034041 ns (at least 0), lower_lookup_slot[3]_reg/QN to u_lower_cache.g_tag[14].u_tag_gate.u_icg/ENA; 46 of 31935 endpoints miss, by 0.3192 ns in all
                      fail hold/func/SS: -0.009916 ns (at least 0), u_miss_unit.hold_slot[297]_reg/QN to u_leaf_cache.g_stage[0].data_entry[2]_reg/SI; 9 of 31935 endpoints miss
                      fail hold/func/TT: -0.024899 ns (at least 0), u_leaf_cache.g_stage[1].data_entry[98]_reg/QN to u_leaf_cache.u_low.u_macro/wd_in[98]; 14 of 31935 endpoints miss
                      fail hold/func/FF: -0.037713 ns (at least 0), u_leaf_cache.g_stage[1].data_entry[98]_reg/QN to u_leaf_cache.u_low.u_macro/wd_in[98]; 32 of 31935 endpoints miss, by 0.364 ns in all
   OPEN  clocks       fail slew/func/TT: 65.685 ps (at most 60), u_leaf_cache.g_slot[33].tag_entry[5]_reg/CLK; 2 of 15272 pins over
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed (the deck ran on 76 of the die's 378 windows; 28,781 markers in 14 rules that stock blocks break too)
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed

The shift mode gives the same figures. Lock, size, structure, design, equivalence, placement, bench, grid, coverage, LVS, RTL, power, crossings, gate-level simulation, macros, parasitics, corners, IR drop, DRC, mutants, exceptions, constraints, SDC and routing passed; 16 figures went to ``runs/signoff.csv`` in place of R4's. The RTL check notes that 30 of its 47,229 compare points rest on 20,000 random cycles rather than a proof. The mutant check drew its set again and passed.

.. list-table::
   :header-rows: 1

   * - item
     - R4
     - R5
   * - verdict
     - FAIL: 23 passed, failed ir and clocks (stale pending rows), open slack and electrical
     - OPEN: 24 passed, open slack, clocks and electrical
   * - setup at SS
     - -148.0 ps, 342 endpoints, TNS -7.0 ns
     - -34.0 ps, 46 endpoints, TNS -0.32 ns
   * - hold at FF
     - -35.9 ps, 96 endpoints
     - -37.7 ps, 32 endpoints
   * - hold at SS and TT
     - -19.6 ps (30) and -28.1 ps (52)
     - -9.9 ps (9) and -24.9 ps (14)
   * - signal slew at SS
     - 78 pins, worst 511.2 ps
     - 7 pins, worst 402.5 ps
   * - clock slew at TT
     - 9 pins, worst 83.8 ps
     - 2 pins, worst 65.7 ps
   * - cell area
     - 13,712 um2
     - 13,788 um2

The remaining misses are what one ECO round on R4's extraction left after the new route: the hold misses at the leaf-mask SRAMs' write data, which the ECO read as met on R4's wires, and one slot register into a tag gate's enable. A second ECO round on R5's own extraction has not run.
