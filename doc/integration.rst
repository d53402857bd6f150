Integration notes
=================

Psyllidon-VTU is one tile of the GPU, placed once in each multiprocessor cluster. It is a hard block of 613.44 × 306.72 um in ASAP7 that runs at 850 MHz, routes its signals up to M7 and uses M8 and M9 for its power grid. Inside, a top level (``vtu``) holds four placements of one hardened partition (``vtu_slice``). Port behaviour, formats and registers are given in the Psyllidon-VTU interface specification, and the tile's construction in the Psyllidon-VTU specification.

The figures on this page come from the runs named beside them, which are recorded in ``runs/``. They are taken from the top of run T17 and the slice of run R13. The top was built on slice views that are byte for byte R13's, so the two levels form one assembled tile. Both levels pass their own sign-off runs, but flat timing of the two together does not, so the tile is not signed off (see Known limits). Figures that rest on the SRAMs' typical-only models or on the slice's abstract are marked as estimates.

Outline and area
----------------

The outline is fixed, so you can reserve its place in the cluster now. Utilization is the area of the placed instances' masters over the core, with row fill left out, as the floorplan check (``scripts/check_floorplan.tcl``) measures it. At the top the four slices count as macros beside the four upper-node SRAMs. The last column gives the standard cells' area over the part of the core that the macros leave.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - core (um)
     - core area (um2)
     - utilization of the core
     - standard cells beside the macros
   * - ``vtu`` (T17)
     - 613.44 × 306.72
     - 188,154
     - 611.28 × 304.56
     - 186,171
     - 83.6%
     - 17.9%
   * - ``vtu_slice`` (R13)
     - 265.32 × 135.00
     - 35,818
     - 263.14 × 132.84
     - 34,956
     - 61.6%
     - 50.9%

These figures are from the report of ``make pin-tables`` on the final databases of T17 and R13, and the floorplan check reads the same 61.6% on R13's slice. The slice was sized for 54% of its core. Its standard cells take 13,917 um2 and its five SRAMs 7,629 um2, and the top's own cells take 6,690 um2.

Pins and port budgets
---------------------

.. include:: tables/top_pins.rst

Every budget assumes that the port is driven by ``BUFx4_ASAP7_75t_R`` and that an output drives 5 fF. The tile's own side of each path was timed with them, so a weaker driver or a larger load leaves that timing unproven. Outputs and the inputs of receiving channels are registered at their pins. The ready inputs of sending channels (``hit_ready``, ``fetch_req_ready``, ``s_axi_bready`` and ``s_axi_rready``) reach their output registers' load enables through buffers only, within the same budget. The budgets count from the tile's registers' mean clock arrival, so when you time a neighbour against them, add the tile's insertion delay (see Clocks) to the arrival of your clock at the ``clk`` pin.

The ray and hit pins sit at the west end of the ray corridor, between the two western slices. Node fetch leaves 35% of the cycle inside the tile, because L1 traffic crosses the texture pipe, so its registers sit at the south pins. The specification (Timing budgets) derives what each budget leaves for the paths inside.

Clocks
------

You supply one clock, ``clk``: 850 MHz (1,176 ps) in functional operation and 100 MHz (10 ns) while you shift the scan chains. The tile's constraints give it 35 ps of setup uncertainty, 8 ps of hold uncertainty and no source latency, so the jitter of your clock must fit in those figures.

The tile makes ``clk_axi`` at 425 MHz from ``clk`` through a clock gate, and both share one tree, so you give the tile no second clock. The Liberty models time the ``s_axi_*`` pins against ``clk``. Give each path between them and your AXI4-Lite master a multicycle of 2 cycles of ``clk`` for setup and 1 for hold, counted from the ``clk`` edge at which ``clk_axi`` rises. Your clock controller drives ``clk_axi_phase`` high in alternate core cycles, and the tile registers it on ``clk`` within the budget in the table above. The tile's ``clk_axi`` rises three core edges after the edge at which you raise ``clk_axi_phase``, and your AXI4-Lite master must be clocked so that its clock rises with it. The interface specification (Clocks) gives the exact rule. The phase must keep running through both resets, because the divider has no reset. A dropped phase pulse drops one ``clk_axi`` edge, and a phase held high gives one edge, so a wrong phase never adds an edge. In ``test_mode`` the tile uses ``clk`` as ``clk_axi``.

The table gives the latest arrival of the rising edge from the ``clk`` pin at every register and SRAM clock pin, with the clocks propagated on the final netlists and extracted wires of both levels and without the on-chip variation derates. It comes from ``make clock-insertion``, run on the top of T17 with the slice of R13 in every placement.

