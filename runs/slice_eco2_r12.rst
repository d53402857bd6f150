R12 and R13: the second ECO round without pin swaps, and a hold mend by threshold voltage
=========================================================================================

R11's record traced the round's optimism to setup repair's pin swaps: a swapped pin has no node in the extraction that the round times on, so its wire read no delay. R12 runs the second round again on R10's rerouted slice (``eco_route.odb``) with setup repair told to skip pin swaps (commit 2abf216, ``eco_repair_timing_measured`` in ``flow/lib/eco_measured.tcl``), and routes its changed nets as R11 did.

R12: the round and its route
----------------------------

``make LEVEL=vtu_slice THREADS=12 gds`` on commit 2abf216. The route ran beside the top's global route of T15b (3 GB) and two probes' sessions of 2 threads:

::

   flow: eco2_before: WNS -34.0 ps, TNS -319.2 ps, SLVT 140 of 98417 cells
   flow: eco2_repaired: WNS -2.9 ps, TNS -4.1 ps, SLVT 201 of 98742 cells
   flow: eco2_estimated: WNS 10.7 ps, TNS 0.0 ps, SLVT 203 of 98742 cells
   flow: eco2_estimated: hold WNS 10.0 ps
   flow: eco: 788 nets changed
   flow: eco2: wires of 2023 nets within 5 um of 3 stop pins removed
   flow: eco2: detailed routing left 0 violations
   flow: vtu_slice/eco2_route took 3870 s
   flow: final: WNS 1.9 ps, TNS 0.0 ps, SLVT 1148 of 538443 cells

The route again finished in its first attempt (10,163 violations after the first pass, 0 after the seventh, 61 minutes at a peak of 36.6 GB). The round's +10.7 ps became +1.9 ps on the extraction, where R11's +10.6 ps had become -17.3 ps.

Its whole sign-off run (``signoff run signoff/vtu_slice.toml -j 5 --record``, 33 minutes, beside the top's clock, global-route and detailed-route stages of T16) met setup and missed hold by 0.2 ps at FF on one endpoint, R10's and R11's scan path:

::

   FAIL  slack        34 of 37 items passed, 1065 s
         fail pending/setup/func/SS: nothing fails under the pending row vtu_slice:slack:setup/func/SS: remove the row
         fail hold/func/FF: -0.000207 ns (at least 0), u_cell_exit.cross_a[24]_reg/QN to u_cell_exit.cross_carry[41]_reg/SI; 1 of 31935 endpoints miss

The path runs from the register's QN through two HB2xp67 delay cells of earlier rounds, both already RVT, to the SI pin of a register 1 um away, whose clock comes 91.8 ps later through an ECO clock buffer of the global-route stage. Every other check passed, and the run ended FAIL only on the setup row that no longer failed.

R13: a hold mend that needs no route
------------------------------------

The new stage ``eco_vt`` (commit 25abf52, ``flow/lib/eco_vt.tcl``) stands between the changed nets' route and the final stage. For each hold path at FF under 2 ps, it swaps the first cell of the data path that has a slower threshold voltage and at least 40 ps of setup slack through it. A cell of another threshold voltage has the same layout but for its implant, so the routes stay valid and no route follows. On R12 it swapped the launching register:

::

   flow: eco_vt: u_cell_exit.cross_a[24]_reg SDFHx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_R for u_cell_exit.cross_carry[41]_reg/SI, setup 127.1 to 92.6 ps
   flow: eco_vt: 1 cells swapped, hold WNS 4.9 ps

A fresh final session on the swapped database read setup +1.9 ps, as R12's. The slice's timing views written from R13 (``make slice-views``) are byte for byte R12's, since the swapped register drives no boundary path, so the top's stages that follow the views did not change.

R13's whole sign-off run (``signoff run signoff/vtu_slice.toml -j 5 --record`` on commit 12aa89f, 39 minutes, beside the top's detailed route of T16 and the own checks) passes every check:

::

   PASS  slack        36 of 36 items passed, 1266 s
   PASS  mutants      2 of 2 items passed, 1910 s
   figures: ... power_mw=44.619 period_ns=1.176 setup_slack_ns=0.001915 hold_slack_ns=0.004933
   SIGNOFF PASS vtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
     - R13
   * - round's estimate, setup and hold
     - +10.6 ps, +10.0 ps
     - +10.7 ps, +10.0 ps
     - as R12
   * - setup at SS (sign-off)
     - -17.3 ps at 27 endpoints
     - +1.9 ps
     - +1.9 ps
   * - hold at FF (sign-off)
     - -0.3 ps on 1 endpoint
     - -0.2 ps on 1 endpoint
     - +4.9 ps
   * - verdict
     - OPEN
     - FAIL (a stale pending row) on the hold miss
     - PASS

The project's own checks on R13 (``/var/cache/wt-main`` at 12aa89f): the floorplan and scan targets pass on the final database (``make LEVEL=vtu_slice CHECKED=final check-floorplan``), the scan shift passes through the 8 chains (15,272 of 15,272 scan flops, ``check-scan``), the SLVT share is 0.2% (203 of 95,255 cells, ``check-vt-share``), the four-state reset run passes (``check-reset-x``), and the latency check fails on its listed miss alone (a restart with another restart in the same cycle, 11 cycles against 8).

What is left: the slice's margins are small (1.9 ps of setup, 4.9 ps of hold), and flat timing has read hold inside a block 4 to 6 ps worse than the block alone, so a flat run on the routed top may show the slice's own hold short. The round's estimate is still about 9 ps optimistic on setup after the pin swaps are gone, which a global route of the new nets, or a margin on long ones, would cover (``slice_eco_estimate_r11.rst``).

The final slice (``make LEVEL=vtu_slice IMAGE_STAGE=final image``, scaled to 1,000 pixels):

.. image:: images/vtu_slice_final_r13.png
