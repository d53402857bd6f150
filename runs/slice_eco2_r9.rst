R9: the second timing ECO on the rerouted slice, with the extraction in a session of its own
=============================================================================================

R8 found that a detailed route of a few changed nets beside the old wires grew to 1.7 million violations, as E1 and E4 had, and withdrew the second ECO round. The cause is the extraction in the ECO session. ``extract_parasitics`` rewrites every wire of the database in its own order and drops the router's patches, and each ECO session extracted first and routed afterwards, so the router then met every old wire as a new violation. The DEF of R7's ``eco_route.odb``, written in one session before and after ``extract_parasitics``:

::

   DEF                            RECT lines   bytes
   before extract_parasitics       160,808     148,146,390
   after extract_parasitics            611      88,000,606

The net ``_000000_``, for example, goes from 28 segments and 17 vias with its patches to four compressed paths without them. ``flow/lib/final.tcl`` already wrote its database ahead of extraction for that reason.

Commit aec5d9f puts the extraction in a child session (``flow/lib/extract.tcl``, which writes the SPEF and never the database) and returns the second ECO round of R8 (``eco2``, ``eco2_route``) to the flow of both levels. The first ECO of both levels still takes every wire off and routes the level again, which is not harmed by the extraction in its session. It could now route only its changed nets, but the slice's ECO library is among the inputs of the slice's global route, so that change waits for a run that redoes the slice from there.

R9 ran ``make LEVEL=vtu_slice THREADS=8 eco2_route`` on R7's build folder.

The repair
----------

The round found and repaired the same as R8, since its extraction is the same:

::

   flow: eco2_before: WNS -34.0 ps, TNS -319.2 ps, SLVT 140 of 98417 cells
   flow: eco: 8 clock buffers added
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0094] Found 87 endpoints with setup violations.
       final |       0 |      47 |        0 |      0 |     9 |    +0.0% |   10.610 | ...
   [INFO RSZ-0046] Found 208 endpoints with hold violations.
       final |       0 |     241 |            0 |    +0.1% |  10.001 |   0.000 | ...
   flow: eco: 98371 cells held, 309 free
   flow: eco: 606 nets changed
   flow: eco: wires of 348 nets removed

The route
---------

The first attempt's first pass, where R8 had reached 1.7 million violations at 30%, stayed near the changes:

::

       Completing 20% with 0 violations.
       elapsed time = 00:04:57, memory = 24166.48 (MB).
       Completing 30% with 1086 violations.
       elapsed time = 00:08:21, memory = 30753.71 (MB).
   [INFO DRT-0199]   Number of violations = 3302.          (first pass, 29:42)
   [INFO DRT-0199]   Number of violations = 1535.          (second pass)

