Groton-MFE interface
====================

Groton-MFE takes meshlet work items from task dispatch, reads each meshlet's
descriptor, triangle list, vertex-index list and vertex records from the
cluster's L1 over an AXI4 read master, culls meshlets against six frustum
planes and a normal cone, and sends the triangles of every surviving meshlet
to primitive setup as pairs with their six vertex records. This note gives
everything that is visible at the ports and registers. The block's internal
structure is in the design specification.

Ports
-----

All ports are synchronous to ``clk`` except the APB group, which is
synchronous to ``pclk``, and the two resets, which are asynchronous.

``clk`` may run at any period from 941 ps to 10 ns. ``pclk`` runs at 10 ns,
unrelated to ``clk``. It may stop while no APB access is in progress, but it
must run throughout every ``rst_n`` pulse. A main reset with ``pclk`` stopped
can make the block carry out the last APB access again after the release.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Main reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock
   * - ``preset_n``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``wi_valid``
     - in
     - 1
     - Work item valid
   * - ``wi_ready``
     - out
     - 1
     - Work item ready
   * - ``wi_data``
     - in
     - 64
     - Work item (format below)
   * - ``axi_arvalid``
     - out
     - 1
     - AXI4 read address valid
   * - ``axi_arready``
     - in
     - 1
     - AXI4 read address ready
   * - ``axi_araddr``
     - out
     - 40
     - Byte address
   * - ``axi_arlen``
     - out
     - 8
     - Always 0 (one beat)
   * - ``axi_arsize``
     - out
     - 3
     - 5 (32 bytes) for descriptors, 6 (64 bytes) for all other reads
   * - ``axi_arburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``axi_arid``
     - out
     - 6
     - Read ID (use below)
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - Read data ready
   * - ``axi_rdata``
     - in
     - 512
     - Read data, byte ``k`` of the 64-byte line in bits ``[8k+7:8k]``
   * - ``axi_rid``
     - in
     - 6
     - Read ID
   * - ``axi_rresp``
     - in
     - 2
     - 0 OKAY, 1 EXOKAY (taken as OKAY), 2 SLVERR, 3 DECERR
   * - ``axi_rlast``
     - in
     - 1
     - Ignored, since every read has one beat
   * - ``tri_valid``
     - out
     - 1
     - Triangle pair valid
   * - ``tri_ready``
     - in
     - 1
     - Triangle pair ready
   * - ``tri_data``
     - out
     - 384
     - Six 64-bit vertex records (format below)
   * - ``tri_tag``
     - out
     - 40
     - Pair tag (format below)
   * - ``apb_paddr``
     - in
     - 12
     - APB3 address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - APB3 write data
   * - ``apb_prdata``
     - out
     - 32
     - APB3 read data, 0 on an error
   * - ``apb_pready``
     - out
     - 1
     - APB3 ready; every access has wait states
   * - ``apb_pslverr``
     - out
     - 1
     - APB3 error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, seven chains on ``clk`` and chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, low while ``scan_en`` is low

The three links are valid/ready handshakes. A transfer takes place at a rising
edge of ``clk`` at which valid and ready are both high. Once valid is high it
stays high, with its data unchanged, until the transfer. The block keeps this
rule on ``axi_arvalid`` and ``tri_valid``, and expects task dispatch and the L1
to keep it on ``wi_valid`` and ``axi_rvalid``. The block's ready outputs
(``wi_ready``, ``axi_rready``) may fall without a transfer.

Every output except ``apb_prdata`` and ``scan_out`` comes straight from a
register. Each ``scan_out`` is the last flop of its chain gated with
``scan_en``, so it is low in functional operation, from reset onwards. ``tri_ready`` and ``axi_arready`` are used in the same cycle (no
ready latency), so a transfer can take place at every edge.

Work items
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``wi_data[39:0]``
     - Byte address of the meshlet's descriptor; bits [4:0] are ignored
   * - ``wi_data[63:40]``
     - Meshlet ID, returned in ``tri_tag``

Work items are accepted only while ``CTRL.ENABLE`` is 1. Each is handled once,
and its outputs leave in work-item order.

Memory layout
-------------

The block reads four kinds of data. Addresses are 40-bit byte addresses and
wrap modulo 2^40.

