Partition boundary
==================

Each ``vtu_slice`` talks to the top through the ports below, all on ``clk``. Every output of the slice and of the top's slice-facing logic is a register, and every input is captured in a register before it is used, so each boundary path is register to register. Channels that are registered on both sides use credits rather than ready, because a ready that crosses two registers would send a transfer twice. The four placements share one pin assignment, on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - ports
     - dir (slice)
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock; core reset, already synchronized and registered at the top
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - test controls and the slice's eight scan chains
   * - ``ray_in_valid``, ``ray_in_data[207:0]``
     - in
     - a new ray, sent only against a credit
   * - ``ray_in_credit``
     - out
     - one ray record freed (pulse); the top starts with 64 credits for each slice
   * - ``hit_out_valid``, ``hit_out_data[95:0]``
     - out
     - a finished record, sent only against a credit
   * - ``hit_out_credit``
     - in
     - one entry of the top's hit buffer for this slice freed; the slice starts with 4 credits
   * - ``desc_req_valid``, ``desc_req_ray[5:0]``, ``desc_req_voxel[35:0]``
     - out
     - a descent for ray ``desc_req_ray`` at voxel ``{z, y, x}``; at most 4 outstanding
   * - ``desc_rsp_valid``, ``desc_rsp_ray[5:0]``, ``desc_rsp_empty``, ``desc_rsp_level``, ``desc_rsp_node[35:0]``
     - in
     - the answer: the lower-node address, or an empty cell of 64 (``level`` 0) or 1024 (``level`` 1); each answer returns the descent credit
   * - ``miss_req_valid``, ``miss_req_leaf``, ``miss_req_slot[5:0]``, ``miss_req_node[35:0]``
     - out
     - fetch a leaf (5 words) or a lower node (8 words) into a cache slot
   * - ``miss_req_credit``
     - in
     - one entry of the top's miss queue for this slice freed; the slice starts with 2 credits
   * - ``fill_valid``, ``fill_leaf``, ``fill_slot[5:0]``, ``fill_word[2:0]``, ``fill_data[127:0]``
     - in
     - one fill word, sent only against a credit
   * - ``fill_credit``
     - out
     - one entry of the slice's fill buffer freed; the top starts with 4 credits for each slice
   * - ``flush``
     - in
     - one-cycle pulse, only while the tile is idle: clear the lower-node and leaf tags
   * - ``busy``
     - out
     - the slice holds a ray, a record, a descent or a fill that it is waiting for
   * - ``steps[2:0]``
     - out
     - voxel tests made in the slice in the cycle before last

Rules of the boundary
---------------------

* The slice may register ``rst_n`` up to twice before use. The top sends nothing to a slice in the first 4 cycles after it releases the slice's reset, and every output valid and credit of a slice is 0 while the slice is in reset.
* A descent credit comes back with its answer, so the slice reserves room for 4 answers and never refuses one. The top keeps each slice's descents in order in a queue of 4, and the queue's head waits while its upper-node slot is being filled.
* The words of one fill arrive in order, word 0 first, but words of different fills of the same slice may interleave. A fill is complete with word 4 of a leaf or word 7 of a lower node.
* The slice reads ``fill_leaf``, ``fill_slot``, ``fill_word`` and ``fill_data`` only in a cycle in which ``fill_valid`` is high, and the top may change them in any other cycle.
* ``steps`` counts the lanes' first-voxel tests and the engines' tests together, so it reaches ``ENGINES`` + 1 at most, since the leaf-mask SRAMs give one mask a cycle.

Pin order
---------

.. include:: tables/slice_pins.rst

Port budgets
------------

The budgets are the slice's own constraints and hold for every run. The measured figures beside them come from flat timing of the top of run T17, after its last ECO stage, with the slice of run R13, the pair that the top was built on. Every group meets its setup budget on both sides in all four placements but the top side of ``hit_out`` at ``u_slice_se``. At FF, the top's side of 37 of the 56 functional groups misses the hold term of its share, most of them although the whole path meets hold. The specification (Slice ports) derives those terms, and the top's own timing does not yet see them, because it reads the slice's timing model rather than its budget.

.. include:: tables/port_budgets.rst
