Flat timing: scan inputs in the functional mode
===============================================

Flat timing on T12 with R7 failed setup in ``func`` by 120.5 ps at the south-east slice's ``scan_in[2]``. The top drives that pin from a BUFx5 through a 46.9 fF net into five HB2xp67 hold cells inside the slice, and the first of them takes 304 ps on the slow edge. In ``func`` the mode's case analysis holds ``scan_en`` at 0, so every scan flop takes D, but the kit's SI setup and hold arcs carry no condition on SE and the path is timed anyway.

``scripts/flat_timing.tcl`` now leaves out, in ``func`` only, the SI checks of every scan flop whose own SE pin simulates to 0 under the mode's case analysis (``sta::pin_sim_logic_value``). A flop whose SE is not proven constant keeps its SI checks. ``shift`` times every SI as before, and its hold checks do not depend on the period. The session reports the count:

::

   flat_timing: func slow: 68694 scan inputs left out with SE at 0, 0 still timed

Both sessions below are ``func`` at SS on the final netlists and extractions of T12 and R7 (``sta -threads 2``, one session each, on commit aec5d9f's script):

.. list-table::
   :header-rows: 1

   * - endpoints
     - before (flat run of T12 with R7)
     - SI left out where SE is 0
   * - unit, setup (ps)
     - -120.5, TNS -3.38 ns, 333 endpoints
     - -34.0, TNS -3.19 ns, 327 endpoints
   * - top, setup (ps)
     - -23.0 at 147
     - -23.0 at 147
   * - each slice, setup (ps)
     - -34.0 (-120.5 in ``u_slice_se``)
     - -34.0 at 45
   * - unit, hold at SS (ps)
     - -16.4 at 70
     - -16.4 at 42

What remains is each level's own miss: R7's -34.0 ps inside every slice and T12's -23.0 ps at the top's endpoints (the top's own sign-off reads -13.4 ps on the slices' timing views). The margins that the top side leaves of the slices' port budgets are measured from arrivals and do not change, so the scan ports still show the top taking up to 813.1 ps of the 695 ps input budget and the scan outputs up to 827.3 ps of 636. They are notes, not failures, since those paths are false in ``func`` and met in ``shift``.

The bad input: with ``HELD_SCAN_ENABLE=free`` the session releases ``scan_en`` before the search, no SE pin is then constant, and no SI check is left out:

::

   flat_timing: func slow: scan_en released
   flat_timing: func slow: 0 scan inputs left out with SE at 0, 68694 still timed
   flat_timing: func slow: setup worst -4669.9 ps, TNS -149480213.3 ps, 69332 of 219785 endpoints failing
   flat_timing: FAIL func slow

``make THREADS=2 flat-timing`` then ran all four sessions on the same data with the new script:

::

   Flat timing of vtu: setup at SS and hold at FF
   mode   setup (ps)     TNS (ps)  failing  hold (ps)     TNS (ps)  failing
   func        -34.0      -3189.6      327      -37.7       -919.9       90
   shift      4233.5          0.0        0      -37.7      -1478.1      134
   flat_timing: FAIL (4 of 4 sessions)

Every remaining miss is a level's own: R7's setup and hold inside each slice, and T12's setup (-23.0 ps at 147 endpoints) and hold (-16.4 ps at SS, -16.3 ps at FF) at the top's endpoints. ``shift`` is unchanged. The levels' own ``func`` constraints still time the scan inputs, and both levels meet them there.