.. list-table::
   :header-rows: 1

   * - sinks
     - corner
     - count
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - spread (ps)
   * - every sink on ``clk``
     - SS
     - 69,171
     - 875.3
     - 1,069.6
     - 912.3
     - 194.3
   * - every sink on ``clk``
     - FF
     - 69,171
     - 522.3
     - 676.8
     - 570.0
     - 154.6
   * - the top's registers on ``clk``
     - SS
     - 8,059
     - 878.3
     - 972.5
     - 906.4
     - 94.2
   * - the top's registers on ``clk``
     - FF
     - 8,059
     - 522.3
     - 606.9
     - 544.2
     - 84.7
   * - the registers of one slice (``u_slice_nw``)
     - SS
     - 15,272
     - 879.6
     - 1,069.6
     - 915.5
     - 190.1
   * - the registers of one slice (``u_slice_nw``)
     - FF
     - 15,272
     - 548.8
     - 676.8
     - 574.6
     - 128.0
   * - the registers on ``clk_axi``
     - SS
     - 100
     - 876.6
     - 884.7
     - 881.2
     - 8.1
   * - the registers on ``clk_axi``
     - FF
     - 100
     - 505.2
     - 512.9
     - 507.2
     - 7.7

The four slices differ only in where the top's tree reaches them. Their means lie within 4.3 ps of one another at SS and 2.1 ps at FF, and the spread inside each slice is the same in all four. The spread of the whole tile comes mostly from the spread inside the slices. The top's registers arrive on average 5 to 9 ps before a slice's at SS and 28 to 30 ps before at FF. The SRAM clock pins are timed with their typical-only view, so their arrivals are estimates.

Resets
------

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI4-Lite slave. Both are synchronized inside the tile, so you can assert and release them at any time and in either order, provided that ``clk`` and ``clk_axi_phase`` run. A reset of one domain alone leaves the other running, as the interface specification (Resets) describes.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest low time
     - the tile acts on it
     - outputs held at 0
   * - ``rst_n``
     - 8 cycles of ``clk``
     - ``clk`` edge 4 after the pin falls or rises, the first edge after the change counted as edge 1
     - ``ray_ready``, ``hit_valid``, ``fetch_req_valid`` and ``fetch_rsp_credit``, from ``clk`` edge 4 after the pin falls until the core is ready
   * - ``s_axi_aresetn``
     - 4 cycles of ``clk_axi`` (8 of ``clk``)
     - ``clk_axi`` edge 3 after the pin falls or rises, counted in the same way
     - every ready and valid of the AXI4-Lite port, from ``clk_axi`` edge 3 after the pin falls until the slave runs again at ``clk_axi`` edge 3 after the pin rises

At power-up, start ``clk`` and ``clk_axi_phase``, hold both resets low for at least 8 cycles of ``clk`` and release them. No port accepts a transfer while the logic behind it is in reset, so you send the first ray when ``ray_ready`` rises. After the core reset the tile grants its 8 fetch credits, one in each cycle, starting within 4 cycles after ``rst_n`` rises. While only the core is in reset, the register block still answers, and ``STATUS.CORE_RESET`` reads 1 until the core reset has ended.

L1 must take part in the core reset. It shares ``rst_n`` on the node fetch port, and while ``rst_n`` is low it drops every credit that it holds and every request that it has not answered. It counts credits from the first cycle after ``rst_n`` rises and sends no response without one. A response during reset or without a credit is an error of L1. The interface specification (Node fetch) gives the rules in full.

Test
----

The tile has 40 scan chains, and every chain runs from a ``scan_in`` pin to the ``scan_out`` pin of the same bit. Every flop is a scan flop except the four flops of the two reset synchronizers. Each stage of a chain inverts, because the kit's scan flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - ports
     - chains of
     - flops in each chain
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the top
     - 1,019 or 1,020 (T17)
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``u_slice_nw``
     - 1,909 (R13)
   * - ``scan_in[23:16]``, ``scan_out[23:16]``
     - ``u_slice_sw``
     - 1,909 (R13)
   * - ``scan_in[31:24]``, ``scan_out[31:24]``
     - ``u_slice_ne``
     - 1,909 (R13)
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - ``u_slice_se``
     - 1,909 (R13)

