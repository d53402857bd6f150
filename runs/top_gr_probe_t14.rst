T14 probe: slew at the slice pins and the stalled hold repair
=============================================================

This probe read T14's global-route database on R10's views, with both corners loaded and the wires estimated from the global route as the global-route stage does. It reads the stage's own figure again (setup +10.1 ps, TNS 0). It looked at two problems that the next top build can mend: the slew of the BUFx2 buffers on ``ray_in_data`` nets that T12 left, and the hold repair that stalled at ``u_node_fetch.request_count[1]_reg/D``.

Slew at the slice pins
----------------------

T14's global route still has the buffers. The kit's limit shows 24 pins over 320 ps at SS, every one a ``place*`` buffer or a ``test_mode`` load:

::

   place6680/Y                           320.0  331.6  -11.6 (VIOLATED)
   place6916/Y                           320.0  331.1  -11.1 (VIOLATED)

These pins show only the driver's side. The slice's timing views set no ``max_transition`` on their input pins (``ray_in_data[0]`` carries only a capacitance of 1.0 fF and two scalar checks), so neither the timer nor ``repair_design`` looks at the far ends of a net. With ``set_max_transition 320 [current_design]`` the timer reads the slice pins too:

::

   u_slice_se/ray_in_data[76]            320.0  654.7 -334.7 (VIOLATED)
   u_slice_ne/ray_in_data[54]            320.0  575.1 -255.1 (VIOLATED)

541 slice input pins stand over 320 ps at SS, 530 of them ``ray_in_data``. Each net runs from one buffer near the spine to two slices' pins, for example ``place6735`` (a BUFx3 at 267.3, 147.0 um) to ``u_slice_sw`` at (266.3, 62.2) and ``u_slice_se`` at (347.1, 70.9). The timer's reduction of that net has 4.2 kOhm between its two capacitances, so the slew at the far pin comes from the wire: sizing up the 258 BUFx2 and 35 BUFx3 drivers to BUFx4f and BUFx6f left 534 of the 541 pins over the limit. The repair has to cut the wire into shorter nets, which it does once the slice pins have a limit.

The fix was tried on a copy of T14's clock database, on the placement's wires as the clock stage sees them. With the design limit set, ``repair_design -slew_margin 10 -cap_margin 10`` put in 757 buffers on 397 nets:

::

   [INFO RSZ-0034] Found 397 slew violations.
   [INFO RSZ-0038] Inserted 757 buffers in 397 nets.

.. list-table::
   :header-rows: 1

   * - figure, at SS
     - T14 clock database
     - with the limit and the repair
   * - slice input pins over 320 ps
     - 510, worst 487.1 ps
     - 0, worst 287.2 ps
   * - every pin over 320 ps, with the design limit
     - 510
     - 0
   * - setup WNS in the probe's OpenROAD session
     - -89.2 ps
     - -89.2 ps
   * - cells
     - 45,304
     - 46,061

The change goes at the end of ``flow/vtu/clock.tcl``, before the stage reports and saves, as ``build/top-gr-probe/proposal.patch``: the limit, the repair, legalization and a new estimate. It adds no file, so ``flow/vtu/vtu.mk`` needs no change. The global-route stage reads the constraints again without the limit, so its own repair of slew still looks at drivers only. The slice's views could carry the limit on their input pins instead, but that is a change to the slice's stamped flow.

Hold at the south ports
-----------------------

At FF the path to ``u_node_fetch.request_count[1]_reg/D`` starts at ``fetch_req_ready``, whose minimum input delay of 0 counts from the reference register ``u_hit_merge.entry[876]_reg``:

::

   516.4 ^ u_hit_merge.entry[876]_reg/CLK (SDFHx1_ASAP7_75t_L)
     0.0  516.4 v input external delay
    17.9  541.9 v input2/Y (BUFx2_ASAP7_75t_L)
    11.7  556.8 ^ _43899_/Y (NOR2x1_ASAP7_75t_L)
    13.3  570.4 ^ _48339_/Y (AO21x1_ASAP7_75t_L)
     5.2  575.8 v _48340_/Y (AOI21x1_ASAP7_75t_L)
   600.9 ^ u_node_fetch.request_count[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
     8.0  608.9   clock uncertainty
     4.5  613.4   library hold time
                   -37.6   slack (VIOLATED)

The reference's early arrival (516.4 ps, 543.6 ps before the 0.95 derate) and the register's late one (600.9 ps, 572.3 ps before the 1.05 derate) stand 84.5 ps apart, 28.7 ps of it skew and about 56 ps the derates on both clock paths, which share no credited common path because the launch is an input delay. The same register has 94.0 ps of setup slack at SS. To reach the 10 ps margin it needs 47.6 ps at FF, while the setup margin leaves 84 ps at SS. The kit's delay cells take 2.1 to 2.6 times as long at SS as at FF (HB3xp67 30 and 67 ps, HB4xp67 40 and 85 ps), so no cell meets both margins, and ``repair_timing -hold`` tried the same endpoint for 1,500 moves. The held net after ``input2`` is not the limit here, since a cell can go after ``_43899_``. It only closes the one place where a single buffer would delay all 39 inputs at once, and the request address has just 21 to 37 ps of setup slack there.

The stage counted 1,217 endpoints below its 10 ps margin at the start. After the repair 171 endpoints miss hold at FF, with a TNS of -3,006.7 ps, and they fall into three groups.

.. list-table::
   :header-rows: 1

   * - start
     - endpoints
     - worst hold at FF
     - sum
     - least setup slack at SS
   * - ``fetch_rsp_data[*]`` to node fetch's response registers
     - 128
     - -28.2 ps
     - -2,693.3 ps
     - 33.8 ps
   * - ``fetch_req_ready`` to the request address, valid, sent, count and pointer registers
     - 39
     - -37.6 ps
     - -286.9 ps
     - 21.2 ps
   * - registers inside the top (upper write data, upper queue)
     - 4
     - -9.7 ps
     - -26.4 ps
     - 163.9 ps

Every functional miss but four comes in at the south ports, whose budgets count from the same reference. The response registers need 38 ps at FF to the margin with 77 ps of room at SS: HB4xp67 takes 85 ps there, but HB3xp67 (30 ps at FF, 67 ps at SS) brings each to about +2 ps. So a hold margin of 0 at these inputs, or the second round's own sizing of delay cells on the timer, mends them. The ``fetch_req_ready`` group has too little setup slack for any delay cell. A fix that keeps the specification's rule leaves the ready tree alone and moves the clock instead. In the top's clock stage, node fetch's registers fed from ``fetch_req_ready`` and ``fetch_rsp_data`` would take a branch whose FF arrival matches the reference's. One stage of the root costs 26.5 ps at SS and 15.3 ps at FF, a better exchange than any delay cell gives. This was not tried.

What was not checked
--------------------

- The slew fix on the global route's wires, where the slice pins read worse (541 pins, worst 654.7 ps) than on the placement's (510, worst 487.1 ps). A fresh global route of the copy stopped with GRT-0116, and ``repair_design`` on the stored routes stopped with RSZ-0074 on a net that the hold repair had changed.
- The effect of the 757 buffers on hold, and on setup after legalization. This session read -89.2 ps of setup on the clock database, where the clock stage reported +1.5 ps, and the difference was not traced.
- Delay cells placed by hand at the failing inputs: ``insert_buffer`` at a single load pin crashed the session, so the cell figures above come from the kit's Liberty table, not from the timer.
- The clock-branch fix for the ``fetch_req_ready`` group.
