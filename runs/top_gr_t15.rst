T15: the top on R11's views, with and without a slew limit on every pin
======================================================================

A probe of T14's global route (``top_gr_probe_t14.rst``) found that the slice's timing model gives its input pins no slew limit, so the repair judges each net that feeds two slices at its driver only. On that database 530 ``ray_in_data`` pins of the slices read up to 655 ps of slew at SS against sign-off's 320 ps. T15 rebuilt the top from its floorplan on R11's views (RTL b0a3657), twice, in ``/var/cache/wt-main`` at 8 and then 12 threads, beside R11's sign-off run and R12's ECO round.

T15a: a slew limit on every pin
-------------------------------

Commit 7b9ac78 added ``set_max_transition 320 [current_design]`` to the top's functional constraints, so that every stage's repair sees the far end of those nets. It did not pay:

::

   flow: place: WNS 20.9 ps, TNS 0.0 ps, SLVT 0 of 39375 cells
   flow: clock_built: WNS -97.9 ps, TNS -4173.7 ps, SLVT 0 of 42282 cells
   flow: clock: WNS -209.8 ps, TNS -7728.4 ps, SLVT 0 of 45822 cells
   flow: global_route: WNS -49.7 ps, TNS -329.2 ps, SLVT 0 of 47515 cells

The clock stage's hold repair put ``hold13978`` (HB4xp67, 191 ps at SS with 166 ps of output slew) on the ``fetch_req_ready`` tree after ``_43900_``, which took the request address registers to -209.8 ps. The global route's repair brought setup back to -49.7 ps at ``fill_data[360]_reg``, whose path from node fetch's read pointer now runs through a chain of seven ``wire*`` and ``load_slew*`` buffers to the fill copy beside the slice. Hold ended at -51.6 ps at FF, stalled at ``u_node_fetch.request_count[0]_reg/D``. The limit was taken out again (commit a6d6850). The second ECO round already gives every input over 288 ps on the extracted wires a repeater of its own, the slices' pins included, which reaches these pins without the limit's cost elsewhere.

T15b: the constraints of T14
----------------------------

::

   flow: clock_built: WNS -129.5 ps, TNS -2857.1 ps, SLVT 0 of 41882 cells
   flow: clock: WNS -2.6 ps, TNS -30.7 ps, SLVT 0 of 45131 cells
   flow: global_route_first: WNS -132.4 ps, TNS -4674.3 ps, SLVT 0 of 45133 cells
   flow: global_route: WNS -16.8 ps, TNS -35.0 ps, SLVT 0 of 46327 cells

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - clock stage
     - global route, setup
     - global route, hold at FF
   * - T14
     - R10
     - +1.5 ps
     - +10.1 ps
     - -37.6 ps at ``request_count[1]``
   * - T15a
     - R11, slew limit on every pin
     - -209.8 ps
     - -49.7 ps
     - -51.6 ps at ``request_count[0]``
   * - T15b
     - R11
     - -2.6 ps
     - -16.8 ps at ``fill_data[296]_reg``
     - -42.4 ps at ``response_data[59]``, 886 hold buffers

T15b's worst setup paths run from ``u_node_fetch.buffer_read_pointer[1]_reg`` through the response buffer's read multiplexer to the fill copies beside the slices, and the upper cache's queue into its read registers. In T15b the read pointer's QN drives 41 loads, and the placement's repair hangs the rest of its fan-out on a chain of three buffers in series with 38, 41 and 40 loads (``place7961``, ``place7955``, ``place7953``), which puts the multiplexer's select 417 ps after the register's output. A tree of those buffers side by side, or a copy of the pointer for each slice's fill copies, would take about two buffer delays (200 ps) off these paths. T14's global route had met these paths on R10's views and the same placement script. What moved them by 27 ps was not read: the slice views, the placement at another thread count and the clock stage all changed between the two.

T15b was not routed, since R12 follows and the top's stages from the clock tree on will run again on R12's views.