.. list-table::
   :header-rows: 1

   * - Data
     - Address
     - Read as
   * - Descriptor, 32 bytes
     - ``wi_data[39:5]`` x 32
     - One read, ``arsize`` 5, ID 0
   * - Triangle list, three bytes a triangle
     - ``TRI_BASE + triangle_offset + 3t + c`` for triangle ``t``, corner ``c``
     - One read of each 64-byte line that holds list bytes, ID 1
   * - Vertex-index list, 32-bit entries
     - ``VI_BASE + 4 x (vertex_offset + j)`` for local index ``j``
     - One read of each 64-byte line that holds list entries, ID 2
   * - Vertex records, 64 bits each
     - ``VB_BASE + 8 x v`` for vertex index ``v``
     - One read for each group of records in one line, IDs 32 to 63

Vertex records are grouped by line in the order of their local indices. A line
whose local indices form one unbroken run, with no vertex index repeated, is
read exactly once. Any other line is read at least once and at most once for
each local index that points into it. After a vertex-index read error, the
meshlet's vertex-record reads are not specified, beyond at most one for each
local index. The testbench holds the block to these counts for every line, and
to no read outside them.

``VI_BASE`` bits [1:0] and ``VB_BASE`` bits [5:0] read back as written but are
ignored (taken as zero), so a vertex record never straddles a line. Every read
is a single beat of one aligned line (a descriptor is half a line), so no read
crosses a 4 KB boundary. The list bytes that a line holds outside the list are
read and ignored.

