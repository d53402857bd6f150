E3: the incremental timing ECO on R4
====================================

The ECO stage of commit 0a88848 ran on R4's routed database (4 threads, 228 s): extraction with each cut's resistance, the fillers taken out, ``global_route -start_incremental``, clock-slew splitting, slew, setup and hold repair on the extracted wires, legalization of the changed cells only, then the wires of the changed nets taken off and ``global_route -end_incremental``.

::

   flow: eco_before: WNS -148.0 ps, TNS -6968.1 ps, SLVT 0 of 97441 cells
   flow: eco: 31 clock buffers added
   [INFO RSZ-0038] Inserted 59 buffers in 57 nets.
   [INFO RSZ-0051] Resized 138 instances: 6 up, 0 up match, 0 down, 132 VT
   [INFO RSZ-0032] Inserted 847 hold buffers.
   flow: eco: 97302 cells held, 1120 free
   flow: eco: 2252 nets changed
   flow: eco: wires of 1276 nets removed

By the resizer's own tables on the extracted wires of the unchanged nets, setup ended at +10.1 ps (138 cells resized, 132 of them to a faster Vt) and hold at +10.0 ps. With 2,252 changed nets, under the limit of 3,000, the incremental global route ran, where run E1 had 12,261. The detailed route of the changed nets (eco_route, in a build folder of its own so as not to touch R4's results) started beside the top's sign-off run and flat timing, reached 10% of its first pass with no violation at 18.7 GB after 4.5 minutes, and was stopped by the project's memory guard when the machine had 2.5 GB left, to keep the top's sign-off run alive. E3 therefore has no routed result; the figures above are estimates.
