R8: a second timing ECO on the rerouted slice (failed, withdrawn)
=================================================================

R7's misses (setup -34.0 ps, hold -37.7 ps at FF, 7 slew pins, 2 clock-slew pins) arise in the ECO route, which routes every net again after the first ECO has timed its repairs on the first route's wires. R8 tried a second ECO round on the ECO route's own extraction. Commit ee80a52 added it to the flow of both levels as two stages, ``eco2`` (open ``eco_route.odb``, extract, the first round's clock-slew split, ``repair_design``, setup and hold repair and hold mend with the same margins, legalize the new and resized cells, take the wires off the changed nets only) and ``eco2_route`` (``detailed_route`` of what was left unrouted, fill). R8 ran both by hand on R7's database in a scratch build folder, ``THREADS=12``.

The repair went as planned. The extraction read sign-off's figures exactly, and the round closed setup and hold on paper with few changes:

::

   flow: eco2_before: WNS -34.0 ps, TNS -319.2 ps, SLVT 140 of 98417 cells
   flow: eco: 8 clock buffers added                            (4 nets with a sink over 60 ps at SS, up to 71.2 ps)
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0094] Found 87 endpoints with setup violations.
       final |       0 |      47 |        0 |      0 |     9 |    +0.0% |   10.610 | ...
   [INFO RSZ-0046] Found 208 endpoints with hold violations.
       final |       0 |     241 |            0 |    +0.1% |  10.001 |   0.000 | ...
   flow: eco: 0 register and macro inputs below 10 ps of hold at the fast corner, 0 other endpoints left
   flow: eco: 98371 cells held, 309 free
   flow: eco: 606 nets changed
   flow: eco: wires of 348 nets removed

The route did not. ``detailed_route`` ran its track assignment over the guides of every net (427,072 vertical and 319,017 horizontal wires), not only the 606 changed ones, and its first pass went from no violations to 1.7 million between 20% and 30%, as E4's did with 12,261 changed nets:

::

   [INFO DRT-0184] Done with 427072 vertical wires in 10 frboxes and 319017 horizontal wires in 5 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:01:47, memory = 20632.11 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:03:05, memory = 30524.89 (MB).
       Completing 30% with 1700417 violations.
       elapsed time = 00:05:14, memory = 38894.94 (MB).

So the explosion does not follow the number of changed nets. Counted in OpenROAD from the saved ``eco2.odb``, 95,377 of the 95,420 signal nets carry a routing guide and 94,761 carry both a guide and their old wires, so a guide on every net was the first suspect. A fourth try cleared the guides of the 94,761 wired nets before ``detailed_route`` (a scratch script, not in the flow). Track assignment then took only the changed nets, but the first pass exploded at the same place:

::

   probe: guides cleared on 94761 wired nets
   [INFO DRT-0184] Done with 3720 vertical wires in 10 frboxes and 2766 horizontal wires in 5 frboxes.
       Completing 20% with 0 violations.
       elapsed time = 00:04:13, memory = 29787.96 (MB).
       Completing 30% with 1700644 violations.
       elapsed time = 00:06:35, memory = 37975.97 (MB).

The guides are therefore not the cause. Every try reaches about 1.70 million violations between 20% and 30% of the first pass (E4: 1.66 million at 30%), whatever is rerouted, which points at something in the routed layout that the router finds once it works over existing wires in that part of the die. It was stopped before its first DRC report (written every fifth pass), so the kind of violation is not known.

Two earlier tries of the route, beside the top's runs, were ended by the kernel for want of memory at 10% and 20% of the first pass (20.7 and 30.5 GB); the process had been given the highest OOM score, so the top's runs went on. The third and fourth were stopped by hand at 30% and 40%.

The stages were withdrawn from the flow in the next commit, so that ``make signoff`` runs as it did for R7 and T12. Sign-off was not run on R8. The next try needs the violations' kind and place, from a route left to its fifth pass alone on the machine (about 40 GB). The other choice is to take every wire off and route the slice anew (100 minutes, 35 GB, R7), which moves paths again.
