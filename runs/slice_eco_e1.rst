E1 and E2: the slice's first timing ECO
=======================================

The ECO stage (commit 98422c8, then 72ee6ae) opened the routed slice of run R3 with its fillers removed, extracted it with each cut's resistance, read the SPEF at SS and FF, and repaired in order: clock nets whose sinks passed 60 ps of slew at SS, signal slew and capacitance, setup with SLVT cells allowed, and hold at FF. New and resized cells were legalized with every other cell held in place.

::

   flow: eco_before: WNS -145.9 ps, TNS -51736.8 ps, SLVT 0 of 98152 cells
   flow: eco: 116 clock buffers added
   [INFO RSZ-0038] Inserted 111 buffers in 79 nets.
   [INFO RSZ-0094] Found 883 endpoints with setup violations.
   [INFO RSZ-0051] Resized 370 instances: 163 up, 0 up match, 0 down, 207 VT
   [INFO RSZ-0046] Found 4961 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4351 hold buffers.
   flow: eco: 94346 cells held, 9668 free

Setup repair ended at +6.4 ps by the resizer's estimate, one endpoint short of its 10 ps margin, with 207 cells swapped to SLVT. The first hold repair had released the scan controls, as the clock stage does, and stopped after 5,450 passes at -109.3 ps on ``rst_n_reg/SE`` of an engine lane, a scan-enable pin that both modes hold constant and no buffer mends; it placed 2 buffers. With the controls held at 0 the second repair placed 4,351 and met its 10 ps margin.

E1 then released the wires of the 12,261 nets whose pins or cells had changed and ran the detailed router on them beside the old wires. Its first pass reached 3,274,435 violations at 90% after 30 minutes, at 41.6 GB, and was stopped. The eco_route stage that replaced it removes every signal wire and routes the slice anew on a fresh global route. Its run (E2) on the same repaired database was killed by the kernel's out-of-memory handler at 50% of the first pass (34.3 GB for the router, beside the top's sign-off run and the CI trial), so the slice has no routed ECO yet. The repaired, unrouted database is the input of the next route, which needs the machine's memory to itself for about 70 minutes.

Not yet known: the routed and extracted timing after the ECO, the clock slew at TT after the 116 buffers, and the port skew, which the ECO does not address.