The descriptor is 32 little-endian bytes, in 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - ``vertex_offset``, in entries of the vertex-index list
   * - 1
     - 31:0
     - ``triangle_offset``, in bytes of the triangle list
   * - 2
     - 7:0
     - ``vertex_count``, 1 to 64
   * - 2
     - 15:8
     - ``triangle_count``, 1 to 124
   * - 2
     - 31:16
     - Reserved, ignored
   * - 3
     - 7:0, 15:8, 23:16
     - Cone axis x, y, z (snorm8, two's complement)
   * - 3
     - 31:24
     - Cone cutoff (snorm8)
   * - 4 to 6
     - 31:0
     - Bounding sphere center x, y, z (FP32)
   * - 7
     - 31:0
     - Bounding sphere radius (FP32)

A 32-byte descriptor at byte address ``A`` arrives in ``axi_rdata`` bytes
``32 x A[5]`` to ``32 x A[5] + 31``.

A triangle list holds one byte for each corner, the corner's local index. A
local index must be below ``vertex_count``. The local index ``j`` names the
vertex whose vertex index is entry ``j`` of the meshlet's vertex-index list.
Entries may repeat. The block does not interpret vertex records.

Read IDs
--------

.. list-table::
   :header-rows: 1

   * - ``axi_arid``
     - Reads
   * - 0
     - Descriptors
   * - 1
     - Triangle lists
   * - 2
     - Vertex-index lists
   * - 32 to 63
     - Vertex records, each ID with at most one read outstanding

Reads on one ID must return in issue order, as AXI4 requires, and reads on
different IDs may return in any order. The block keeps at most one read
outstanding on each of IDs 32 to 63, and can take a beat on every cycle. A
read is outstanding from its AR handshake until its beat, and a beat that
transfers at the edge of that handshake or earlier does not answer it. A beat
on an ID that is never issued (3 to 31), or on ID 0 or one of IDs 32 to 63
with no read outstanding, is discarded and sets ``STATUS.ID_ERROR``. Beats on
IDs 1 and 2 must answer a read; the block does not check them. ``rst_n`` is
also the reset of the L1's read port, so no beat of a read issued before a
main reset may arrive after it. The integration notes repeat this rule.

Culling
-------

A meshlet is culled, and sends nothing, when the frustum test or the cone test
culls it. Both tests run on FP32 fused multiply-add operations with a single
rounding to nearest even. Subnormal inputs are read as zero of the same sign,
and a result whose rounded magnitude is below 2^-126 becomes a zero with the
sign of the exact result. A NaN input, infinity times zero, or a sum of
opposite infinities gives the quiet NaN ``0x7FC00000``. The operations below
are exact definitions, and the reference model (``model/cull.py``) gives the
same bits.

With ``(a, b, c, d)`` the coefficients of plane ``p`` and ``(cx, cy, cz, r)``
the sphere, plane ``p`` culls when ``fma(a, cx, fma(b, cy, fma(c, cz, d)))``
is less than ``-r``. Planes point inward, and the comparison is false when
either side is a NaN.

For the cone, ``ax``, ``ay``, ``az`` and ``ci`` are the snorm8 axis and cutoff
converted exactly to FP32 as integers, and ``m`` is the camera position. The
cone test computes, in this order:

.. code-block:: text

   vx = fma(mx, -1.0, cx)      vy = fma(my, -1.0, cy)     vz = fma(mz, -1.0, cz)
   nr = fma(r, -127.0, +0.0)
   t  = fma(vz, az, fma(vy, ay, fma(vx, ax, nr)))
   l  = fma(vz, vz, fma(vy, vy, fma(vx, vx, +0.0)))
   k  = fma(ci, ci, +0.0)
   q  = fma(k, l, +0.0)
   p  = fma(t, t, -q)

and culls when ``ci > 0``, ``t > 0`` and ``p >= 0`` (both false on a NaN).
A zero ``p`` of either sign passes ``p >= 0``.
This is the squared form of ``dot(center - camera, axis) >= cutoff x
|center - camera| + radius`` with axis and cutoff scaled by 127.

The frustum test applies only while ``CTRL.FRUSTUM`` is 1, and the cone test
only while ``CTRL.CONE`` is 1. An error meshlet is never culled.

Triangle output
---------------

Each surviving meshlet sends ``ceil(triangle_count / 2)`` pairs in triangle
order. Pair ``k`` holds triangles ``2k`` and ``2k + 1``. ``tri_data`` bits
``[64 x (3s + c) + 63 : 64 x (3s + c)]`` hold the vertex record of corner ``c``
of the pair's triangle ``s`` (0 or 1). When a meshlet has an odd triangle
count, its last pair has no second triangle and bits [383:192] are zero.

.. list-table::
   :header-rows: 1

   * - ``tri_tag`` bits
     - Field
   * - 23:0
     - Meshlet ID from the work item
   * - 30:24
     - Index of the pair's first triangle (even)
   * - 31
     - Second triangle valid
   * - 32
     - Last pair of the meshlet
   * - 33
     - Error: the pair's vertex data is not valid
   * - 34
     - Error meshlet
   * - 39:35
     - Zero

Bit 33 is set in every pair of a meshlet for which a triangle-list,
vertex-index or vertex-record read returned SLVERR or DECERR, and in each pair
that has a local index at or above ``vertex_count`` in one of its valid
triangles. The ``tri_data`` of such a pair is not specified. After a
triangle-list read error the list bytes are not valid, so
``STATUS.RANGE_ERROR`` is not specified for that meshlet.

Error meshlets
--------------

A descriptor read that returns SLVERR or DECERR, or a descriptor with a
``vertex_count`` of 0 or above 64 or a ``triangle_count`` of 0 or above 124,
makes an error meshlet. It is not culled, reads nothing more, and sends
exactly one pair, in its place in work-item order, with ``tri_data`` zero and
``tri_tag`` holding the meshlet ID, bits 32, 33 and 34 set and the rest zero.
A read error sets ``STATUS.DESC_ERROR`` alone, whatever the data. Illegal
counts set ``STATUS.COUNT_ERROR``.

Where requests meet
-------------------

- Work items and their pairs keep work-item order. Culled meshlets leave no
  gap and no output.
- Descriptor reads, triangle-list reads and vertex-index reads each keep
  work-item order among reads of their own kind, and the lines of one list
  are read in list order.
- The order between those three kinds, and the order of vertex-record reads,
  is free, apart from the rules above. So is the order in which beats of
  different IDs return. The output does not depend on any of these orders.
- Two work items may name one descriptor address. Each is read and handled on
  its own.
- Two entries of a vertex-index list may hold one vertex index, and two
  meshlets may share vertices. Each local index receives its own copy, read in
  a read of its own if need be.
- An APB write and a work item never meet on one register, since the state
  registers accept writes only while the block is disabled and idle.

APB registers
-------------

Every access takes at least four ``pclk`` cycles, because it crosses to
``clk`` and back, except one that the APB side ends with ``apb_pslverr`` on
its own because the ``clk`` side is in reset, which takes three. An access to
an address not listed, a write to a read-only register, a write to a state
register while ``CTRL.ENABLE`` is 1 or ``STATUS.BUSY`` is 1, and any access
that starts while the ``clk`` side is in reset end with ``apb_pslverr`` high,
``apb_prdata`` zero and no change. State registers have no reset and must be
written before the block is enabled.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE, [1] FRUSTUM, [2] CONE; reset 0. While ENABLE or BUSY is
       1, a write that changes FRUSTUM or CONE fails. Bits 31:3 read as zero
       and ignore writes.
   * - 0x004
     - STATUS
     - RW1C
     - Sticky, write 1 to clear: [0] DESC_ERROR, [1] COUNT_ERROR,
       [2] INDEX_ERROR (triangle-list read), [3] VERTEX_ERROR (vertex-index
       or vertex-record read), [4] RANGE_ERROR (local index too large),
       [5] ID_ERROR. Read only: [8] BUSY. Reset 0. Other bits read as zero,
       and writes to them and to BUSY are ignored.
   * - 0x010
     - MESHLETS
     - RO
     - Work items accepted, modulo 2^32; reset 0
   * - 0x014
     - CULLED
     - RO
     - Meshlets culled; reset 0
   * - 0x018
     - PAIRS
     - RO
     - Pairs sent; reset 0
   * - 0x01C
     - ERRORS
     - RO
     - Error meshlets; reset 0
   * - 0x020, 0x024
     - VI_BASE_LO, VI_BASE_HI
     - state
     - Vertex-index list base, bits [31:0] and [39:32]
   * - 0x028, 0x02C
     - TRI_BASE_LO, TRI_BASE_HI
     - state
     - Triangle list base
   * - 0x030, 0x034
     - VB_BASE_LO, VB_BASE_HI
     - state
     - Vertex buffer base
   * - 0x040 to 0x048
     - CAMERA_X, _Y, _Z
     - state
     - Camera position (FP32)
   * - 0x080 + 16p + 4k
     - PLANE
     - state
     - Plane ``p`` (0 to 5), coefficient ``k`` (0 a, 1 b, 2 c, 3 d), FP32

BUSY is 1 from the acceptance of a work item until its last pair has been sent
or it has been culled, and while any read is outstanding. The bits of
``_HI`` registers above bit 7 read as zero.

A read returns the registers as they stand just before one ``clk`` edge
inside the access. MESHLETS and PAIRS count a transfer from the third ``clk``
edge after it, so a read at that edge or a later one includes the transfer,
and a read at an earlier edge does not. CULLED, ERRORS and the STATUS bits
follow events inside the block, and their timing against a read is not
specified.

Resets
------

Each reset is synchronised on its own clock, for assertion as well as release,
and acts two edges of that clock after it is asserted. From that edge until
its release has been synchronised, no port of that domain accepts or offers a
transfer. A transfer at that edge still takes place. Outside neighbours see
the ports close at a ``clk`` or ``pclk`` edge, never in between.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low
     - Effect
   * - ``rst_n``
     - 40 ns
     - Discards every work item, read and pair in flight. ``wi_ready``,
       ``axi_arvalid``, ``axi_rready`` and ``tri_valid`` are low. CTRL,
       STATUS and the counters return to 0. State registers keep their
       values. An APB access that starts while the ``clk`` side is in
       reset ends with ``apb_pslverr``. One in progress when ``rst_n`` falls
       ends with ``apb_pslverr`` or is carried out, and a write in progress
       may or may not take effect. The L1's read port must be reset with it.
   * - ``preset_n``
     - 40 ns
     - Resets the APB interface. ``apb_pready`` and ``apb_pslverr`` are low.
       The ``clk`` side abandons any access that it has not completed, so
       an interrupted write may or may not take effect. Traffic on the
       other ports continues.

40 ns covers the two-flop synchroniser of each reset in its own domain and its
copy in the other domain, four cycles of the slower clock.

The first transfer after a reset may start in the first cycle after the
release. After ``preset_n`` alone that APB access is carried out. After
``rst_n`` the APB side still sees the ``clk`` side in reset until the release
has crossed back. An access whose setup phase is at the first or second rising
edge of ``pclk`` after ``rst_n`` rises ends with ``apb_pslverr``. One that
starts 40 ns or more after it is carried out, and one in between may do
either. When ``preset_n`` was low as well, the first access after the releases
may end with ``apb_pslverr`` or be carried out. ``CTRL.ENABLE`` is 0 after
``rst_n``, so ``wi_ready`` stays low until it is written, and a work item
offered in the first cycle after the release waits for it.

Sustained workload
------------------

The throughput figure comes from one workload that the reference model
builds (``model/workload.py``). A tessellated height-field surface of 48 x 48
quads is cut into meshlets of at most 64 vertices and 124 triangles by a
greedy builder that grows each meshlet from its first unused triangle by the
adjacent triangle that adds the fewest new vertices. Local indices are in
first-use order, vertex records are in the grid's row order, and the camera
culls 40% of the meshlets. ``tri_ready`` and ``axi_arready`` stay high.

The L1 model answers each read with one beat, which can transfer at the 24th
rising edge of ``clk`` after the edge of its AR transfer, at the earliest. It
returns at most one beat a cycle. Among the reads that are due it picks an ID
at random, and keeps issue order within an ID.

The figure is the number of valid triangles sent divided by the cycles from
the first work-item transfer to the last pair transfer. The requirement is at
least 1.5 triangles a cycle.
