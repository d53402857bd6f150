T9: the top on the slice's final views, balanced to the slices' mean register
=============================================================================

The top was synthesized again (RTL of the freeze, d787a6a) and taken through floorplan, grid, placement and clock tree with ``make THREADS=8 vtu-clock``, on the views written from R5's final database and extraction (abstract, Liberty one corner per session, and the new record of the slice's mean register arrival). Unlike T8, every top stage so far has the slice's final abstract, so the obstruction mismatch behind T8's LVS shorts and its macros miss cannot arise.

The slice's views now record the mean clock arrival of its registers behind the clock pin, which its port budgets count from: 467.4 ps at SS, 356.3 ps at TT and 292.1 ps at FF. The top's tree used to balance each slice at its Liberty's ``max_clock_tree_path``, the latest register (about 608 ps at SS on R4), which clocked the top's registers about 200 ps after the slices' mean in T8's flat timing. It now balances to the mean:

::

   flow: stage delay 26.5 ps
   flow: slices, with their insertion     4 pins,  733.8 to  740.4 ps, mean  737.1, 0 beyond 30 ps of it
   flow: clk registers               7510 pins,  643.0 to  978.7 ps, mean  832.1, 6079 beyond 30 ps of it
   flow: round 1: 678 delay buffers for sinks at 978.7 ps
   flow: round 2: 112 delay buffers for sinks at 978.7 ps
   flow: round 3: 20 delay buffers for sinks at 978.7 ps
   flow: slices, with their insertion     4 pins,  963.4 to  970.0 ps, mean  966.7, 0 beyond 30 ps of it
   flow: clk registers               7510 pins,  934.0 to 1037.1 ps, mean  966.4, 97 beyond 30 ps of it
   flow: clk_axi registers            100 pins,  950.3 to  977.5 ps, mean  961.1, 0 beyond 30 ps of it
   flow: SRAMs                          4 pins,  953.5 to  968.1 ps, mean  958.9, 0 beyond 30 ps of it
   flow: clock_built: WNS -125.9 ps, TNS -541.2 ps, SLVT 0 of 40349 cells
   flow: clock: WNS 1.4 ps, TNS 0.0 ps, SLVT 0 of 42937 cells

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T9
   * - slice views
     - R4's clock stage (estimated wires)
     - R5's final database and extraction
   * - WNS after placement (ps)
     - +31.0
     - +31.2
   * - WNS after the clock tree and repair (ps)
     - +0.4
     - +1.4
   * - slices' mean register arrival against the top registers' mean, SS (ps)
     - about 200 earlier (flat timing)
     - 0.3 later (the tree stage's own figures)

These are the clock stage's estimates on placement wires. Whether the slices and the top's boundary registers stay level on routed and extracted wires is for the flat timing of the routed top to show.

The global-route stage was started on T9's clock database. Its first global route read -183.7 ps, worst from ``scan_in[18]`` straight into the south-west slice's chain, then ``u_node_fetch.miss_count[5]_reg`` into the tracking registers (-92.9 ps); T8 read -89.7 ps at the same point. The stage's setup repair took it to -13.8 ps at 2 endpoints, worst at the clock divider's gate enable. Its hold repair then started from -146.4 ps at 2,445 endpoints (TNS -22.9 ns), worst from the slices' hit outputs into the hit merge's entry registers, and had made 10 moves in about ten minutes when the run was stopped to keep the machine free for a CI trial. T8's stage had ended at -39.0 ps with 817 hold buffers.

::

       final |       1 |      60 |        7 |      1 |     4 |    +0.0% |  -13.801 |   -10926.0 |      -16.1 |      2 | u_clock_divider.u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 2445 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -146.372 | -22929.695 | u_hit_merge.entry[819]_reg/D
          10 |       2 |       9 |            0 |    +0.0% | -137.766 | -22446.518 | u_hit_merge.entry[772]_reg/D

Why the hold misses into the hit merge are this large on the global route's wires, with the slices and the top level at the clock stage, has not been read from the paths yet: the slices' fast view puts their mean 292.1 ps behind the clock pin against 467.4 ps at SS, and the top's tree was balanced at SS only. The top was not routed in detail in this run.
