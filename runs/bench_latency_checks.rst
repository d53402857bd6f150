B1: latency bounds that the mutation survivors broke
====================================================

The mutation check had passed both levels at its bar with survivors that the earlier records called equivalent or visible only as scheduling (`slice_signoff_r4.rst`_, `top_signoff_t8.rst`_). Each survivor was worked through again against the RTL, with directed cases on its mutated netlist (L1 answering after a fixed 300 cycles, rays placed in chosen ray slots by padding rays ahead of them) and an internal probe in a scratch copy. Most of them are not equivalent: each changes a figure at the ports that the specification did not bound.

.. list-table::
   :header-rows: 1

   * - survivor
     - what changes at the ports
     - unmutated
     - mutated
   * - slice 22
     - while ray slot 5 waits on a leaf fill, every other leaf miss of the slice waits too
     - leaf requested 51 cycles after the ray's transfer
     - 324
   * - slice 6
     - while ray slot 4 waits on a leaf in slot s below 32, a lower-node miss on lower slot s waits
     - 64
     - 323
   * - top 6
     - ray 33 of the south-east slice always counts as at or above the round-robin pointer, so rays 0 to 32 of that slice starve in the workload
     - longest stay 9,989 cycles
     - 22,918 of a 23,272-cycle run
   * - top 19
     - lane 0 of the north-east engine gives the engine up after each test while lane 1 has a ray ready
     - 1 cycle between a walking ray's tests in every sample
     - up to 22
   * - slice 107
     - a ray that allocates a lower node is deferred and queues for the retry right behind a ray that waits out a whole fill
     - 20 cycles from the fill's last word to the next request
     - 241
   * - top 3
     - the retry owner in the north-east slice watches the neighbouring leaf slot
     - 28
     - 301
   * - slice 92
     - a lone ray's leaf miss is deferred once when stage 5 is empty but still holds a stale slot
     - 51
     - 58
   * - slice 97
     - ray-store reads take the SRAM ports ahead of write-backs
     - write-back wait at most 20 cycles
     - 51; workload figure 1.0096
   * - slice 102
     - the ray store reads rays for the restart pipeline while its stages 2 and 3 are full
     - 8,494 restarts turned away in the nine runs; workload 1.0088
     - 9,747; workload 1.0030

Survivor 97 is not equivalent, as `slice_signoff_r4.rst`_ had it: Yosys merges the synchronous reset into an AND on the register's input, so the mutation inverts that input in every cycle and not only in reset. Survivors 3 and 101 of the slice, and 21 and 95 of a fresh draw at the top, change no port in any cycle (every run is cycle-identical), and survivor 17 only reorders records that wait in one slice together, which the specification leaves free.

The specification (interface specification, Latency and throughput) now states four more figures of the implementation, and the slot mapping of both slice caches, which the first of them needs:

- a miss waits for no fill of another node unless that node holds the missing node's slot, and is requested within 80 cycles of the ray's transfer when the upper node is cached and the ray follows the one before it by 100 cycles or more;
- a lone waiting ray asks for its next node within 40 cycles of its fill's last word;
- no ray stays in the tile over 16,384 cycles in the workload run;
- an engine tests one voxel of its ray in every cycle of a walk.

A tenth bench run, ``+test=latency +seed=9``, checks the miss and wake-up bounds on directed cases and the step rate at the ports, since the bench may not name a path inside the design, and the workload run has a watchdog on every ray. The first draft of the miss bound was wrong and the run failed on the unmutated design: two rays waited 322 and 328 cycles because the slot their node takes was being filled with another node, and two took 146 and 99 cycles because they followed padding rays into the same slice within a cycle, and a slice sets up one ray at a time. The text now states both conditions, and the run prints such a ray's figure as not judged, with the reason.

::

   leaf pair: miss bound broken, tag 11 requested node 30000004f 324 cycles after its transfer, bound 80     (slice 22)
   lower after leaf: miss bound broken, tag 40 requested node 210000008 323 cycles after its transfer, bound 80  (slice 6)
   step rate, slice 2: a walk with a ray waiting beside it took 143 cycles to its record, 101 alone          (top 19)
   tag 223 is still in the tile 16385 cycles after its transfer, bound 16384                                 (top 6)

On the unmutated design the latency run judges seven misses at 49 to 64 cycles, and the longest stay in the workload is 9,989 cycles. The ten runs take 26.4 s together, two at a time beside a detailed route. In mutation runs on the commit that adds the run (``signoff run --only lock,design,bench,mutants,coverage``, two jobs, in a clean clone, beside a detailed route), the slice's draw over all modules reached 28 of 30 (survivors 3 and 17) and its control draw 15 of 20 (survivors 92, 97, 101, 102 and 107); the top's reached 28 of 30 (survivors 3 and 21) and 19 of 20 (survivor 95). Bench and coverage passed at both levels.

Left as survivors, each a listed weakness of the bench:

- slice 107 and top 3 show only while another ray of the slice waits on a different fill, outside the wake-up bound's condition; no directed case within it exposes them;
- slice 92 moves a lone leaf miss by 7 cycles, which only an exact figure for that ray would catch;
- slice 97 and 102 change only the ray store's arbitration and the throughput (1.0096 and 1.0030 against 1.0088), above the specification's 1.0.

A reading of the restart pipeline also showed that the 7-cycle restart holds only while the slice's miss queue has room for two entries and no other ray's miss has claimed the slot that the restart reads, since either holds the lookup. The specification now states both conditions.

.. _slice_signoff_r4.rst: slice_signoff_r4.rst
.. _top_signoff_t8.rst: top_signoff_t8.rst
