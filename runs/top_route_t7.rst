T7: the top on the changed fetch and counter RTL, to the detailed route
=======================================================================

The top was synthesized again from the RTL of commit d787a6a (the request address of node fetch loads on the free clock with an enable, and each performance counter picks its upper bits by the carry below bit 5) and taken through floorplan, power grid, placement, clock tree and global route against the slice views written from run R3's final database and its extraction. The clock stage ran twice: once as in T6 (T7a), and once with hold repair keeping 40 ps of setup margin (T7).

::

   flow: place: WNS 19.7 ps, TNS 0.0 ps, SLVT 0 of 37793 cells
   flow: slices, with their insertion     4 pins,  988.6 to  995.1 ps, mean  991.8, 0 beyond 30 ps of it
   flow: clk registers               7510 pins,  952.7 to 1007.6 ps, mean  983.4, 2 beyond 30 ps of it
   flow: clock: WNS -139.7 ps, TNS -5283.8 ps, SLVT 0 of 43596 cells
   flow: global_route: WNS -277.6 ps, TNS -15187.1 ps, SLVT 0 of 43599 cells

.. list-table::
   :header-rows: 1

   * - figure
     - T6 (RTL 6c9bdaa)
     - T7 (RTL d787a6a)
   * - WNS after placement (ps)
     - +18.0 (T5)
     - +19.7
   * - WNS after the clock tree and repair (ps)
     - -122.6
     - -139.7
   * - WNS at the global route (ps)
     - -159.4
     - -277.6
   * - TNS at the global route (ps)
     - -1,742
     - -15,187
   * - global-route overflow
     - 0
     - 0 (M3 at 21.6%, M7 at 8.0%)

The counter carry no longer appears among the worst paths. The request path does, in another form: ``fetch_req_ready`` now reaches the 37 address registers through one OA21x2 select (fanout 37, 110 ps of slew), behind an HB4xp67 hold buffer of 145 ps that hold repair put at the input buffer's output, where it serves every load of the port. The 40 ps setup margin of the second clock run left that buffer in place and the figures unchanged, so the margin is kept but is not the fix. The hold need itself is real: with a minimum input delay of 0 from the registers' mean clock arrival, the port reaches registers that are clocked later than the mean.

At the global route the worst group is inside node fetch: ``u_node_fetch.last_source[1]_reg`` into the expansion and tracking registers (-277.6 ps). The path crosses the top through nets with 300 to 475 ps of slew (an AO32x1 driving 33 fF), which the global-route stage's slew repair did not shorten because it runs before routing, and the stage repairs no setup. The next step is the ECO stage on the routed top, with extracted wires.

The detailed route of the top started on this global route with 12 threads; its result is recorded below.

Detailed route, final stage and GDS
-----------------------------------

::

   flow: detailed routing left 1 violations
   flow: final: WNS -342.2 ps, TNS -16222.1 ps, SLVT 0 of 900755 cells

The detailed route took 1 hour and 17 minutes on 12 threads (peak 19.3 GB) and left one M3 spacing violation between a signal and a VSS strap at (164.92, 151.76) um. The top's ECO stages were not run: the final stage read the routed database directly. Extracted, the top misses setup by 342.2 ps on the node-fetch group above. The GDS merges the slice's GDS of run R3 four times.

The whole ``signoff run signoff/vtu.toml`` on this database and the R3 slice views reported, among others::

   FAIL  structure    fail constant_output: fetch_req_addr[0], fetch_req_addr[1], fetch_req_addr[2], fetch_req_addr[3], s_axi_bresp[0] and 1 more
                      fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    fail unlisted/func: 4 crossings with no [[crossing]] entry: u_slice_ne.steps[2] (asynchronous) to u_counters.steps[8]_reg (clk), ...
   FAIL  electrical   fail slew/func/SS: 826 pins over; worst u_hit_merge.entry[371]_reg/D 0.7822 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst hold10406/Y 23.78 fF (at most 23.04)
   FAIL  slack        fail setup/func/SS: -0.34218 ns (at least 0), u_node_fetch.last_source[1]_reg/QN to u_node_fetch.expand_last[0]_reg/D; 139 of 17493 endpoints miss
                      fail hold/func/FF: -0.077751 ns (at least 0), u_slice_se/miss_req_node[12] to u_node_fetch.g_miss[3].g_entry[1].stored[12]_reg/D; 690 of 17491 endpoints miss
   FAIL  clocks       fail slew/func/TT: 110.5 ps (at most 60), u_upper_cache.g_queue[3].g_entry[0].stored[44]_reg/CLK; 14 of 7610 pins over
   PASS  ir           2 of 2 items passed

The structure and crossing findings are word-aligned addresses, OKAY/SLVERR-only responses and the slices' constant ``steps[2]``, which the configuration now lists with their reasons. Bench, coverage, equivalence, RTL and gate-level simulation, LVS, grid, IR drop from the package's bumps, placement, power and the constraint checks passed. The run's mutant, DRC, levels and record checks had not finished when this record was written; the mutants passed at the top in a run of their own on the same RTL (``--only mutants,coverage``).

.. image:: images/vtu_final_t7.png
   :width: 600
