R4 at sign-off: the rebuilt slice judged whole
==============================================

The routed slice of run R4 (final database, GDS and synthesis netlist of that run, flow of commit 0a88848) went through a whole ``signoff run signoff/vtu_slice.toml --record -j 3``, beside the top's detailed route. It took 55 minutes. The verdict was ``SIGNOFF FAIL vtu_slice (not signed off): 23 passed; failed: ir, clocks; open: slack, electrical``.

The two failures are rows of ``signoff/pending`` that R4 no longer needs: the IR drop of both rails and the port skew now pass, and the command fails a pending row under which nothing fails. Those rows are removed. Slack and electrical stay open under their rows, which carry R4's figures now.

::

   OPEN  electrical   fail slew/func/SS: 78 pins over; worst _088537_/A 0.5112 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.14803 ns (at least 0), u_miss_unit.fill_head[1]_reg/QN to u_leaf_cache.u_high.u_macro/wd_in[81]; 342 of 31935 endpoints miss, by 6.968 ns in all
                      fail hold/func/SS: -0.019591 ns (at least 0), u_restart.p4[41]_reg/QN to exit_leaf[29]_reg/D; 30 of 31935 endpoints miss, by 0.2639 ns in all
                      fail hold/func/TT: -0.028053 ns (at least 0), u_restart.p4[41]_reg/QN to exit_leaf[29]_reg/D; 52 of 31935 endpoints miss, by 0.8158 ns in all
                      fail hold/func/FF: -0.035851 ns (at least 0), u_lower_cache.g_tag[7].entry[6]_reg/QN to exit_leaf[5]_reg/SI; 96 of 31935 endpoints miss, by 1.607 ns in all
   FAIL  ir           fail pending/drop/VSS: nothing fails under the pending row vtu_slice:ir:drop/VSS: remove the row
                      fail pending/drop/VDD: nothing fails under the pending row vtu_slice:ir:drop/VDD: remove the row
   FAIL  clocks       fail pending/port_skew/func/SS/clk: nothing fails under the pending row vtu_slice:clocks:port_skew/func/SS/clk: remove the row
                      fail slew/func/TT: 83.769 ps (at most 60), u_leaf_cache.g_slot[43].tag_entry[17]_reg/CLK; 9 of 15272 pins over

The shift mode gives the same figures as ``func`` for slew and hold. Lock, size, structure, design, placement, equivalence, grid, LVS, crossings, macros, RTL, coverage, parasitics, corners, bench, power, routing, gate-level simulation, exceptions, constraints, SDC, DRC and mutants passed; 16 figures went to ``runs/signoff.csv``. The DRC note says that the deck ran on 76 of the die's 378 windows.

.. list-table::
   :header-rows: 1

   * - item
     - R3
     - R4
   * - setup at SS
     - -145.9 ps, 1,146 endpoints, TNS -51.7 ns
     - -148.0 ps, 342 endpoints, TNS -7.0 ns
   * - hold at FF
     - -63.7 ps, 844 endpoints
     - -35.9 ps, 96 endpoints
   * - hold at SS and TT
     - passed
     - -19.6 ps (30) and -28.1 ps (52)
   * - signal slew at SS
     - 190 pins, worst 446.8 ps
     - 78 pins, worst 511.2 ps
   * - clock slew at TT
     - 262 pins, worst 191.3 ps
     - 9 pins, worst 83.8 ps
   * - port skew
     - 60.3 ps against 58.8 ps
     - passes
   * - IR drop, VDD and VSS (limit 0.5%)
     - 0.515% and 4.92%
     - 0.31% and 0.28%

Mutants passed the bar (26 of 30 and 15 of 20), and the check names its survivors:

::

   survivor 3 (all): rtl/vtu_ray_setup.sv:359: 'entry_axis[result_axis]' stuck at 0 as the condition of 'voxel[result_axis] <= positive[result_axis] ? '0 : COORD_LAST;'
   survivor 6 (all): rtl/vtu_miss_unit.sv:368: '!hold_leaf_next[r]' stuck at 1, in the logic of u_miss_unit.lower_match
   survivor 17 (all): rtl/vtu_slice.sv:985: 'source_found && stage_load' stuck at 1, in the logic of source_pointer
   survivor 22 (all): rtl/vtu_miss_unit.sv:369: 'hold_slot_next[r] == next_leaf_slot' stuck at 1
   survivor 92 (control): rtl/vtu_restart.sv:518: 'p5_valid && !p5.exit_park' inverted, in the logic of u_restart.window4
   survivor 97 (control): rtl/vtu_ray_store.sv:290: the value after 'if (!rst_n) begin' inverted, in the logic of u_ray_store.read_waited
   survivor 101 (control): rtl/vtu_ray_setup.sv:292: 'step >= STEP_CLIP_RESULT' stuck at 1 in 'busy && step >= STEP_CLIP_RESULT'
   survivor 102 (control): rtl/vtu_restart.sv:291: u_restart.p2_valid stuck at 0 in 'p2_valid && p3_valid'
   survivor 107 (control): rtl/vtu_restart.sv:397: u_restart.lower_filling stuck at 1 in '!lower_filling'

Each survivor was then worked through against the RTL and the specification, and run on the bench in a mutated copy (the north-west slice only, as the check mutates it) with the workload, two traversal seeds and a back-pressure seed. None was killed, and no test was added:

- equivalent, by reasoning (and for survivor 3 by a scripted check of the specification's formulas on 2 million random rays): 3 (the entry axis is clamped to the same constant either way), 97 (``read_waited`` is masked by ``held_valid``, which resets in the same cycle; this verdict is wrong, see `bench_latency_checks.rst`_), 101 (``clip_time`` loaded early is overwritten before it is read);
- visible only as scheduling that the specification leaves free: 6 and 22 (a miss waits and retries instead of taking a slot; workload figure 1.0062 for 22 against 1.0088), 17 (the round-robin pointer of one slice's records moves every cycle; records may leave in any order), 92 (extra retries, 1.0086), 102 (rays from the ray store hold back while stage 3 is full, 1.0094), 107 (a ray waits on a fill for another node instead of retrying; every record still matched).

The second group can be caught only once the specification bounds the time from a miss to the ray's next voxel test, or the throughput of a workload with misses; until then these survivors stand as a listed weakness of the bench. The same work measured the bench's nine runs at 56.5 s together on a loaded machine (traversal alone 18.2 s), over the 40 s that the bench is held to; an unloaded measurement has not been made.

The power grid's change took the IR drop from 4.92% to 0.28% on VSS. The global route's repair brought the hold misses from 844 endpoints to 96 and the clock-slew misses from 262 pins to 9, but the worst setup path, the fill head's fan-out into the leaf-mask SRAMs, is where it was (`slice_route_r4.rst`_).

.. _slice_route_r4.rst: slice_route_r4.rst
.. _bench_latency_checks.rst: bench_latency_checks.rst
