R4: the slice rebuilt with timing repair at the global route and the halo rails fed
==================================================================================

The whole slice was built again from an empty build folder: RTL of the freeze (d787a6a), synthesis to the routed and extracted database, the flow of the commit that adds this record, 12 threads for placement and routing. Three changes to the flow came in with it:

- the power grid's SRAM halo now stops half a row short of the placement halo above and below the SRAMs, so that the rail along the foot of the north SRAMs' halo (y = 84.24 um) gets its M2-to-M5 vias. In run R3 that rail had none for 67 um and the slice's VSS dropped 4.92%. On the new grid it has 40 vias between x = 107.7 and 174.2 um, read from the database;
- the global-route stage repairs on the global route's wires: clock nets with sinks over 60 ps of slew are split, then slew, setup (with SLVT allowed) and hold are repaired and only the changed cells are legalized. The detailed-route stage then routes every net globally again, in a session of its own, ahead of the detailed route;
- hold repair stops after 2,000 moves (run G1 below).

::

   flow: place: WNS 4.8 ps, TNS 0.0 ps, SLVT 0 of 81901 cells
   flow: clock: WNS -32.6 ps, TNS -777.3 ps, SLVT 0 of 94312 cells
   flow: global_route_first: WNS -222.3 ps, TNS -48217.9 ps, SLVT 0 of 94316 cells
   flow: eco: 134 clock buffers added
   flow: global_route: WNS 10.1 ps, TNS 0.0 ps, SLVT 0 of 97441 cells
   flow: route_global: WNS -68.6 ps, TNS -2712.3 ps, SLVT 0 of 97441 cells
   [INFO DRT-0267] cpu time = 15:37:26, elapsed time = 01:25:09, memory = 31841.70 (MB), peak = 37535.09 (MB)
   flow: detailed routing left 0 violations
   flow: final: WNS -148.0 ps, TNS -6968.1 ps, SLVT 0 of 540442 cells

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - WNS after placement (ps)
     - -105.8 (C3)
     - +4.8
   * - WNS after the clock tree and repair (ps)
     - -116.7 (C4)
     - -32.6
   * - hold buffers of the clock stage
     - 
     - 6,218
   * - WNS at the global route, before and after its repair (ps)
     - -103.9 (C4, no repair)
     - -222.3, then +10.1
   * - WNS on the second global route (ps)
     - 
     - -68.6
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - detailed route
     - 68 minutes, 13 threads, 34.9 GB
     - 85 minutes, 12 threads, 37.5 GB
   * - WNS and TNS routed and extracted (ps)
     - -145.9, -51,737
     - -148.0, -6,968
   * - cells without fill and taps
     - 98,152
     - 97,441
   * - SLVT cells
     - 0
     - 0

The global route's repair took setup from -222.3 ps to +10.1 ps with 284 resized cells, 84 buffers and 1,333 hold buffers, and split 134 clock nets whose sinks saw up to 640 ps of slew on the global route's wires. The nets that the repair changed were timed on the placement's estimate in that session; routed globally again they read -68.6 ps, and extracted after the detailed route -148.0 ps. Repair on the global route's estimate therefore took TNS from -51.7 ns to -7.0 ns but left the worst path where it was.

The worst paths all start at one register: ``u_miss_unit.fill_head[1]_reg`` (SDFHx4, 19 loads, 162 ps of slew at its output) fans out through a chain of four buffers over long wires (44, 23, 25 and 44 ps of wire delay) to the leaf-mask SRAMs' write inputs, up to -148.0 ps at ``u_leaf_cache.u_high.u_macro``. The next group, from ``read_valid_reg`` into the miss unit's lower-node match, misses by 65.0 ps, and paths from the restart pipeline to the exit registers by up to 19.6 ps. The fill head's fan-out crosses the slice from the miss unit to both leaf-mask SRAMs, which stand on opposite edges of the channel; the ECO stage on the extracted wires is the next step, and a duplicated fill head near each SRAM is the RTL-side alternative.

The ECO stages were not run on R4: the database that the final stage read is the routed one. The whole sign-off run of this database is recorded in `slice_signoff_r4.rst`_.

G1: hold repair on the global route that did not stop
-----------------------------------------------------

The first run of the new global-route stage (G1) repaired setup to +10.1 ps and then hold, from 2,688 endpoints. Within 610 moves the hold TNS went from -1,849 ps to -23.8 ps; the next 940 moves added buffers (0.3% of the area) while one scan input, ``u_restart.next5[167]_reg/SI``, stayed at -13.1 ps and the TNS did not change. The stage was stopped after 1,550 moves and run again with the 2,000-move limit that the flow now sets. With the placement's estimate the same input meets hold by 44.9 ps at FF, so the miss is an artefact of the global route's estimate of one net.

::

        610 |       2 |     427 |            0 |    +0.3% | -13.096 | -23.772 | u_restart.next5[167]_reg/SI
       1460 |       2 |     151 |            0 |    +0.6% | -13.096 | -23.772 | u_restart.next5[167]_reg/SI

.. image:: images/vtu_slice_final_r4.png
   :width: 600

.. _slice_signoff_r4.rst: slice_signoff_r4.rst
