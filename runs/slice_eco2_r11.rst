R11: the second ECO round's changes routed beside the old wires
================================================================

R11 takes R10's second ECO round (``eco2.odb``, unchanged) and routes only its changed nets beside the old wires, as R10 meant to. The changed nets' route of R9 and R10 had stopped with DRT-1231 in its third pass, at SI and SE pins of untouched registers. Each attempt now also takes the wires off every net of the cells within 5 um of a pin that has stopped the router (commit c82fb33, ``flow/lib/eco2_detail.tcl``). The slice names the three pins that stopped R9 and R10 (``flow/vtu_slice/eco2_stop_pins.tcl``), so the first attempt already clears them. Up to three attempts add the pins of new stops before the stage falls back to the route of every net.

The route
---------

``make LEVEL=vtu_slice THREADS=12 gds`` on commit c82fb33, alone on the machine:

::

   flow: eco2: routing the changed nets, log in build/vtu_slice/eco2_route_changed1.log
   flow: eco2: wires of 2025 nets within 5 um of 3 stop pins removed
   flow: eco2: detailed routing left 0 violations
   flow: vtu_slice/eco2_route took 3592 s
   flow: final: WNS -17.3 ps, TNS -209.5 ps, SLVT 1041 of 538438 cells

The first attempt passed its third pass and routed clean: 10,158 violations after the first pass, 0 after the seventh, in 57 minutes of routing at a peak of 36.2 GB. R10's route of every net took 85 minutes. So an ECO round's changes now route beside the old wires.

Sign-off
--------

The whole run (``signoff run signoff/vtu_slice.toml -j 6 --record``, 23 minutes, beside the top's placement, clock and global-route stages) passes 27 checks and is OPEN on slack alone:

::

   OPEN  slack        33 of 36 items passed, 881 s
         fail setup/func/SS: -0.01734 ns (at least 0), lower_lookup_slot[3]_reg/QN to u_lower_cache.g_tag[14].u_tag_gate.u_icg/ENA; 27 of 31935 endpoints miss, by 0.2095 ns in all
         fail hold/func/FF: -0.000269 ns (at least 0), u_cell_exit.cross_a[24]_reg/QN to u_cell_exit.cross_carry[41]_reg/SI; 1 of 31935 endpoints miss
   SIGNOFF OPEN vtu_slice (not signed off): 27 passed; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - R10 (route of every net)
     - R11 (changed nets and their neighbours)
   * - setup at SS
     - -15.6 ps at 28 endpoints, TNS -0.36 ns
     - -17.3 ps at 27 endpoints, TNS -0.21 ns
   * - hold at FF
     - -0.9 ps on 1 endpoint
     - -0.3 ps on the same endpoint
   * - detailed route
     - 85 minutes, every net
     - 60 minutes, 747 changed nets and 2,025 around the stop pins

Keeping the old wires did not keep the round's +10.6 ps. A replay of the round against R11's extraction (``slice_eco_estimate_r11.rst``) found why: setup repair swapped the inputs of 9 cells, and a swapped pin has no node in the extraction that the round times on, so its wire read no delay and its input the driver's slew. Three of those swaps lie on the ten worst paths and carry 36 to 67 ps of each path's error. Legalization moves, clock paths and the capture side add less than 1 ps. The route of every net in R9 and R10 had been blamed for the same loss. The next round (R12) repairs setup without pin swaps, which the replay reads at +10.7 ps.

Not checked here: whether R9's 28.5 ps had the same cause, and hold path by path. The project's own checks were not run again on R11, since R12 follows from the same round.

The final slice (``make LEVEL=vtu_slice IMAGE_STAGE=final image``, scaled to 1,000 pixels):

.. image:: images/vtu_slice_final_r11.png
