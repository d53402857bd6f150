R3: the slice routed, extracted and streamed
============================================

Correction: the setup figures below are wrong. The final stage of this run timed the routes without their extracted wires. Read with them, the same database misses setup by 145.9 ps at 1,146 endpoints (TNS -51,737 ps), as sign-off found; see `slice_signoff_r3.rst`_.

The detailed route of run R2 was repeated on the same global route (RTL 6c9bdaa, placement and clock tree of run C4, flow 89aa52f up to the global route and 6e2aaf4 for the route and final stages), with 13 threads. It ended clean, the fill placed both LVT and RVT fillers, and the final stage extracted the wires and streamed the layout.

::

   [INFO DRT-0267] cpu time = 13:30:17, elapsed time = 01:08:16, memory = 29393.81 (MB), peak = 34929.50 (MB)
   flow: detailed routing left 0 violations
   flow: final: WNS 88.9 ps, TNS 0.0 ps, SLVT 0 of 539972 cells
   flow: wrote build/vtu_slice/final.gds

.. list-table::
   :header-rows: 1

   * - figure
     - global route (C4)
     - routed and extracted (R3)
   * - WNS at SS (ps)
     - -103.9
     - +88.9
   * - TNS at SS (ps)
     - -22,748
     - 0
   * - detailed-route violations
     - 
     - 0
   * - cells
     - 98,152
     - 539,972 with fillers and taps

The stage reported that every path met setup at SS, a figure that omitted the wires. The worst register paths run from the ray SRAM ``u_ray_store.u_sram_a.u_macro`` into the dividers of ray setup (+96.2 ps); the worst of all is ``rst_n`` into the first synchronizer stage (+88.9 ps). The conclusion drawn at the time, that the four groups which C4 named do not miss on the routed slice, does not hold.

The whole ``signoff run``, hold at FF on extracted wires and the timing views followed on this database in the next session. The scan chains of this database were stitched before commit 843a90a, which orders each scan column by clock net.

.. image:: images/vtu_slice_route_r3.png
   :width: 600

.. _slice_signoff_r3.rst: slice_signoff_r3.rst
