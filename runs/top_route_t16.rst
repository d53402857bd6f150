T16: the top on the signed slice's views
========================================

T16 rebuilds the top from its clock stage on R12's views, which R13 left byte for byte as they were (R13 changed one register inside the slice that drives no boundary path). Its RTL is b0a3657 with the per-slice fill copies, its placement that of T15b (commit a6d6850, the constraints of T14), and it ran in ``/var/cache/wt-main`` at 12 threads, beside R12's and R13's sign-off runs, R13's own checks and a CI trial.

The clock stage and the global route
------------------------------------

::

   flow: slices, with their insertion slow     4 pins,  939.5 to  945.9 ps, mean  942.7, 0 beyond 30 ps of it
   flow: clk registers              slow  8059 pins,  934.5 to  971.5 ps, mean  955.1, 0 beyond 30 ps of it
   flow: slices, with their insertion fast     4 pins,  590.8 to  596.2 ps, mean  593.5, 0 beyond 30 ps of it
   flow: clk registers              fast  8059 pins,  549.3 to  580.7 ps, mean  565.1, 0 beyond 30 ps of it
   flow: clock: WNS -2.6 ps, TNS -30.7 ps, SLVT 0 of 45132 cells
   flow: global_route_first: WNS -157.0 ps, TNS -9145.0 ps, SLVT 0 of 45134 cells
   flow: global_route: WNS 4.1 ps, TNS 0.0 ps, SLVT 0 of 46345 cells

The clock stage balances the top's registers within 12 ps of the slices' mean at SS and 28 ps at FF. The global route's repair met setup. Its hold repair stalled at node fetch's response registers (-39.4 ps at FF, ``response_data[59]``) after 4 delay cells: these inputs need about 50 ps of delay at FF, and the kit's delay cells cost 2.1 to 2.6 times as much at SS (``top_gr_probe_t14.rst``). The second ECO round's mend step sizes delay cells on the timer at both corners and is the next step for them.

The detailed route
------------------

The route stage's own global route (no overflow, 697,959 um of wire) read -270.1 ps on the fill copies' paths from node fetch's read pointer, where the global-route stage had met them. The detailed route went from 16,095 violations after its first pass and 3,106 after its second to 49 after its fifth and 20 after its eighth and ninth (shorts and spacing against the supply straps in the reports of the fifth and tenth passes), and ended clean after its twelfth: 94 minutes of routing, 98 minutes for the stage, at a peak of 27.1 GB, beside R13's sign-off run and a CI trial.

The second ECO round
--------------------

The top's ECO now passes the routed level straight to the second round (``flow/vtu/eco.tcl``, 8 s, and ``eco_route``, 12 s, with nothing to route). The round's extraction gives the routed top before any repair:

::

   flow: eco2_before: WNS -144.4 ps, TNS -7417.5 ps, SLVT 0 of 46345 cells
   flow: eco: 1146 repeaters for inputs over 288 ps of slew
   flow: eco2_repaired: WNS 14.3 ps, TNS 0.0 ps, SLVT 55 of 48108 cells
   flow: eco: 169 register and macro inputs below 10 ps of hold at the fast corner, 0 other endpoints left
   flow: eco: 130 delay cells at register and macro inputs for the fast corner
   flow: eco: 39 inputs left without a cell for want of setup slack (down to 26.6 ps)
   flow: eco2_estimated: WNS 9.1 ps, TNS 0.0 ps, SLVT 55 of 48238 cells
   flow: eco2_estimated: hold WNS -23.1 ps
   flow: eco: 3286 nets changed
   flow: eco: wires of 41959 nets removed

The worst routed paths run from node fetch's read pointer to the fill copies (-144.4 ps at ``fill_slot[17]_reg``) and from its miss counter into the tracking registers (-112.8 ps), the paths that the route stage's global route had shown. The 1,146 repeaters serve the slow inputs on the routed wires, the slices' ``ray_in`` pins among them, as T14's probe expected. The round repaired setup on its estimate and left hold 23.1 ps short at FF on 39 inputs that have no setup slack for a delay cell, node fetch's south-port registers among them. Its 3,286 changed nets passed the round's limit of 2,000, so the round took the wires off every signal net and ended the incremental global route over all of them. That step ran on one thread for more than 40 minutes without finishing, where the route stage's fresh global route of the same nets took 2 minutes, and it was stopped unfinished, so ``eco2.odb`` was not written. A fresh global route when every wire comes off, or a top's own round that keeps its changes under the limit, is the next step; the changes must stay out of the files that the slice's stamps hash, since the slice is signed off. The round's route, ``eco_vt``, the final stage and the top's sign-off run have not run yet.
