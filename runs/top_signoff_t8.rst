T8 at sign-off: the rebuilt top judged whole
============================================

The top of run T8 (final database, GDS with R4's slice GDS merged four times, synthesis netlist, slice views of R4's final database) went through a whole ``signoff run signoff/vtu.toml --record -j 8``, beside the slice's ECO trial, flat timing and a CI trial. It took 67 minutes, 64 of them for the DRC deck. The verdict was ``SIGNOFF FAIL vtu (not signed off): 21 passed; failed: macros, routing, ir, lvs, slack, electrical, record; open: clocks, levels``.

::

   FAIL  electrical   fail slew/func/SS: 282 pins over; worst place7196/A 0.443 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.11439 ns (at least 0), u_node_fetch.word_data[61]_reg/QN to u_slice_ne/fill_data[61]; 56 of 17493 endpoints miss, by 1.859 ns in all
                      fail hold/func/SS: -0.059629 ns (at least 0), u_slice_sw/steps[1] to u_counters.steps[4]_reg/D; 309 of 17491 endpoints miss, by 4.971 ns in all
                      fail hold/func/TT: -0.041446 ns (at least 0), u_slice_sw/steps[1] to u_counters.steps[4]_reg/D; 446 of 17491 endpoints miss, by 6.812 ns in all
                      fail hold/func/FF: -0.045635 ns (at least 0), u_slice_ne/hit_out_data[15] to u_hit_merge.entry[591]_reg/D; 710 of 17491 endpoints miss, by 10.78 ns in all
                      fail output_hold/func/FF: -0.001435 ns (at least 0), u_slice_ne/scan_out[1] to scan_out[25]; 1 of 215 endpoints miss
   FAIL  macros       fail lef/vtu_slice: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on M1 and 5 more
   OPEN  clocks       fail slew/func/TT: 60.568 ps (at most 60), u_hit_merge.entry[23]_reg/CLK; 2 of 7610 pins over
   FAIL  ir           fail drop/VDD: 3.0717 % (at most 2), 21.5 mV at u_slice_se (479.673, 79.023)
                      fail drop/VSS: 3.0539 % (at most 2), 21.4 mV at u_slice_sw (133.731, 70.767)
   FAIL  lvs          fail shorts: 2 shorts: net7451 to the inside of u_slice_nw, _00048_ to _00067_ to _00075_ to _00077_

The shift mode gives the same slew and hold figures. Stale rows of ``signoff/pending`` (the top's capacitance and its M3 spacing, both passing now) made electrical and routing fail as well, and the row for the missing record made record fail once this run had written the top's 17 figures to ``runs/signoff.csv``; those rows are removed, and each miss above has its row. Levels stays open, since the slice's own whole run fails.

Causes
------

- The slice abstract. To start before the slice was routed, the top's floorplan, grid, placement, tree and routes were made against the abstract written from R4's clock stage. Its obstructions cover y = 1.057 to 133.943 um of the slice on every layer; the routed slice's cover 0.043 to 134.357 um, since its router used the strips between the core and the die edge. The top's router could therefore use those strips over each slice. One LVS short runs from ``net7451`` (the buffered ``hit_out_valid[2]``) into ``u_slice_nw``, which fits that cause; the second short, between four top nets, has not been traced. The macros check finds the difference itself.
- The clock balance. The top's tree clocks its registers about 200 ps after the slices': it balances to the slice's latest register, about 170 ps behind the slices' mean, and the early views put that register 92 ps later than the final views (`flat_timing_t8.rst`_). That skew makes the hold misses from slice outputs into the counters and the hit merge, and part of the setup miss on the fill words into ``u_slice_ne``.
- IR drop. Run T7 passed the top's 2% on the same bump sources; T8 reads 3.07% (VDD) and 3.05% (VSS), worst inside two slices. The cause has not been found in this run.
- Output hold on ``scan_out[25]``: the north-east slice's chain reaches the port without a top register, and misses by 1.4 ps at FF.

Passed: lock, size, structure, crossings, equivalence, bench, design, coverage, grid, gate-level simulation, parasitics, placement, corners, power, constraints, exceptions, SDC, RTL, mutants, goals, routing (apart from the stale row) and DRC. The DRC deck ran on 385 of the die's 1,922 windows, and set aside 290,075 markers in 19 rules that stock blocks break too; the drawn windows found no short where the LVS trace found two, so the DRC pass does not clear the abstract's fault. The mutation check's survivors at the top, drawn in the slices:

::

   survivor 3 (all): rtl/vtu_slice.sv:946: u_slice_ne.u_miss_unit.claim_slot[0] stuck at 1 as the condition of 'leaf_filling_slots[claim_slot]'
   survivor 6 (all): rtl/vtu_ray_store.sv:234: 'RAY_ID_BITS'(r) >= pointer' stuck at 1, in the logic of u_slice_se.u_ray_store.upper_eligible
   survivor 19 (all): rtl/vtu_dda_engine.sv:107: ...u_lane.step_hit stuck at 1 in 'step_hit[active]', in the logic of u_slice_ne.g_engine[0].u_engine.active_stays

The next top run starts from the floorplan on the slice's final abstract and views.

.. _flat_timing_t8.rst: flat_timing_t8.rst
