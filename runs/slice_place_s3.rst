S3: slice placement with the south strip held open
==================================================

Run S2 left 687 overflow in the global route, all of it on the horizontal layers in the strip south of the lower-node and ray SRAM columns. East-west traffic between the engines and the pin edge has only that strip, about 12 um tall, or M6 over the SRAMs. The floorplan now limits placement in the strip to 20% cells during global placement, and placement lifts the limit before repair and legalization.

Same netlist as S2 (RTL of commit 6cd8faf at ENGINES = 1, 77,240 cells after synthesis, 82,121 after placement, 56% utilization).

.. list-table::
   :header-rows: 1

   * - figure
     - S2
     - S3
   * - WNS at SS (ps)
     - -17.1
     - -39.8
   * - TNS at SS (ps)
     - -18.5
     - -2,269
   * - global-route overflow, M2 / M4 / M6 / total
     - 223 / 177 / 270 / 687
     - 56 / 95 / 127 / 291

The worst path now runs from ``leaf_slot[0]_reg`` to ``u_miss_unit.miss_count[2]_reg``: a compare of the slot against all 64 leaf slots, a wide OR and the miss counter's adder, about 23 levels, lengthened by the cells pushed out of the strip. It is within 5% of the period, and the fix is in the RTL: register the slot compare in the miss unit.

The remaining overflow is still in the strip. Turning the ray SRAMs R90 along the north edge would open about 70 um of crossing height, at the cost of the plan's column table; it has not been tried.

.. image:: images/vtu_slice_place.png
