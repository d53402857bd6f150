Psyllidon-VTU interface specification
=====================================

Psyllidon-VTU takes rays on its west edge, walks each one through a sparse volume held in memory behind L1, and returns one record for each ray on the same edge: the first active voxel that the ray meets, or a miss. This page gives everything that is seen at the ports and registers, with enough detail to predict every output bit. Numbers are integers unless stated, and bit ranges are written high to low. The reference model in the testbench follows this page step by step.

Ports
-----

Every port is on ``clk`` except the AXI4-Lite port, which is on ``clk_axi``. Outputs are registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, also held by L1 (see `Resets`_)
   * - ``s_axi_aresetn``
     - in
     - 1
     - north
     - AXI4-Lite reset, active low
   * - ``clk_axi_phase``
     - in
     - 1
     - north
     - marks the core cycles that ``clk_axi`` rises after (see `Clocks`_)
   * - ``ray_valid``, ``ray_ready``, ``ray_data``
     - in, out, in
     - 1, 1, 208
     - west
     - ray input, valid/ready
   * - ``hit_valid``, ``hit_ready``, ``hit_data``
     - out, in, out
     - 1, 1, 96
     - west
     - hit record output, valid/ready
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_addr``
     - out, in, out
     - 1, 1, 40
     - south
     - node fetch request to L1, valid/ready
   * - ``fetch_rsp_valid``, ``fetch_rsp_data``
     - in, in
     - 1, 128
     - south
     - node fetch response from L1, credited
   * - ``fetch_rsp_credit``
     - out
     - 1
     - south
     - one response credit returned to L1 in each cycle that it is high
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - north
     - AXI4-Lite slave: ``awaddr[11:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``, ``araddr[11:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and the valid and ready of each channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - north
     - scan chains: 8 of the top, then 8 of each slice (NW, SW, NE, SE)

A valid/ready transfer happens in a cycle in which both are high. A sender never lowers valid or changes its data before the transfer.

Number formats
--------------

Positions are in index space, in which voxel (x, y, z) fills the unit cube from (x, y, z) to (x+1, y+1, z+1) and the volume fills [0, 4096) on each axis.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - origin component ``o``
     - 24
     - two's complement, 10 fraction bits (range -8192 to 8192)
   * - reciprocal direction component ``inv``
     - 24
     - two's complement, 12 fraction bits; 0 means the direction component is 0
   * - ray parameter ``t`` (t minimum, t maximum, hit distance)
     - 24
     - unsigned, 10 fraction bits; ``T_INF`` = 2^24 - 1
   * - direction component ``d`` (internal)
     - 24
     - two's complement, 20 fraction bits
   * - voxel coordinate ``v``
     - 12
     - unsigned integer, 0 to 4095

A point on a ray is ``o + t * d``. The tile is given ``inv`` = 1/``d`` and recovers ``d`` itself.

Ray and hit records
-------------------

.. list-table:: ``ray_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag
   * - 39:16, 63:40, 87:64
     - origin x, y, z
   * - 111:88, 135:112, 159:136
     - reciprocal direction x, y, z
   * - 183:160
     - t minimum
   * - 207:184
     - t maximum

.. list-table:: ``hit_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag of the ray
   * - 39:16
     - hit distance: ``t`` at which the ray enters the hit voxel
   * - 51:40, 63:52, 75:64
     - voxel x, y, z
   * - 95:76
     - value index

Every accepted ray gives exactly one record. Records leave in any order, so you match them to rays by tag. A miss has value index 0xFFFFF, the ray's own t maximum as distance, and voxel 0, 0, 0. Because 0xFFFFF marks a miss, a volume holds at most 2^20 - 1 values and no leaf may give a value index of 0xFFFFF.

Volume in memory
----------------

Memory is read in 128-bit words at 16-byte aligned byte addresses. A node address is a word address, 36 bits wide: byte address divided by 16.

The volume has four levels. The root table in the tile holds up to 16 entries, each naming the upper node that covers one 1024-voxel cube. An upper node has 4,096 children (16 on each axis), each a lower node covering a 64-voxel cube. A lower node has 512 children (8 on each axis), each a leaf covering an 8-voxel cube. A leaf holds one active bit for each of its 512 voxels.

.. list-table:: node word (upper and lower nodes)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - mask word: one bit for each of 64 children
   * - 75:64
     - count of set mask bits in the node's earlier words
   * - 111:76
     - child base: node address of the node's first child
   * - 127:112
     - reserved, ignored

An upper node is 64 consecutive words and a lower node is 8. A leaf is 5 consecutive words: word 0 holds the value base in bits 19:0 (the rest is ignored), and words 1 to 4 hold active bits 127:0, 255:128, 383:256 and 511:384.

For a voxel ``v`` the children are chosen as follows, with ``{}`` for concatenation, high part first.

.. list-table::
   :header-rows: 1

   * - level
     - root key or child index
     - word
     - bit in word
     - child address
   * - root table
     - key ``{v.z[11:10], v.y[11:10], v.x[11:10]}``
     - 
     - 
     - entry's upper-node address
   * - upper node
     - ``c = {v.z[9:6], v.y[9:6], v.x[9:6]}``
     - ``c[11:6]``
     - ``c[5:0]``
     - ``base + 8 * n``
   * - lower node
     - ``c = {v.z[5:3], v.y[5:3], v.x[5:3]}``
     - ``c[8:6]``
     - ``c[5:0]``
     - ``base + 5 * n``
   * - leaf
     - ``m = {v.z[2:0], v.y[2:0], v.x[2:0]}``
     - ``1 + m[8:7]``
     - ``m[6:0]``
     - 

Here ``n`` is the word's count plus the number of set mask bits below the child's bit, and addresses wrap at 36 bits. A child whose mask bit is 0 is an empty cell: 64 voxels on a side under an upper node, 8 under a lower node. A voxel whose key matches no valid root entry lies in an empty cell of 1024. Where several valid entries have the same key, the lowest-numbered one is used.

The value index of active voxel ``m`` is the leaf's value base plus the number of active bits below bit ``m`` in the leaf, modulo 2^20.

Traversal
---------

The tile computes each record exactly as below. ``T_INF`` is 2^24 - 1. Shifts of signed values are arithmetic, so they round toward minus infinity, and ``clamp(x, lo, hi)`` limits ``x`` to the range.

Crossing time of the plane at integer coordinate ``P`` on axis ``a`` (``inv[a]`` not 0)::

    cross(P, a) = clamp(((P << 10) - o[a]) * inv[a] >>> 12, 0, T_INF)

Direction, computed once for each ray::

    d[a] = 0                                           if inv[a] = 0
    d[a] = sign(inv[a]) * min(floor(2^32 / |inv[a]|), 2^23 - 1)   otherwise

Voxel coordinate of the ray at time ``t`` on axis ``a``::

    at(t, a) = (o[a] + ((t * d[a]) >>> 20)) >>> 10

DDA state at voxel ``v``, for each axis: ``step[a]`` is +1 for ``inv[a]`` > 0 and -1 for ``inv[a]`` < 0; ``tmax[a]`` is ``cross(v[a] + 1, a)`` for +1, ``cross(v[a], a)`` for -1 and ``T_INF`` for ``inv[a]`` = 0; ``tdelta[a]`` is ``|inv[a]| >> 2``.

**Setup.** ``t_in`` starts at t minimum, ``t_end`` at t maximum, and the entry axis is none. For each axis in the order x, y, z: if ``inv[a]`` is 0, the ray misses when ``o[a]`` is below 0 or at or above 4096 << 10. Otherwise, with the near plane at 0 and the far plane at 4096 for ``step`` +1 (reversed for -1), ``cross(near, a)`` replaces ``t_in`` and makes ``a`` the entry axis if it is greater, and ``cross(far, a)`` replaces ``t_end`` if it is smaller. The ray misses if ``t_in >= t_end``. The first voxel is, on the entry axis, 0 for ``step`` +1 and 4095 for -1, and on each other axis ``clamp(at(t_in, a), 0, 4095)``. ``t`` becomes ``t_in`` and the DDA state is set at that voxel. ``t_end`` is kept for the rest of the walk.

**Locate.** The tile looks up voxel ``v`` through the root table, upper node and lower node as in the table above. An empty cell is skipped (below). Otherwise ``v`` lies in a leaf and the leaf visit starts.

**Leaf visit.** The tile tests voxel ``v``: this test is one step. If ``v`` is active, the record is a hit with distance ``t``, voxel ``v`` and the value index. Otherwise it advances: the axis ``a`` with the smallest ``tmax[a]`` is chosen (ties go to x, then y, then z), ``t_new = tmax[a]``, ``v[a] += step[a]`` and ``tmax[a] = min(tmax[a] + tdelta[a], T_INF)``. The ray misses if ``t_new >= t_end`` or the new ``v[a]`` lies outside 0 to 4095. Otherwise ``t = t_new``, and the next voxel is tested in the same leaf if ``v >> 3`` is unchanged on every axis, or located afresh if not.

**Empty cell skip.** For a cell of side ``S`` (8, 64 or 1024) that holds ``v``, the corner is ``C[a] = v[a]`` with its low log2(S) bits cleared. On each axis with ``inv[a]`` not 0 the far face is ``F[a] = C[a] + S`` for ``step`` +1 and ``C[a]`` for -1, and ``te[a] = cross(F[a], a)``; on other axes ``te[a] = T_INF``. The exit axis ``e`` has the smallest ``te`` (ties go to x, then y, then z) and ``t_new = te[e]``. The ray misses if ``t_new >= t_end``. The new voxel is ``C[e] + S`` for ``step`` +1 and ``C[e] - 1`` for -1 on the exit axis, and the ray misses if that lies outside 0 to 4095. On each other axis it is ``clamp(at(t_new, a), C[a], C[a] + S - 1)``, then no further back than the old ``v[a]`` in the direction of ``step[a]``. ``t`` becomes ``t_new``, the DDA state is set afresh at the new voxel, and the voxel is located. A skip is not a step.

Every advance and skip moves one coordinate forward and none back, so every ray ends. A ray's step count is its number of voxel tests. The tile does not change ``t`` by any other rule, so ``t`` can go down by rounding after a skip.

Node fetch
----------

The tile reads memory only through this port. A request is one 128-bit word at ``fetch_req_addr``, a byte address whose bits 3:0 are 0. L1 returns one response for each request, in request order, on ``fetch_rsp_valid`` and ``fetch_rsp_data``, at most one in each cycle. L1 sends a response only while it holds a credit, and each response uses one. The tile returns a credit by raising ``fetch_rsp_credit`` for one cycle, once for each entry of its response buffer that has drained. After a core reset the tile grants its 8 credits, one in each cycle, starting within 4 cycles after ``rst_n`` rises.

L1 shares the core reset on this port. While ``rst_n`` is low it drops all credits and all requests that it has not answered, ignores ``fetch_req_valid`` and ``fetch_rsp_credit`` (which can still change for 3 cycles after ``rst_n`` falls) and sends nothing. It counts credits from the first cycle after ``rst_n`` rises. A fill in flight at the reset is lost and is not resumed. A response during reset, or without a credit, is an error of L1.

``fetch_req_ready`` is used without a register, so a request is sent exactly once. Only upper-node, lower-node and leaf words are ever read.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address, 32-bit data and one transaction of each direction in progress at a time. A write's address and data may arrive in either order. ``wstrb`` must be 4'b1111: a write with any strobe low returns SLVERR and changes nothing. A read of an unmapped address returns SLVERR and data 0, and so does a write to it or to a read-only register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x56545531
   * - 0x004
     - ``CONFIG``
     - RO
     - 3:0 engines per slice, 7:4 slices (4), 15:8 ray slots per slice (64), 23:16 root entries (16)
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``IDLE``, 1 ``CORE_RESET``
   * - 0x00C
     - ``CONTROL``
     - WO, reads 0
     - 0 ``FLUSH``, 1 ``SNAPSHOT``
   * - 0x010, 0x014
     - ``CYCLES_LO``, ``CYCLES_HI``
     - RO
     - snapshot of the cycle counter, bits 31:0 and 47:32
   * - 0x018, 0x01C
     - ``STEPS_LO``, ``STEPS_HI``
     - RO
     - snapshot of the step counter
   * - 0x020, 0x024
     - ``RAYS_LO``, ``RAYS_HI``
     - RO
     - snapshot of rays accepted
   * - 0x028, 0x02C
     - ``RECORDS_LO``, ``RECORDS_HI``
     - RO
     - snapshot of records sent, hits and misses
   * - 0x030, 0x034
     - ``FETCHES_LO``, ``FETCHES_HI``
     - RO
     - snapshot of fetch requests sent
   * - 0x100 + 16 i
     - ``ROOT_KEY[i]``
     - RW
     - 31 ``VALID``, 5:0 key
   * - 0x104 + 16 i
     - ``ROOT_ADDR_LO[i]``
     - RW
     - upper-node address bits 31:0
   * - 0x108 + 16 i
     - ``ROOT_ADDR_HI[i]``
     - RW
     - upper-node address bits 35:32 in 3:0

Bits that the table does not list read as 0 and are ignored on write.

``IDLE`` is 1 when no ray is anywhere in the tile, from the ray port to the hit port, and no fetch request is waiting for its response. The counters are 48 bits wide, count from the end of the core reset and wrap. ``CYCLES`` counts every core cycle, ``STEPS`` every voxel test, ``RAYS`` every ray transfer, ``RECORDS`` every hit-port transfer and ``FETCHES`` every fetch request transfer. A write with ``SNAPSHOT`` set copies all five into the snapshot registers in one core cycle, so differences between two snapshots belong to the same window.

**Idle-only writes.** The root table and ``FLUSH`` change only while the tile is idle. A write to a ``ROOT_*`` register or a ``CONTROL`` write with ``FLUSH`` set returns SLVERR and changes nothing, ``SNAPSHOT`` included, unless ``IDLE`` is 1 in the core cycle in which the tile acts on it. A ray that arrives in that same cycle sees the new table. ``FLUSH`` clears the valid tags of the upper-node, lower-node and leaf caches. Every accepted write to any ``ROOT_*`` register of entry ``i`` also clears the valid tag of upper-node slot ``i``, so a rewritten entry is fetched afresh without a flush.

**Core reset.** While the core is in reset ``STATUS.CORE_RESET`` reads 1, reads of the counters and the root table return SLVERR and data 0, and writes to ``CONTROL`` and the root table return SLVERR and change nothing. ``ID``, ``CONFIG``, ``STATUS`` and ``CONTROL`` read normally.

Address bits 1:0 are not decoded. ``STATUS.IDLE`` reads 1 while the core is in reset. A read and a write of the same register accepted in the same ``clk_axi`` cycle may see each other in either order. Otherwise a read sees every write whose address and data were both accepted in an earlier ``clk_axi`` cycle, and no other.

Clocks
------

``clk_axi`` runs at half of ``clk`` and is made in the tile from ``clk`` through a clock gate. The tile registers ``clk_axi_phase`` on ``clk``, and ``clk_axi`` rises at the second rising edge of ``clk`` after the one that samples ``clk_axi_phase`` high, provided that the edge before that sampled it low. The gate's enable is itself registered, which is where the second edge comes from. The tile's ``clk_axi`` therefore rises three core edges after the edge at which the clock controller raises ``clk_axi_phase``. The GPU's clock controller drives ``clk_axi_phase`` high in alternate core cycles, so that the tile's ``clk_axi`` rises with the AXI4-Lite master's clock. A phase held high for several cycles gives one ``clk_axi`` edge, and a dropped phase pulse drops one edge. The divider has no reset, and ``clk_axi_phase`` keeps running through both resets. In ``test_mode`` ``clk_axi`` is ``clk``.

The AXI4-Lite port is timed against ``clk_axi`` and every other port against ``clk``.

Resets
------

Both resets are synchronized in the tile and may be asserted and released at any time, with ``clk`` and ``clk_axi_phase`` running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - every ray and record in the tile (none is returned), all cache tags, the root table (every field reads 0), the counters and their snapshots, and the fetch credits
   * - ``s_axi_aresetn``
     - 4 cycles of ``clk_axi``
     - the AXI4-Lite slave: any transaction in progress is dropped

No port accepts a transfer while the logic behind it is in reset. Count the first rising edge of a reset's clock after its pin changes as edge 1. ``ray_ready``, ``hit_valid``, ``fetch_req_valid`` and ``fetch_rsp_credit`` are 0 from ``clk`` edge 4 after ``rst_n`` falls, and the core runs again from edge 4 after it rises. The AXI4-Lite outputs are 0 from ``clk_axi`` edge 3 after ``s_axi_aresetn`` falls, and the slave runs again from ``clk_axi`` edge 3 after it rises. During the AXI4-Lite reset every ready and valid output of the AXI4-Lite port is 0. The AXI4-Lite reset alone leaves rays in flight, the root table and the counters as they were. A write that was in progress when it came has either taken effect in full or not at all. The core reset alone leaves the AXI4-Lite slave running, with the responses given above.

Latency and throughput
----------------------

The tile gives each group of 8 consecutive rays to one slice, the slices in the order NW, SW, NE, SE, and moves on early when a slice has no free ray slot. The bounds below that are stated for a slice apply to the rays that it takes.

These figures describe the implementation. The latency script measures the restart, fill and descent figures. The testbench checks the engine's step rate, the miss, wake-up and waiting bounds, and the uncontended restart at the ports: a ray that crosses into a cached leaf under the same lower node, alone in the tile, tests its first voxel in the new leaf at most 8 cycles after its last test in the old one (the step that leaves the leaf, then the 7 cycles below).

* A descent from a slice through the shared upper level returns within 8 cycles when no other descent wants the same bank in the same cycle. Descents to the same word in the same cycle share one read. Each other descent that wants the same bank in the same cycle adds one cycle.
* A ray that leaves a leaf tests its first voxel in the next leaf within 7 cycles, when the next leaf lies under the same cached lower node, the leaf is cached, the SRAM ports are free and a lane of its engine is empty. Each other restart that wants the same SRAM port in the same cycle adds one cycle. A fill word waits at most 2 cycles for a port that restarts hold. The bound also needs room for two entries in the slice's miss queue, and no other ray's miss may have claimed the lower-node or leaf slot that the restart reads, because either holds the lookup until it clears.
* An engine tests one voxel of its ray in every cycle, from the ray's second test in a leaf until it hits, misses or leaves the leaf.
* An engine never waits for the restart pipeline: a ray that leaves a leaf while the pipeline cannot take it is written back to its ray record and queued, so engines, lanes and the pipeline cannot block each other.
* A ray's first voxel in a leaf is tested as its lane is loaded, so that an engine that starts the ray steps to its second voxel in its first cycle. A step that leaves the leaf or ends the walk takes no engine cycle, so a visit of n voxels costs the engine n − 1 cycles.
* A miss waits for no fill of another node, unless that node holds the cache slot that the missing node takes. A ray that starts inside the volume with its upper node cached, and is transferred at least 100 cycles after the ray before it, has its lower-node or leaf miss requested within 80 cycles of its transfer while ``fetch_req_ready`` is high, if the slot that the missing node takes is not being filled, whatever other fills the rays of its slice wait for. The bound also holds while another ray of the slice waits for the slot of its own miss. A slice keeps at most two leaf fills outstanding and requests its misses in order, so while two leaf fills of the slice are outstanding a further leaf miss waits, and so does every miss behind it. A slice sets up ``ENGINES`` rays at a time, each in 22 to 27 cycles, so a ray that follows others closely waits for their setup as well. Both caches of a slice are direct-mapped. A lower node whose word address is ``n`` (its byte address divided by 16) takes slot ``n[7:3] ^ n[12:8]`` of 32. A leaf takes slot ``{v[2][4:3], v[1][4:3], v[0][4:3]} ^ (lower << 1)`` of 64, where ``v`` is any voxel of the leaf and ``lower`` is its lower node's slot, so the 64 leaves of a block of 4 x 4 x 4 take different slots.
* A ray that waits on a lower-node or leaf fill requests its next node, or tests its first voxel in the leaf, within 40 cycles of the fill's last word, whatever other fills the rays of its slice wait for. Each other ray of the slice that waits on the same fill adds up to 8 cycles. As for a miss, the bound needs the slot that the next node takes to be free of fills of other nodes and of other rays that use it at the same time, and fewer than two other leaf fills outstanding in the slice. A ray whose miss waits for the fill of another node in its slot retries within the same bound after that fill's last word, but only while no other ray of its slice waits for a slot, because such rays retry one at a time. A ray that waits on an upper-node fill meets the bound only while no other ray of its slice waits.
* Rays waiting in a slice are served in turn, so later rays cannot hold one back indefinitely. In the testbench's workload runs, no ray stays in the tile for more than 16,384 cycles.

Throughput is voxel tests per engine per core cycle, at least 1.0. The testbench's workload runs write ``SNAPSHOT`` once every slice has rays to spare and again before the stream ends, and print ``FIGURE steps_per_engine_cycle`` as the ``STEPS`` difference over the ``CYCLES`` difference times 4 times the engines per slice. Fetch misses in the window count. At the end of a run ``STEPS`` equals the reference model's total step count. The workload runs send rays from every direction through a warm block of 4 x 4 x 4 cached leaves, on walks of 30 to 90 tests, and the figure and the 16,384-cycle bound hold for every such stream in which every slice has rays to spare, at every ``ENGINES`` value from 1 to 3.