The chain lengths are those that the floorplan check reads on the final databases of R13 and T17. You shift at 100 MHz, so a load of the longest chains takes 1,909 cycles, or 19.09 us. ``make check-scan`` passed through all 40 chains of T17 with R13's slice in every placement, 69,243 scan flops, each bit with its chain's inversion.

Hold ``test_mode`` and ``scan_en`` as the table shows. In ``test_mode`` the divider passes ``clk`` as ``clk_axi``, so one clock shifts and captures, and every clock gate is open while ``scan_en`` or ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - operation
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - timed as mode
   * - functional
     - 0
     - 0
     - 850 MHz
     - ``func``
   * - scan shift
     - 1
     - 1
     - 100 MHz
     - ``shift``
   * - scan capture
     - 1
     - 0
     - your test clock
     - none

Power and bumps
---------------

The tile's power was measured by the sign-off power check on the testbench's workload run at 850 MHz, at the typical corner (TT) only. Power at SS and FF was not run. The SRAM models carry no power of their own, so each 256x128 SRAM is counted at 6 mW and each 64x256 SRAM at 4 mW, and every power figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - corner
     - power
     - run
   * - the tile, with its four slices
     - TT
     - 217.0 mW
     - sign-off of T17, recorded in ``runs/signoff.csv``, with each slice at its own run's power
   * - one slice
     - TT
     - 44.6 mW
     - sign-off of R13
   * - the top's own cells and SRAMs
     - TT
     - 38.5 mW
     - sign-off of T17, the tile's power less four slices at 44.62 mW

The static IR-drop limit of 2.5% per rail is shared between the levels, 2.0% for the top and 0.5% for a slice, because their drops add. The top's analysis draws each slice's power at one node near the slice's centre, which the analysis of run P1 showed, and the slice's own analysis feeds the slice over all its M6 supply pins. Both rest on the SRAMs' counted power and the top's on the slice's abstract, so the sums are estimates. The top's drop below is T17's, and T12 and T16 read the same.

.. list-table::
   :header-rows: 1

   * - rail
     - top (T17)
     - slice (R13)
     - sum
     - limit
   * - VDD
     - 1.31% (9.15 mV)
     - 0.29% (2.0 mV)
     - 1.60%
     - 2.5%
   * - VSS
     - 1.61% (11.3 mV)
     - 0.28% (1.96 mV)
     - 1.89%
     - 2.5%

The tile's supply pins are its M9 straps, vertical and 1.6 um wide, one of each rail every 20 um: VDD straps centred at x = 20 + 20k um from the die's west edge and VSS straps 3.2 um east of them. The spine has a second set midway between the first.

The tile's IR-drop analysis assumes that your package feeds each rail through bumps on a 40 um grid: VDD bumps at (20 + 40i, 20 + 40j) um from the die's lower-left corner and VSS bumps 20 um further in x and y, each under a 12 um pad whose square lies inside the die. That gives 120 VDD bumps and 105 VSS bumps, and one strap of each rail passes under every bump of that rail. A bump feeds the grid at points 2 um apart along its own rail's strap, under its pad, which makes 825 feed points for VDD and 735 for VSS in the top's sign-off configuration. If your bumps stand elsewhere, the tile's IR-drop figures do not apply to your package.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make bumps``
     - writes the feed points of every bump from the top's final database into the top's sign-off configuration, a generated file, ``signoff/vtu.bumps.toml``
   * - ``make check-bumps``
     - holds that configuration to the grid, and fails on a bump with no feed point or on a file that differs from the feed points of the grid
   * - ``make test-check-bumps``
     - shows the check failing on feed points shifted off the straps

Hand-off views
--------------

``make views`` builds every view from the final routed database of each level and writes them under ``build/views/``, one folder for each level. The views of this release come from T17 and R13.

.. list-table::
   :header-rows: 1

   * - view
     - ``vtu``
     - ``vtu_slice``
   * - GDS
     - ``vtu.gds``, the assembled tile with the four slices
     - ``vtu_slice.gds``
   * - LEF
     - ``vtu.lef``, abstract for chip placement: outline, signal pins on their edges and layers, M1 to M8 blocked outside the pins, M9 supply pins with each bump's feed points as a bump port
     - ``vtu_slice.lef``, abstract with the pin order that all four placements share, M1 to M6 blocked
   * - Liberty
     - ``vtu_MODE_CORNER.lib`` for ``func`` and ``shift`` at ``slow`` (SS) and ``fast`` (FF), each written with one corner, with every ``s_axi_*`` arc against ``clk`` (Clocks gives the multicycle that those arcs need)
     - ``vtu_slice_MODE_CORNER.lib``, the same four
   * - netlist
     - ``vtu.v``, Verilog with the slice as a cell
     - ``vtu_slice.v``, Verilog
   * - SPEF
     - ``vtu_slow.spef`` and ``vtu_fast.spef``, one extraction, since the kit has one rule set
     - ``vtu_slice_slow.spef`` and ``vtu_slice_fast.spef``, one extraction
   * - SDC
     - ``vtu_func.sdc`` and ``vtu_shift.sdc``, the tile's constraints as read on the final database at SS
     - ``vtu_slice_func.sdc`` and ``vtu_slice_shift.sdc``, the slice's port budget
   * - manifest
     - ``build/views/manifest.txt``, the size and SHA-256 of every view and of the final files it was built from
     - the same file

