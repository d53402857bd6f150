Flat timing of T16 with R13
===========================

This is the first flat run on a matched pair of routed levels: the top of run T16 after its ``eco_vt`` stage (commit 0e760d3), built on the views of the slice R13, with R13's netlist and extraction in all four placements (``make flat-timing``, 4 threads, beside sign-off's timing checks and the hand-off views). The script's view check passed in every session:

::

   flat_timing: func slow: the top was built on the views of the slice read (4 view files in build/vtu/final.inputs, slice data as in build/vtu_slice/views/views.inputs)
   flat_timing: func slow: setup worst 1.9 ps, TNS 0.0 ps, 0 of 151184 endpoints failing
   flat_timing: func slow: hold worst -1.5 ps, TNS -2.2 ps, 2 of 151184 endpoints failing
   flat_timing: func fast: setup worst 175.9 ps, TNS 0.0 ps, 0 of 151184 endpoints failing
   flat_timing: func fast: hold worst -7.3 ps, TNS -97.0 ps, 45 of 151184 endpoints failing

.. list-table::
   :header-rows: 1

   * - endpoints in
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - top
     - +2.9
     - -1.5 (2)
     - -7.3 (44)
   * - ``u_slice_nw``
     - +2.0
     - +24.3
     - -4.4 (1)
   * - ``u_slice_sw``, ``u_slice_ne``, ``u_slice_se``
     - +1.9 to +2.0
     - +24.3
     - +0.7 to +8.4

Setup is met across both levels in ``func``. The top's hold misses at FF are the south port's inputs that its own sign-off names (``runs/top_route_t16.rst``). The two misses at SS are ``u_upper_cache.arrive_request[51]_reg`` and ``[132]_reg`` (-1.5 and -0.7 ps), which the top's own sign-off meets with the slice's timing model, so there the model is optimistic by at least 1.5 ps. The one miss inside a slice is ``hit_out_credit`` of ``u_slice_nw`` (-4.4 ps at FF), a path from the top into the slice.

At the slice ports, every functional group meets its setup budget on both sides in all four placements but one: the top side of ``hit_out`` of ``u_slice_se`` takes 679.4 ps of its 636 ps, while the flat path has 168.7 ps of slack. For hold at FF, 38 of the 56 functional groups exceed the budget on one side or both (the inputs' top side down to -27.3 ps against 0, the outputs' top side up to 71.9 ps against 8 ps), although the flat path meets hold in all of them but ``hit_out_credit`` of ``u_slice_nw``. The budgets give hold no term for the skew between the top's tree and a slice's, which these figures show is needed. The per-port table is in ``doc/tables/port_budgets.rst`` (``make port-budgets``).

The ``shift`` sessions read the same hold figures and meet setup by more than 4 us.
