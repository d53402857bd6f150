T12: the top rebuilt by make signoff, with the denser M8 grid
=============================================================

After R7, ``make signoff`` went on to the top (``make vtu-gds``, 12 threads) with the slice views of R7's final database and extraction, the RTL of the freeze (d787a6a) and the flow of commit 7fc7201. The flow differs from T11's in the grid, whose M8 pairs now stand every 6.4 um (run P1), and in the ECO stage, whose mend step now reports what it leaves. Every stage before the ECO runs under make here, where T11's clock and global-route stages ran in a scratch folder.

::

   flow: die 613.44 x 306.72 um from a slice of 265.32 x 135.00 um
   flow: spine 80.60 um, ray corridor 31.32 um, east channel 11.88 um
   flow: vtu/pdn took 86 s
   flow: place: WNS 31.2 ps, TNS 0.0 ps, SLVT 0 of 37807 cells
   flow: round 1: 678 delay buffers for sinks at 978.7 ps, chains' wires 2934 um, 2558 um in order of place (0 chains with a chain inside kept)
   flow: slices, with their insertion     4 pins,  962.2 to  968.8 ps, mean  965.5, 0 beyond 30 ps of it
   flow: SRAMs                          4 pins,  952.9 to  964.7 ps, mean  957.6, 0 beyond 30 ps of it
   flow: clock: WNS 1.8 ps, TNS 0.0 ps, SLVT 0 of 42910 cells
   flow: global_route_first: WNS -73.4 ps, TNS -1134.0 ps, SLVT 0 of 42913 cells

The placement gives the figure of T9's (+31.2 ps), on which T11 was built, and the clock stage and the first global route give T11's: the grid's M8 straps take no placement site and no signal track, and the clock stage repeats under make what it did in the scratch folder.

The global-route stage (9 minutes) also ended as T11's did: setup +11.0 ps with 44,111 cells, and its hold repair stalled at ``u_node_fetch.response_data[98]_reg/D``:

::

   [INFO RSZ-0046] Found 1342 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -30.599 | -3156.459 | u_node_fetch.response_data[98]_reg/D
      final |       2 |     204 |            0 |    +0.1% | -30.599 | -2960.488 | u_node_fetch.response_data[98]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   flow: global_route: WNS 11.0 ps, TNS 0.0 ps, SLVT 0 of 44111 cells

