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
