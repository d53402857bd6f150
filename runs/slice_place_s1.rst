S1: first slice placement, two engines
======================================

The first placement of ``vtu_slice`` (ENGINES = 2, 85,115 cells after synthesis, core 330.5 x 105.8 um) missed the clock by 262.6 ps, with 447 ns of total negative slack. The placer's routability pass left 7.7% of the tiles overflowed.

The worst paths, from the placement report::

    Startpoint: u_ray_setup.step[3]_reg
    Endpoint: u_hit_unit.chunk_count[22]_reg
                                -262.6   slack (VIOLATED)
    Startpoint: u_restart.p4_base[0]_reg
    Endpoint: u_miss_unit.hold_slot[201]_reg
                                -259.6   slack (VIOLATED)

Both cross between units with no register at the boundary. Ray setup's miss result ran straight into the hit unit, which counts the 512-bit mask in the cycle that it accepts it. The restart pipeline's child-base add ran straight into the miss unit's slot hold logic.

Fix: the slice puts a clock-gated record register in front of the hit unit and a holding register in front of the empty-cell exit, and the miss unit takes the restart's lookup from registers. The engine count went from 2 to 1 on the trial synthesis (``engines.rst``). Run S2 shows the result.
