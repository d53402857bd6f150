S2: slice placement, one engine
===============================

``vtu_slice`` at ENGINES = 1: 77,240 cells after synthesis (33.2% LVT, 66.8% RVT, no SLVT), 78,642 after placement repair, all 15,076 flops swapped to scan flops. The die is 332.64 x 108 um, the core 330.48 x 105.84 um, and placed cells with the five SRAMs fill 56% of it. The floorplan check passes (macro columns and orientations, 2.16 um keep-outs, every signal pin on the east edge, supply pins and signals up to M6, scan flops).

Timing at SS after placement repair::

    Startpoint: leaf_slot[1]_reg
    Endpoint: u_miss_unit.miss_count[2]_reg
                                -17.1   slack (VIOLATED)
    Startpoint: lower_lookup_slot[1]_reg
    Endpoint: u_miss_unit.woken[32]_reg
    tns max -18.49
    wns max -17.13

This is within the 5% of the period (59 ps) that the placed design may miss by before the clock tree. The two failing endpoints run from the leaf lookup's slot register through the miss unit's claim logic; splitting that comparison is the first RTL change to make.

Global route on the placed database::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      690899     327322   47.38%      3 / 0 / 223
    M4      749987     295004   39.33%      3 / 0 / 177
    M6      582854     153826   26.39%      3 / 0 / 270
    Total   3794325    1199077  31.60%      9 / 4 / 687

The overflow lies on the horizontal layers at the pin edge and between the SRAM columns. Detailed routing must not start before it is cleared: soft blockages at the mouths of the SRAM channels and a taller, narrower slice (below) are the next changes.

The slice is 332.64 um wide and 108 um tall, because its height was first taken from the plan's 109 um. With the real cell count the top then needs a die of 748 x 374 um to keep 2:1, and leaves empty bands along its north and south edges (run T1). A slice near 260 x 135 um gives a 2:1 die near 600 x 300 um with no such bands. That outline change is left to the RTL freeze.

.. image:: images/vtu_slice_place.png