In the next session ``make vtu-gds`` went on from the detailed route on the same build folder, from a worktree of commit e4c3460 (whose flow equals 7fc7201's), with ``THREADS=12``:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (12 threads)
     - figures
   * - detailed route
     - 101, peak 28.0 GB
     - 0 violations
   * - ECO with the mend step
     - 2
     - 1,220 nets changed, every signal wire taken off
   * - ECO route of every net
     - 93, peak 29.0 GB
     - 0 violations
   * - final stage, GDS
     - 1, 1
     - setup -13.4 ps, TNS -792.7 ps on the final extraction

The first 62 minutes of the detailed route shared the machine with the slice's whole sign-off run (``-j 3``), and its last minutes with two sessions of the slice's second ECO round (run R8, below 21 GB, killed by the kernel in favour of this route once memory ran short).

The ECO found the routed top 10.7 ps short (TNS -74.8 ps) and hold short at 506 endpoints at FF. ``repair_timing -hold`` put in 118 delay cells. The mend step then found 170 register inputs below 10 ps of hold at FF, gave 149 of them a delay cell, and left 21 for want of setup slack. Its second pass found 145 inputs still below the margin and could give none of them a cell:

::

   flow: eco_before: WNS -10.7 ps, TNS -74.8 ps, SLVT 0 of 44111 cells
   [INFO RSZ-0046] Found 506 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 118 hold buffers.
   flow: eco: 170 register and macro inputs below 10 ps of hold at the fast corner, 0 other endpoints left
   flow: eco: 149 delay cells at register and macro inputs for the fast corner
   flow: eco: 21 inputs left without a cell for want of setup slack (down to 32.9 ps)
   flow: eco: 145 register and macro inputs below 10 ps of hold at the fast corner, 0 other endpoints left
   flow: eco: 145 inputs left without a cell for want of setup slack (down to -5.4 ps)
   flow: eco: 1220 nets changed
   flow: final: WNS -13.4 ps, TNS -792.7 ps, SLVT 117 of 898094 cells

A dry run of the mend step on the routed database (``eco_mend_hold 10 10 1`` on T12's ``route.odb`` with the ECO's extraction) shows why. The inputs are node fetch's response registers, each 33 to 36 ps short of hold at FF with 101 to 107 ps of setup slack at SS, and each was given an HB4xp67, the largest cell. That cell adds 41 ps at FF, so each register stays below the 10 ps margin, and 104 ps at SS, where the step's table assumes 85 ps at a light load, so the second pass finds no room left and some registers now miss setup by a few picoseconds. The skew behind it:

::

   reference register u_hit_merge.read_pointer[2]_reg/CLK     957.1 ps at SS    507.2 ps at FF
   u_node_fetch.response_data[94]_reg/CLK                     848.6 ps at SS    585.4 ps at FF

The ports' budgets count from the register whose clock arrival is nearest the mean, here one on the register tree, which reaches its sinks through chains of BUFx4 delay cells. The response registers sit behind node fetch's clock gate on the gates' tree, which reaches the south pins through long wires and large buffers. Cell delay falls by almost half from SS to FF and wire delay much less, so the response registers are clocked 108 ps before the reference at SS and 78 ps after it at FF. No delay cell mends 35 ps of hold at FF inside 105 ps of setup slack at SS, so the fix belongs in the clock stage, which balances its branches at the slow corner only.

The picture of the final layout (``make LEVEL=vtu IMAGE_STAGE=final image``):

.. image:: images/vtu_final_t12.png

Flat timing (``make THREADS=2 flat-timing``) on T12's final netlist and extraction, with R7's final netlist and extraction in every slice:

::

   Flat timing of vtu: setup at SS and hold at FF
   mode   setup (ps)     TNS (ps)  failing  hold (ps)     TNS (ps)  failing
   func       -120.5      -3377.1      333      -37.7      -1478.1      134
   shift      4233.5          0.0        0      -37.7      -1478.1      134
   flat_timing: FAIL (4 of 4 sessions)

   endpoints in   setup (ps)  failing    hold (ps)  failing     (func, SS; hold at FF below)
   top                 -23.0      147        -16.3        6
   u_slice_se         -120.5       48        -37.7       32

The worst setup path is again a scan input in ``func``: ``scan_in[34]`` enters at the north edge 530 ps after the reference register (45% of the cycle), is driven by a BUFx5 through a 46.9 fF net to the south-east slice's ``scan_in[2]``, and inside the slice passes five HB2xp67 hold cells to the first flop's SI pin. With the slow edge of that net the first of them takes 304 ps, the five 546 ps. In ``func`` the scan enable holds every flop on D, but the SI setup checks of the kit's scan flop carry no condition, so the path is timed. The slice's other misses are R7's own; the top's are T12's own, worse in flat timing than alone (-23.0 against -13.4 ps) because the flat run takes the reference from all registers of the unit.

The project's own checks on T12 and R7 (from the same worktree, ``THREADS=2``):

::

   check_floorplan: PASS                                            (vtu, CHECKED=final; vtu_slice, CHECKED=final)
   check_vt_share: PASS vtu SLVT 0.0% (9 of 39249 cells, limit 28%) in build/vtu/final.v
   check_vt_share: PASS vtu_slice SLVT 0.1% (140 of 94930 cells, limit 28%) in build/vtu_slice/final.v
   bump_sources: PASS
   check_scan: PASS vtu 40 chains, 68694 of 68694 scan flops shifted, every bit with its chain's inversion
   check_scan: PASS vtu_slice 8 chains, 15272 of 15272 scan flops shifted, every bit with its chain's inversion
   check_reset_x: PASS 64 control signals in each of 64 cycles after reset, 0 valid data words, none unknown
   check_latency: FAIL                                              (the listed restart miss)

The top's whole sign-off run (``signoff run signoff/vtu.toml -j 6``, 66 minutes, beside flat timing and the own checks):

::

   OPEN  electrical   9 of 13 items passed, 743 s
           fail slew/func/SS: 59 pins over; worst place6218/Y 0.3828 ns (at most 0.32), place6371/Y 0.3639 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place6025/A 0.3244 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 745 s
           fail setup/func/SS: -0.013447 ns (at least 0), fetch_rsp_data[15] to u_node_fetch.response_data[15]_reg/D; 105 of 17493 endpoints miss, by 0.7927 ns in all
           fail hold/func/FF: -0.005245 ns (at least 0), fetch_req_ready to fetch_req_addr[7]_reg/D; 9 of 17491 endpoints miss, by 0.01816 ns in all
   FAIL  ir           2 of 4 items passed, 1311 s
           fail pending/drop/VDD: nothing fails under the pending row vtu:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row vtu:ir:drop/VSS: remove the row
   PASS  drc          3 of 3 items passed, 3996 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail hold_slack_ns: -0.005245, recorded as -0.036983 (within 0.0235)
   SIGNOFF FAIL vtu (not signed off): 25 passed; failed: ir, record; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The clock checks, LVS, routing, the slice abstracts, equivalence and gate-level simulation pass. The IR rows left ``signoff/pending``: the drop analysis reads 9.15 mV (1.31%) on VDD at (479.673, 79.023) um and 11.3 mV (1.61%) on VSS at (133.731, 70.767) um, still the nodes at which each slice's power is drawn, against 3.07% and 3.05% on T11 and the top's 2.0%. The new hold figure went into ``runs/signoff.csv`` by ``signoff run signoff/vtu.toml --only slack --record`` (own output folder), which read the same slack.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - T11
     - T12
   * - setup at SS
     - -10.5 ps at 9 endpoints
     - -13.4 ps at 105, TNS -0.79 ns
   * - hold at FF
     - -37.0 ps at 318
     - -5.2 ps at 9
   * - hold at TT, SS
     - -32.2 ps, -28.1 ps
     - met
   * - slew pins over 320 ps at SS
     - 190
     - 59
   * - IR drop VDD, VSS
     - 3.07%, 3.05%
     - 1.31%, 1.61%
