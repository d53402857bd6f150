R6: the slice's ECO with margins for the new route (failed, not kept)
=====================================================================

R5's ECO left every path 10 ps inside its limits on R4's extraction, and the detailed route of every net that follows it moved paths by up to 48 ps: sign-off read setup -34.0 ps, hold -37.7 ps at FF (mostly the leaf-mask SRAMs' write data), 7 slew pins and 2 clock-slew pins on R5. R6 repeated the ECO stage on R5's routed database (whose figures equal R4's) with margins for that move, in ``flow/vtu_slice/eco.tcl`` only, and routed again with ``make LEVEL=vtu_slice THREADS=12 gds``:

- clock nets split at 50 ps of slew at SS instead of 60;
- ``repair_design`` with 25% slew and capacitance margins instead of 10%;
- setup repair with a 40 ps margin instead of 10;
- hold repair with a 15 ps margin and 35 ps more hold uncertainty (43 ps) on the five SRAMs' clock pins, keeping 20 ps of setup.

A first try (R6a) with a 40 ps hold margin everywhere found 20,174 endpoints and had added 6.7% of area in 18,430 moves when it was stopped.

::

   flow: eco: 93 clock buffers added                                    (R5: 31)
   [INFO RSZ-0051] Resized 483 instances: 23 up, 0 up match, 0 down, 460 VT   (R5: 138, 132 VT)
       final | ... |   40.384 | ... | u_ray_store.u_sram_b.u_macro/wd_in[20]        (setup, margin 40)
   [INFO RSZ-0046] Found 4286 endpoints with hold violations.         (R5: 798)
   [INFO RSZ-0032] Inserted 2588 hold buffers.                        (R5: 847)
   flow: eco: 12245 nets changed
   flow: eco: detailed routing left 0 violations                      (77 minutes, peak 36.8 GB)
   flow: final: WNS -384.5 ps, TNS -53940.3 ps, SLVT 2810 of 531965 cells   (R5: -34.0 ps, TNS -319.2 ps)

The worst path of the new final database runs from ``arrive_valid_reg`` through a hold buffer ``hold26297`` (HB2xp67) that now drives the first of five BUFx5s fanning out the ray store's write data: 33.2 fF, 771 ps of slew and 359 ps in that one cell, then 19 buffer and logic stages to ``u_ray_store.u_sram_a.u_macro/wd_in[25]``. The ECO session times on the extraction of the routed database, and a net that the repair creates has no extracted wire, so the hold repair saw a light load behind a weak delay cell and kept the 20 ps of setup only on paper. With 2,588 hold buffers more such nets arose than in R5.

R6 was not kept: the stage script was restored to R5's and R5's databases and views were put back, so that ``make`` rebuilds R5. The next ECO must time its own new nets before it accepts a hold buffer, for example by routing them globally and estimating them (``estimate_parasitics -global_routing`` on the incremental route) before a second setup repair, or must restrict hold buffers to load pins, and it needs a second round on its own extraction rather than larger margins on the first. Sign-off was not run on R6.