The ``vtu`` Liberty model is written from an SDC that leaves out the driving cell on ``clk``, so that the clock port's driver is not counted twice in your own timing. Flat timing of both levels with their parasitics is the reference for the tile's internal paths.

``make check-views`` holds every view to the final files that it came from, each part in a session of its own. A Liberty model passes when each of its setup, hold and clock-to-output arcs lies within 15 ps of the routed level's own timing, with the same driver and load on both sides. On T17 and R13 all 13 parts pass.

.. list-table::
   :header-rows: 1

   * - part
     - ``vtu`` (T17)
     - ``vtu_slice`` (R13)
   * - manifest
     - the 22 views of both levels and their 11 source files match their sizes and SHA-256
     - one manifest for both levels
   * - LEF against DEF
     - outline 613.44 × 306.72 um, 674 pins alike by name, layer and position, M1 to M8 blocked
     - outline 265.32 × 135.00 um, 608 pins alike, M1 to M6 blocked
   * - GDS against DEF
     - one top cell, outline equal to the die, nothing outside it, the slice placed 4 times with 1,094,537 shapes, as in the slice's own GDS
     - one top cell, outline equal to the die, nothing outside it
   * - Liberty against the routed level, ``func`` at SS (model minus routed)
     - setup -8.1 to +8.3 ps, hold -9.6 to +5.0 ps, clock to output -10.4 to -4.6 ps
     - setup -13.6 to 0.0 ps, hold -1.1 to +9.9 ps, clock to output -7.7 to 0.0 ps
   * - Liberty against the routed level, ``func`` at FF (model minus routed)
     - setup -1.2 to +6.9 ps, hold -8.1 to +0.8 ps, clock to output -10.0 to -2.0 ps
     - setup -7.3 to -5.8 ps, hold +5.4 to +6.9 ps, clock to output -1.7 to +3.9 ps

The ``shift`` models pass within the same ranges. The widest difference is at the slice's ``desc_rsp_node[22]`` at SS, where the model asks 13.6 ps less setup than the routed slice.

Known limits
------------

Each level passes its own whole sign-off run: the slice of R13 with +1.9 ps of setup at SS and +4.9 ps of hold at FF, and the top of T17, built on R13's views, with +1.5 ps of setup at SS and +2.5 ps of hold at FF. The tile as a whole is not signed off, because flat timing of the two levels together still fails, and the release run that rebuilds both levels from a clean checkout has not been made.

.. list-table::
   :header-rows: 1

   * - limit
     - figure
     - run
   * - flat timing of both levels
     - In ``func``, setup is met (+1.6 ps) and hold at SS too. Hold misses at FF by 4.9 ps on 5 paths from the top into a slice (``hit_out_credit`` into ``u_slice_nw``, four fill words into ``u_slice_ne``), which the top's sign-off meets with the slice's timing model. One port group's top side overruns its setup budget (``hit_out`` of ``u_slice_se``, 675.6 ps against 636 ps), and the top's side of 37 of the 56 functional groups misses its share's hold term at FF, because the top's own timing sees the slice's timing model rather than its budget (``runs/top_route_t17.rst``).
     - T17 with R13
   * - restart under contention
     - A restart that loses the same-cycle arbitration takes 11 cycles against 8.
     - latency script
   * - power and IR drop
     - Run at TT only, with the SRAMs counted at the analysis figures, so the 217.0 mW of T17 and the drops above are estimates.
     - T11, T17, R13
   * - SRAM timing
     - The SRAMs have a typical-only timing view, which every corner uses with a 10% derate, so paths through them are estimates.
     - all runs
   * - scan capture
     - Capture (``test_mode`` 1, ``scan_en`` 0) is not timed as a mode of its own.
     - none