The router still works over the whole die in each of its first three passes, so routing few nets takes about as long per pass as routing all of them (29.7 minutes for the first pass here, 23.3 for R7's full route). At 20% of the third pass it stopped:

::

   [ERROR DRT-1231] Pin u_restart.next3\[161\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_lower_cache.g_tag\[9\].entry\[4\]_reg/SI does not have access point

Both are SI pins of scan flops at x = 196.074 um on untouched, routed nets, which the third pass had ripped up. Three of R9's new hold cells stand 1.3 to 3.1 um from the first. Following the kit notes, a second attempt (commit d338802, each attempt in a session of its own) took the wires off those two nets as well and started again from ``eco2.odb``. It repeated the first to within one violation (3,303 after the first pass, 1,535 after the second) and stopped at the same place with a third pin:

::

   [ERROR DRT-1231] Pin lower_lookup_node\[31\]_reg/SE does not have access point

Each attempt costs 55 minutes before the stop, and the stops move from pin to pin, so the route no longer chases them (commit ba9eb1e). After a DRT-1231 the next attempt takes every signal wire off and routes the slice anew on its guides, as the first ECO does. The stop is remembered under the checksum of ``eco2.odb``, so a later run on the same database goes straight to that attempt, as the third attempt of R9 did.

The third attempt took every one of the 94,761 signal wires off and routed the slice anew on its guides in 123 minutes at 8 threads (R7's ECO route: 98 minutes at 12), peak 33.3 GB, with the same course as R7's:

::

   flow: eco2: wires of every net removed (94761)
   [INFO DRT-0199]   Number of violations = 41939.     (R7: 41515)
   [INFO DRT-0199]   Number of violations = 5999.
   [INFO DRT-0199]   Number of violations = 4651.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   flow: eco2: detailed routing left 0 violations
   flow: final: WNS -17.9 ps, TNS -182.7 ps, SLVT 974 of 538487 cells

The final stage, the GDS and the three timing views followed under ``make`` (commit ba9eb1e), and then a whole ``signoff run signoff/vtu_slice.toml -j 12``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R7
     - R9
   * - setup at SS, func
     - -34.0 ps at 46 endpoints, TNS -0.32 ns
     - -17.9 ps at 30 of 31,935 endpoints, TNS -0.18 ns
   * - hold at FF
     - -37.7 ps at 32 endpoints
     - -15.0 ps at 3 endpoints
   * - hold at TT / SS
     - -24.9 / -9.9 ps
     - met (+7.8 / +15.8 ps)
   * - slew over 320 ps at SS
     - 7 pins, worst 402.5 ps
     - 7 pins, worst 401.0 ps
   * - clock slew at TT
     - 2 pins, worst 65.7 ps
     - passes
   * - port skew at SS
     - passes
     - 74 ps at ``hit_out_data[41]_reg`` against 58.8 ps, 1 of 593 port registers
   * - verdict
     - OPEN, 25 checks passed
     - FAIL, 25 checks passed (clocks: the port skew, and the clock-slew row of the pending list, which no longer fails)

The repair read +10.6 ps of setup and +10.0 ps of hold on R7's wires; routing every net again took 28.5 ps of setup and 25 ps of hold from that. The worst setup path is R7's (``lower_lookup_slot[3]_reg`` into the enable of ``u_lower_cache.g_tag[14]``'s tag gate), 16 ps better. The worst hold path is new and of the round's own making: a scan path between two tag registers of leaf slot 33 (``tag_entry[17]`` to ``tag_entry[5]``), whose gated clock both ECO rounds split to mend its slew. At FF the capturing register's clock passes three splitting buffers (``eco_clkbuf_7522478`` of this round, 68.0 ps into a long wire, and two of the first round) and arrives 136.7 ps after the launching one's, which passes one. The round had timed its new clock nets without wires. Three HB2xp67 on the scan path left it 15.0 ps short. The seven slew pins are the same gates' inputs as in R7 (``_101414_/B1``, ``_101315_/A3`` and others), which the round's ``repair_design`` did not reach.

The picture of the final slice (``make LEVEL=vtu_slice IMAGE_STAGE=final image``, scaled to 1,000 pixels):

.. image:: images/vtu_slice_final_r9.png

The whole run's own lines:

::

   OPEN  electrical   7 of 13 items passed, 664 s
   OPEN  slack        33 of 36 items passed, 666 s
   FAIL  clocks       9 of 11 items passed, 1134 s
           fail port_skew/func/SS/clk: 0.07394 ns (at most 0.0588), hit_out_data[41]_reg/CLK at 0.5819, mean 0.5079; 1 of 593 port registers over
           fail pending/slew/*: nothing fails under the pending row vtu_slice:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 1271 s
   PASS  routing      6 of 6 items passed, 1658 s
   SIGNOFF FAIL vtu_slice (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

DRC, LVS, equivalence, gate-level simulation, IR drop and the rest pass as on R7. The pending list now has R9's figures, drops the clock-slew row and lists the port skew, whose register's clock path has not been read, so the next whole run should end OPEN. That run was not made. ``signoff run --only slack --record`` renewed ``runs/signoff.csv``.

Not done: the top has not been rebuilt on R9's views, so T12 (built on R7) and R9 do not form one assembled unit, and flat timing was not run on R9. The slice's new LEF sends the top back to its floorplan stage under ``make``.

What R9 shows for the next round: the route of every net moves paths by 25 to 30 ps, which is more than the round's 10 ps margins. The round's clock-slew splits cost hold and port skew that its own timing could not see, since their nets had no wires. Routing only the changed nets keeps the other wires, but stopped twice here on DRT-1231.
