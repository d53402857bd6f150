R3 at sign-off: the routed slice judged whole
=============================================

The routed slice of run R3 (final database, GDS and synthesis netlist of that run) went through a whole ``signoff run signoff/vtu_slice.toml``, its first. It took 16 minutes on one job. The verdict was ``SIGNOFF FAIL vtu_slice (not signed off): 22 passed; failed: structure, ir, slack, clocks, electrical, record``.

::

   FAIL  structure    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": steps[2]
   FAIL  electrical   fail slew/func/SS: 190 pins over; worst _070393_/B 0.4468 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.14588 ns (at least 0), u_miss_unit.fill_head[0]_reg/QN to u_leaf_cache.u_low.u_macro/wd_in[38]; 1146 of 31935 endpoints miss, by 51.74 ns in all
                      fail hold/func/FF: -0.063734 ns (at least 0), u_descent_port.answer[101]_reg/QN to hit_in_distance[21]_reg/SI; 844 of 31935 endpoints miss, by 8.749 ns in all
   FAIL  clocks       fail port_skew/func/SS/clk: 0.060283 ns (at most 0.0588), g_engine[0].u_engine.g_lane[0].u_lane.rst_n_reg/CLK at 0.5773, mean 0.517; 5 of 591 port registers over
                      fail slew/func/TT: 191.34 ps (at most 60), u_leaf_cache.g_slot[34].tag_entry[1]_reg/CLK; 262 of 15272 pins over
   FAIL  ir           fail drop/VDD: 0.51486 % (at most 0.5), 3.6 mV at clkbuf_4_10__f_clk_regs (176.958, 90.45)
                      fail drop/VSS: 4.9191 % (at most 0.5), 34.4 mV at clkbuf_4_9__f_clk_regs (147.096, 84.24)
   ERROR record       error run: runs/signoff.csv has no row for vtu_slice: run once with --record, and commit it

Bench, coverage, mutants, equivalence, crossings, LVS, DRC, grid, routing, power and the gate-level simulations passed.

The flow had been wrong about setup
-----------------------------------

R3's final stage read WNS +88.9 ps, TNS 0, where sign-off read -145.9 ps at 1,146 endpoints. The final stage extracted the routes but never read the SPEF back, so OpenSTA timed the routed slice with no wire load. Once the stage read its own SPEF, with each cut layer given the platform's resistance (the technology LEF has none), it read -145.9 ps and TNS -51,737 ps, the sign-off figures to the tenth of a picosecond. The figures that R3's record gave for setup stand corrected by this one. The worst paths pass hold buffers placed at the clock stage (an HB2xp67 of 187 ps into a leaf SRAM's data pin) and long nets with slews of 0.2 to 0.33 ns.

Causes of the other misses
--------------------------

- ``steps[2]``: with ``ENGINES`` = 1 a slice counts at most two voxel tests a cycle, so the count's top bit is constant. It is now listed under ``[[allow]]``.
- Clock slew at TT: leaf nets below the leaf-tag and fill-queue clock gates, whose few sinks lie far apart, reach 191 ps. The ECO stage splits every clock net whose sinks pass 60 ps at SS.
- Signal slew: 190 pins at SS on long nets that no repair saw with extracted wires.
- Port skew: five ``rst_n`` registers of the engine lanes sit 60.3 ps after the mean of the port registers, 1.5 ps over the bound.
- VSS drop: one VSS rail, at y = 84.24 um, runs along the lower edge of the halo of the north SRAMs (leaf-mask low half and ray store B). The grid puts no M2-to-M5 via inside a macro's halo, so the rail has none from x = 107.7 to 174.2 um and feeds 67 um of cells from its ends, 34.4 mV at its middle. The fix is in the grid (halo or via rule) and needs the slice rebuilt from its power grid. VDD's 0.515% is over the slice's 0.5% share by 0.015 points.
- Record: ``runs/signoff.csv`` is written by a run with ``--record`` once the figures settle.
