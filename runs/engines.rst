Engine count from the trial synthesis
=====================================

The slice was synthesized at each engine count that the architects accept, from one snapshot of the RTL, with the project's synthesis script (``flow/lib/synth.tcl``: flat, LVT and RVT, slow corner, 1,176 ps). Only ``ENGINES`` in ``vtu_pkg`` differed between the runs.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - cells
     - flops
     - cell area with SRAMs (um2)
   * - 1
     - 72,471
     - 13,839
     - 17,315
   * - 2
     - 85,115
     - 15,637
     - 18,874
   * - 3
     - 97,230
     - 17,489
     - 20,432

An engine costs about 12,400 cells: two 512-bit mask registers (engine and standby), their DDA state, and two sets of three 512-to-1 active-bit lookups, because the standby register computes its ray's next step in parallel so that a leaf exit costs no engine cycle. The rest of the slice is about 60,000 cells, far above the plan's estimate. Most of it is the arithmetic of ray setup and the empty-cell exit (about 20,000 cells with four 25 x 24 multipliers and three dividers), the hit unit's 512-bit masked popcount (about 4,600), and 64 leaf tags with their value bases in registers (3,584 flops).

``ENGINES`` is set to 1, because it comes nearest the planned 26,000 cells and is the only count below the size check's bound of 78,000 cells (1.5 times the specification's 52,000). The tile then makes at most 4 voxel tests per core cycle, 3.4 billion per second, against 8 at the plan's 2 engines. The throughput target of one step per engine per cycle is unchanged.

The base of 60,000 cells is the open problem for area. The empty-cell exit can run at one skip in 8 cycles on one multiplier, and the hit unit's popcount can be spread over 8 cycles, which together would save about 7,000 cells; neither has been made yet.

Run: integrator trial synthesis on the RTL of 22 December 2026, before the slice RTL was committed; figures from ``synth_cells.txt`` and ``synth_stat.txt`` of each run.
