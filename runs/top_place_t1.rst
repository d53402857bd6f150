T1: first top-level placement
=============================

``vtu`` with four placements of the slice (abstract and timing views written from the placed database of run S1, the two-engine slice, which has the same outline), 30,810 top cells after synthesis (30.8% LVT, 69.2% RVT, no SLVT), 7,526 flops. The die is 747.9 x 374.0 um (2:1). The spine runs down the middle with the upper-node SRAMs as a 2 x 2 block at its centre, the ray corridor runs from the west pins to the spine, and the eastern slices stand closer together than the western ones.

Timing at SS after placement repair::

    -54.3  match_key[10]_reg -> match_key[6]_reg
    -34.2  match_key[10]_reg -> match_key[7]_reg
    tns max -1202.47
    wns max -54.26

The worst paths are in the descent pipeline's root match, within the 5% margin. Global route overflow is 1,047, mostly on the vertical layer over the spine beside the SRAM block.

The empty bands along the north and south edges come from the slice's 108 um height (run S2); the die shrinks to about 600 x 300 um with a slice near 260 x 135 um.

.. image:: images/vtu_place.png
