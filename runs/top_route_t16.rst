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

The worst routed paths run from node fetch's read pointer to the fill copies (-144.4 ps at ``fill_slot[17]_reg``) and from its miss counter into the tracking registers (-112.8 ps), the paths that the route stage's global route had shown. The 1,146 repeaters serve the slow inputs on the routed wires, the slices' ``ray_in`` pins among them, as T14's probe expected. The round repaired setup on its estimate and left hold 23.1 ps short at FF on 39 inputs that have no setup slack for a delay cell, node fetch's south-port registers among them. Its 3,286 changed nets passed the round's limit of 2,000, so the round took the wires off every signal net and ended the incremental global route over all of them. That step ran on one thread for more than 40 minutes without finishing, where the route stage's fresh global route of the same nets took 2 minutes, and it was stopped unfinished, so ``eco2.odb`` was not written.

The top's own second round
--------------------------

The top now has a round of its own (``flow/vtu/eco2.tcl``), so that the library's round, whose bytes the signed slice's stamps hash, stays as it is. It makes the same repairs and differs in three places.

- The changes are routed globally anew. With a limit of 5,000 the incremental global route took the 3,291 changed nets, ran 25 minutes on one thread and was stopped without an end (the router's incremental mode adds every net that crosses an overflowed region, and it iterates until that region clears). The round now takes the wires off the changed nets only and runs a fresh global route of the level (about a minute at 12 threads). The detailed route keeps the wires of every other net.
- A fresh global route leaves its old guides on a net that has lost its loads, and the detailed router stopped at once on the net of ``clkdelay_9089514``, whose only load, the clock buffer ``wire8528``, the round had taken out after moving its sinks (``DRT-0222 Pin clkdelay_9089514/Y is not visited by any guide``). The round now takes out each delay buffer that the moved sinks leave idle, up the chain; here it was one.
- Hold at the request registers is mended on the short branch. ``fetch_req_ready`` reaches each request address register twice, through the load enable (the setup path, through ``clone9609`` and an OA211) and through a NAND2 straight into the same AO21 (the hold path). A probe of T16's routed extraction read the 41 registers at 932 to 936 ps at SS and 568 to 571 ps at FF, where the budgets' reference register (``u_upper_cache.g_queue[3].g_entry[1].stored[40]_reg``) stands at 944.0 ps late at SS and 500.2 ps early at FF: ``fetch_req_addr[27]_reg`` had 62 ps of path at FF against 84 ps needed, and 30 ps of setup slack at D, too little for any delay cell there. The round now puts the delay on the path's input pin with the most setup slack, if that pin has at least 50 ps. A first try with a 20 ps bound put HB1 cells on 70 of node fetch's response registers and took their setup to -20.4 ps; with 50 ps the round put HB3 cells on three short branches:

::

   flow: eco: HB3xp67_ASAP7_75t_R before _43904_/A2, hold at u_node_fetch.request_count[0]_reg/D -23.1 to -15.7 ps, setup there 19.0 ps
   flow: eco: HB3xp67_ASAP7_75t_R before _44260_/A2, hold at fetch_req_addr[27]_reg/D -21.8 to 7.0 ps, setup there 13.7 ps
   flow: eco: HB3xp67_ASAP7_75t_R before _44276_/A2, hold at fetch_req_addr[23]_reg/D -20.3 to 1.4 ps, setup there 13.8 ps
   flow: eco: 3 delay cells on short branches
   flow: eco2_estimated: WNS 9.1 ps, TNS 0.0 ps, SLVT 55 of 48240 cells
   flow: eco2_estimated: hold WNS -15.7 ps

The others (34 request registers at -5.5 to -3.3 ps and about 60 of node fetch's response registers at -4.3 to -0.4 ps, each already behind a delay cell of the mend step) have no pin on their hold path with 50 ps of setup slack. Both groups are inputs of the south port, and their hold is set by the budgets' model: the input changes at the reference register's early clock at FF, and the register captures at its own late clock, with the 5% derate on both whole clock paths (about 530 ps each, no common path credited), so each such path needs about 80 ps at FF while its setup window at SS, after 765 ps outside, is about 260 ps. The kit's delay cells cost 2.1 to 2.6 times their FF delay at SS, and moving a register's clock trades 1.65 ps of setup for each picosecond of hold, so neither fits both margins at these registers.

The round's route and the final stage
-------------------------------------

With these changes the round ran in 217 s (3.4 GB) and changed 3,291 nets. The route of the changed nets stopped once in the first pass of its first attempt, at a pin of an untouched register (``DRT-1231 Pin u_upper_cache.g_lane\[2\].stored_index_base\[29\]_reg/SE does not have access point``). Its second attempt took the wires off the 451 nets within 5 um of that pin as well and went from 22,523 violations after the first pass and 2,502 after the second to 36 after the fourth and none after the eighth: 74 minutes of routing, 91 minutes for the stage with the stopped attempt, at a peak of 24.1 GB, beside a CI trial. The library's ``eco_vt`` stage then stopped in the timer (signal 6 in ``getProperty`` on a path end) after its first swap, because it read the second of the paths found before the swap; the top has its own copy of the stage (``flow/vtu/eco_vt.tcl``), which names the endpoints first and finds each path again. That stage swapped one gate to RVT for hold, and the final stage read:

::

   flow: eco_vt: _43903_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_R for u_node_fetch.request_count[0]_reg/D, setup 57.7 to 47.9 ps
   flow: eco_vt: 1 cells swapped, hold WNS -6.3 ps
   flow: final: WNS -54.4 ps, TNS -427.0 ps, SLVT 355 of 884857 cells

The round estimated +9.1 ps and the route gave -54.4 ps. The worst paths run from node fetch's read pointer to the fill copies again (``fill_data[467]_reg``, -54.4 ps), and from the upper queue into its next entry (-22.2 ps). On both, a repeater that the round put midway along an extracted net reads 31 to 80 ps of wire delay at its input after the route:

::

   place5945/Y (BUFx2_ASAP7_75t_R)           fanout 2, 31.0 fF, slew 257.7, 93.2 ps
   eco_repeater_31614603/A (BUFx4f_ASAP7_75t_R)     slew 335.3, wire 79.9 ps
   eco_repeater_31614603/Y                          84.4 ps
   fill_data[467]_reg/D                             slack -54.4 ps

The round timed such an input with no wire at all. A repeater takes over a load of a net whose extraction has no node at the repeater's input, so the timer gives the input the driver's own arrival, and before the repeater the same load read 110.3 ps of wire (a probe on T16's routed extraction read ``fill_data[467]_reg/D`` at -60.8 ps before any repeater, and at +88.5 ps once repeaters stood at every input over 200 ps of slew with the round's estimates on their new nets). Giving such rewired nets the round's estimated wire instead (a trial of the round, not kept) made them shorter still, 6.7 fF against the 31.0 fF that the route laid, because the top's nets cannot run straight across the slices. Neither estimate holds on these nets, so the error is mended after the route: ``eco_vt`` at the top now first speeds up the cells of each failing setup path one threshold voltage, where the paths through the cell keep 15 ps of hold at FF, which keeps the layout and the routes. A trial of that stage on T16's routed database:

::

   flow: eco_vt: fill_data[467]_reg/D setup -54.4 to 34.7 ps
   flow: eco_vt: u_upper_cache.g_queue[1].g_entry[1].stored[18]_reg/D setup -22.2 to 4.3 ps
   flow: eco_vt: u_node_fetch.response_data[53]_reg/D setup -3.1 to 34.1 ps
   flow: eco_vt: fetch_req_addr[23]_reg/D setup -2.7 to 17.0 ps
   flow: eco_vt: fetch_req_addr[27]_reg/D setup 0.7 to 20.2 ps
   flow: eco_vt: 8 cells sped up, setup WNS 2.2 ps
   flow: eco_vt: _43903_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_R for u_node_fetch.request_count[0]_reg/D, setup 57.7 to 47.9 ps, hold now -6.3 ps
   flow: eco_vt: _44211_ NAND2x2_ASAP7_75t_L to NAND2x2_ASAP7_75t_R for fetch_req_addr[26]_reg/D, setup 16.9 to 7.4 ps, hold now 2.9 ps
   flow: eco_vt: 2 cells swapped, hold WNS -6.3 ps

That trial leaves 35 endpoints below 0 ps of hold at FF: ``u_node_fetch.request_count[0]_reg`` at -6.3 ps with 4.5 ps of setup, and 34 of node fetch's response registers at -3.0 to 0.0 ps with 15 to 21 ps of setup, whose paths (pin, input buffer, delay cell) are RVT already, so no slower voltage is left to them.

Sign-off
--------

The whole ``signoff run signoff/vtu.toml --record`` ran on T16 before ``eco_vt`` gained its setup step (commit 74b7e62, final stage at -54.4 ps), in 67 minutes at ``-j 6``, beside flat timing, the hand-off views and their check:

::

   SIGNOFF FAIL vtu (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.054434 ns (at least 0), u_node_fetch.buffer_read_pointer[1]_reg/QN to fill_data[467]_reg/D; 23 of 18595 endpoints miss, by 0.427 ns in all
   fail hold/func/FF: -0.005993 ns (at least 0), fetch_req_ready to u_node_fetch.request_count[0]_reg/D; 32 of 18593 endpoints miss, by 0.04477 ns in all
   fail slew/func/SS: 234 pins over; worst eco_repeater_4114328/A 0.6327 ns (at most 0.32), eco_repeater_4014327/A 0.6326 ns (at most 0.32)
   fail slew/func/TT: 99.333 ps (at most 60), u_upper_cache.g_queue[3].g_entry[0].stored[45]_reg/CLK; 4 of 8159 pins over
   fail pending/*: nothing fails under the pending row vtu:levels: remove the row

Every other check passed, DRC and LVS among them, and the levels check found the slice's views and GDS as the top was built on them, so its only failure was the stale pending row. The static IR drop is 1.31% on VDD and 1.61% on VSS, T12's figures, with each slice at the 44.62 mW of its own run; the tile's power is 216.96 mW. The rebuilt ``eco_vt`` and final stages (commit 0e760d3; the trial's swaps, with the final stage's extraction at +1.4 ps and TNS 0) were then judged by the timing checks alone (``signoff run --only slack,clocks,electrical --out build/signoff-t16b``):

::

   fail pending/setup/func/SS: nothing fails under the pending row vtu:slack:setup/func/SS: remove the row
   fail hold/func/FF: -0.005993 ns (at least 0), fetch_req_ready to u_node_fetch.request_count[0]_reg/D; 32 of 18593 endpoints miss, by 0.04477 ns in all
   figures: period_ns=1.176 setup_slack_ns=0.001423 hold_slack_ns=-0.005993

Setup is met at the top, by 1.4 ps on sign-off's own extraction. Hold misses by 6.0 ps at FF on 32 inputs of the south port, the clock slew at the four registers and the 234 slew violations are unchanged, since the stage changes no wire and no clock cell.

.. list-table::
   :header-rows: 1

   * - T16
     - setup at SS (ps)
     - hold at FF (ps)
     - slew over 320 ps at SS
     - clock slew over 60 ps at TT
   * - routed, before the second round
     - -144.4
     - 
     - 
     - 
   * - the round's estimate
     - +9.1
     - -15.7
     - 
     - 
   * - after the round's route (whole sign-off)
     - -54.4 (23 endpoints)
     - -6.0 (32)
     - 234 pins
     - 4 pins
   * - after eco_vt's setup step (timing checks)
     - +1.4
     - -6.0 (32)
     - 234 pins
     - 4 pins

Before the eco_vt rerun the build's ``eco2.odb`` had been overwritten by the trial of the rewired-net estimate. It was made again by its own stage and came out byte for byte as before (SHA-1 922a59a6), so its route was kept: the route's input stamp was written again by its own rule and the routed database's date set after it, instead of a 91-minute route of the same input.

What is left and what comes next
--------------------------------

- The slew at the repeaters' inputs: 209 of the 234 pins. The round places a repeater midway on the straight line between driver and load, and in the spine that point often falls inside the block of the four upper-node SRAMs (about x = 288 to 328 um), so the legalizer moves it to that block's nearer edge, which is as often the far side from the driver. A probe of T16's final database:

  ::

     _36137_/Y (INVx2)       at (326.3, 116.0)   drives eco_repeater_4114328/A at (287.3, 114.3)
     eco_repeater_4114328/Y                      drives _37827_/A2 at (286.0, 111.4); asked for at (306.0, 113.8)
     place6729/Y (BUFx3)     at (266.2, 139.5)   drives eco_repeater_1614303/A at (329.5, 104.6)
     eco_repeater_1614303/Y                      drives u_slice_se/ray_in_data[75] at (347.1, 71.0); asked for at (306.7, 105.2)
     place5945/Y (BUFx2)     at (274.2, 102.7)   drives eco_repeater_31614603/A at (328.2, 106.2)

  The weak driver then drives a wire around the SRAM block, and the repeater has nothing left to do. A repeater placed on the driver's side of any macro, or a larger driver, drives the long wire from its start, and the round can time that without a node at the repeater.
- The four clock pins behind ``wire8537``: a move of that buffer beside its registers, or a split at the registers, needs a route of two clock nets.
- Hold at the south port's inputs, after three attempts, with the reason in ``signoff/pending``.
- Each of these needs another route of changed nets (about 90 minutes) and a whole sign-off run (67 minutes).
