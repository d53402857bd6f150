R11 probe: where the second ECO round's estimate went wrong
===========================================================

The second ECO round of R11 read +10.6 ps of setup on its estimated view, and the final stage read -17.3 ps on the routed slice. This probe compared the ten worst setup endpoints of R11 in both views, stage by stage, at the slow corner. The routed view is ``final.odb`` with ``final.spef``, read as ``flow/lib/final.tcl`` reads them, and it gives -17.3 ps again. The estimated view comes from a replay of the round on ``eco_route.odb`` with ``eco2_before.spef``, with the steps of ``flow/lib/eco2.tcl`` in the same order and the reports kept out of the build folder. The replay reads +10.6 ps at ``status[6]_reg/D`` as the round's log does, and its netlist equals ``eco2.odb`` (95,260 cells, the same masters, 617.7 um of legalization moves).

Reading ``eco2.odb`` with the extraction and estimating its 325 new nets gives +4.4 ps instead (+6.2 ps before the estimate). The extraction is then read onto the changed netlist, and the reader drops every node whose pin has left its net, with more than 1,000 warnings (STA-1651). The round read the extraction first and changed the netlist afterwards. The replay is therefore the faithful view, and the table uses it.

What you see
------------

Pin swaps carry the error. Setup repair swapped the inputs of 9 cells (RSZ-0043), and 3 of them lie on these paths. A swapped pin has no node in the extraction, so the timer gives its wire no delay and its input the driver's slew. The routed wire is still there, 100 um long for ``net14254``. The repair took these swaps as gains that the route then took back.

- ``_102518_`` (XNOR2x2, A and B swapped) sits on all nine ``cross_carry[3]_reg`` paths. Its net ``net14254`` runs from ``rebuffer14255`` at x = 89.7 um to x = 187.8 um. The estimate gives the wire 0.0 ps and the pin 45 ps of slew. Routed, the wire takes 49.7 ps and the slew is 154 ps, which adds 17.6 ps to the XNOR. That is 67.3 ps of the 67.1 ps gap.
- ``_101299_`` (OR4x1, A and D swapped) and ``_101210_`` (OR4x2, A and B swapped) sit on the clock gate path. Their nets lose 35.9 ps and 7.9 ps.
- ``net22620`` and ``net11706`` keep stale extractions that are pessimistic by 3.9 ps and 4.2 ps. The first lost its wire only because ``_070387_`` on it swapped to SLVT in place, and the second came back from the route 1.3 fF lighter.
- Launch clocks agree to 0.1 ps, and capture sides to 0.9 ps.
- Legalization changes nothing here. It moved 354 cells (up to 35.0 um, a repeater), and the worst slack and all ten paths read the same before and after it to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - path at SS
     - estimated (ps)
     - routed R11 (ps)
     - nets that make the estimate optimistic (+) or pessimistic (-), ps
   * - ``lower_lookup_slot[3]_reg`` to ``g_tag[14]`` gate ``ENA``
     - +18.4
     - -17.3
     - ``_045602_`` swap +35.9, ``_021198_`` swap +7.9, ``net11706`` -4.2, ``net22620`` -3.9, capture -0.9, rest +0.9
   * - ``cross_carry[3]_reg`` to ``face_next[0]_reg``
     - +56.9
     - -10.2
     - ``net14254`` swap +67.3, capture -0.2
   * - the same to ``face_next[10]``, ``[6]``, ``[1]``, ``[3]``
     - +57.1, +57.2, +57.6, +57.6
     - -10.0, -10.0, -9.6, -9.5
     - ``net14254`` swap +67.3 on each
   * - the same to ``face_next[4]``, ``[11]``, ``[2]``, ``[13]``
     - +57.8, +57.9, +58.0, +58.5
     - -9.4, -9.2, -9.1, -8.6
     - ``net14254`` swap +67.3 on each

The R11 path to the clock gate is not the path of ``eco2_before.rpt``. Before the round the worst path ran through ``_070387_`` and ``_070428_`` into ``_101210_/B`` and ``_101299_/A``. After the swaps the timer saw those pins free of wire, and the path through ``_070488_`` and ``_070491_`` became the worst one.

Changes tried on the replay
---------------------------

