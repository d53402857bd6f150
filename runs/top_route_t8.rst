T8: the top rebuilt with timing repair at the global route
==========================================================

The top was built again from an empty build folder on the RTL of the freeze (d787a6a), with the flow of commit 0a88848, 4 threads up to the clock tree, 3 for the global route and 12 for the detailed route. To start before the slice was routed, floorplan, power grid, placement, clock tree and global route read the slice views written from run R4's clock-stage database (placement's wire estimate); the abstract of that stage has the same pins as the final one, but its obstructions stop 1 um inside the slice's north and south edges, where the routed slice's reach to 0.04 um of them, which sign-off found (`top_signoff_t8.rst`_). The detailed route and everything after it take the slice's final views of R4.

::

   flow: place: WNS 31.0 ps, TNS 0.0 ps, SLVT 0 of 37806 cells
   flow: clock: WNS -131.4 ps, TNS -4978.2 ps, SLVT 0 of 43986 cells     (T8a)
   flow: no buffer on net2, after fetch_req_ready
   flow: clock: WNS 0.4 ps, TNS 0.0 ps, SLVT 0 of 43977 cells
   flow: global_route_first: WNS -89.7 ps, TNS -2561.5 ps, SLVT 0 of 43978 cells
   flow: global_route: WNS -39.0 ps, TNS -126.1 ps, SLVT 0 of 45357 cells

.. list-table::
   :header-rows: 1

   * - figure
     - T7
     - T8
   * - WNS after placement (ps)
     - +19.7
     - +31.0
   * - WNS after the clock tree and repair (ps)
     - -139.7
     - -131.4 (T8a), then +0.4
   * - WNS at the global route (ps)
     - -277.6
     - -89.7 before its repair, -39.0 after
   * - TNS at the global route (ps)
     - -15,187
     - -126
   * - global-route overflow
     - 0
     - 0

The first clock run (T8a) repeated T7's fault: hold repair put an HB4xp67 (137 ps at SS) on the net of ``fetch_req_ready``'s input buffer. That net feeds the request address's load enable (an OA21x2 with 37 loads) and the one register that needed the delay, ``fetch_sent_reg``, which is clocked 41 ps after the registers' mean at FF; without the buffer its hold slack is about -18 ps. The clock stage now holds the nets of the four ports that drive a load enable without a register (``fetch_req_ready``, ``hit_ready``, ``s_axi_bready``, ``s_axi_rready``) during hold repair only, so that a buffer can go only on a late register's own branch. The stage then met setup (+0.4 ps). A first try that held the nets through setup repair too stopped with ODB-0373 at the global route, where setup repair wanted to buffer ``fetch_req_ready``'s net.

The global route's repair left seven endpoints below zero, every one a clock gate's enable or a slice input: ``hit_ready`` into the hit clock gate of the ray port (-39.0 ps), the core reset register into the root table's entry gates (-35.8 and -16.3 ps), ``u_node_fetch.word_data[61]`` into ``u_slice_ne`` (-20.7 ps), ``axi_tick`` into the divider's gate (-9.9 ps) and two upper-cache queue gates (-3.8, -0.7 ps). A clock gate's clock pin sits ahead of its tree, about 100 ps before the registers' mean arrival that the port budgets count from, so sizing does not reach these paths; the gate's place on the tree does.

Detailed route, final stage and GDS
-----------------------------------

::

   flow: route_global: WNS -94.4 ps, TNS -1287.1 ps, SLVT 0 of 45357 cells
   [INFO DRT-0267] cpu time = 13:11:01, elapsed time = 01:22:45, memory = 23716.32 (MB), peak = 27683.79 (MB)
   flow: detailed routing left 0 violations
   flow: final: WNS -114.4 ps, TNS -1858.7 ps, SLVT 0 of 896466 cells

The route stage's fresh global route read -94.4 ps; the detailed route took 83 minutes on 12 threads (peak 27.7 GB) and left no violation, where T7 left one. The top's ECO stages were not run: the final stage read the routed database. Extracted, the top misses setup by 114.4 ps (T7: 342.2 ps), TNS -1.9 ns (T7: -16.2 ns). The worst paths now lie at the slices' inputs and in node fetch:

- ``u_node_fetch.word_data[61]`` into ``u_slice_ne``: -114.4 ps, a fill word crossing the top to the north-east slice against the slice's input budget;
- ``scan_in[16]`` into ``u_slice_sw``: -97.1 ps, a scan input port passed straight to a slice's chain;
- ``u_node_fetch.miss_count[5]`` into the eight tracking registers of node fetch: -68 to -71 ps.

The GDS merges R4's slice GDS four times. The whole sign-off run of this database is recorded in `top_signoff_t8.rst`_.

.. image:: images/vtu_final_t8.png
   :width: 600

.. _top_signoff_t8.rst: top_signoff_t8.rst