.. list-table::
   :header-rows: 1

   * - variant
     - worst setup (ps)
     - clock gate path (ps)
     - ``face_next`` paths (ps)
   * - the round as it runs
     - +10.6
     - +18.4
     - +56.9 to +58.5
   * - every net of a new, resized or moved cell estimated (747 nets)
     - +4.1, at the clock gate
     - +20.9
     - +56.9 to +58.5
   * - those and every net whose pins changed (763 nets)
     - +4.1, at the clock gate
     - +24.0
     - +20.6 to +22.2
   * - the same with each length taken 1.19 times
     - -26.8, at ``g_miss[3].entry[31]_reg/D``
     - -1.8
     - +5.1 to +6.8
   * - setup repair without pin swaps
     - +10.7
     - not compared
     - not compared
   * - without pin swaps, 788 touched nets estimated
     - +10.5
     - not compared
     - not compared
   * - routed R11
     - -17.3
     - -17.3
     - -10.2 to -8.6

The round's list of changed nets misses swapped pins, because a swap keeps the cell's master and place. Adding those nets moves the ``face_next`` paths by 36 ps, but the estimate stays 31 ps short. The round's estimate gives each load a star wire from the driver, at the kit's mean resistance and capacitance per micron. On long nets with several loads that halves the wire delay. It gives 23.9 ps for ``net14254`` (49.7 ps routed), 15.4 ps for ``net22620`` (31.4 ps) and 16.5 ps for ``_045602_`` (28.4 ps). Over the 205 changed nets of 20 um or more, the routed wire load is 1.19 times the estimate at the median (quartiles 1.04 and 1.35). Scaling every length by that figure overshoots elsewhere and still misses these paths by 15 ps.

Without pin swaps the round reaches +10.7 ps. Its first setup repair makes 62 resizes, 55 of them to SLVT, where the round's made 45 resizes and 9 swaps. A fresh estimate of every touched net moves it by only 0.2 ps, since the extraction of an untouched pin stays valid. That variant was not routed, so its routed slack is unknown.

What the round should do
------------------------

- Repair setup with ``-skip_pin_swap`` in ``eco_repair_timing`` whenever the level is timed on an extraction. A swap is invisible to the extraction, and three swaps make up nearly all of the 36 to 67 ps of optimism on these ten paths.
- Re-estimate every net whose pin set changed, not only nets with new names, after each repair step. Build the list from the pins, since a swap keeps the cell's master and place.
- Do not take the wire off a net only because a cell on it changed its threshold voltage in place. Its extraction stays valid, and rerouting ``net22620`` changed it by 0.6 fF.
- For the nets that the round adds, time a global route of those nets rather than a star from the driver, or keep a margin of twice the star's wire delay on nets over 50 um. This probe did not test the global route.

Where the two worst classes stand
---------------------------------

``cross_carry[3]_reg`` stands at (2.0, 15.7) um, beside the multiplier row logic that drives its D (``_109155_`` at x = 2.8 um) and its scan neighbours ``cross_sum[3..8]_reg``. Its QN feeds only ``_094294_`` next to it. The path then crosses the slice three times. It runs 76 um from ``place10168`` (x = 6.4) to ``_094303_`` (x = 82.1), then 98 um from ``rebuffer14255`` (x = 89.3) to ``_102518_`` (x = 187.5). It comes back 84 um to ``_102519_`` (x = 103.4) and goes out again to ``_102608_`` (x = 187.0) near the ``face_next`` registers at x = 190 um. ``_102518_`` stands east for its other load, ``rebuffer14244`` at x = 188.1. Moving the register gains nothing, since its own nets are 1 um long. A copy of ``_102518_`` near x = 100 um for ``_102519_`` would save one crossing.

``lower_lookup_slot[3]_reg`` stands at (90.7, 99.4) um on the clock leaf of ``u_restart.clk_p2`` with ``next3[7..9]`` and ``lookup_slot[2]``. Its D comes through ``wire22565`` from x = 181 um. Its QN drives ``place11706``, with three loads at x = 92 to 99 and three at x = 186 to 189, and ``place11707``, with seven loads at x = 83 to 93. The inverter ``_070355_`` at x = 188.7 makes ``lower_lookup_slot[3]`` for loads at x = 183 to 192. Through ``place11252`` and ``wire22621`` it also feeds eight loads back at x = 90 to 100 (``net22620``), a round trip of about 230 ps. Moving the register east would stretch its ten western loads. An inverter of its own near x = 92 um for ``net22620``'s loads would save the round trip. The rest of the path runs ``_101211_`` (x = 126.9) to ``_101299_`` (x = 191.1) and on to the gate at x = 229.2 um.

What was not checked
--------------------

- Hold was not compared path by path. The fast corner reads +10.0 ps in every variant.
- No variant was routed, and the global route estimate was not tried.
- The gap between rereading ``eco2.odb`` (+4.4 ps) and the replay (+10.6 ps) was not traced net by net.
- Only the ten worst R11 endpoints were compared. R9's 28.5 ps of optimism was not traced, so it may or may not have had the same cause.
