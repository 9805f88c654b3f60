Groton-MFE design specification
===============================

Groton-MFE is the meshlet fetch and culling front end of one graphics
processing cluster. It is one flat block on ASAP7, timed at 941 ps at the SS
corner, with about 80,000 synthesised cells (86,000 placed) and ten SRAM
macros. What the ports and registers show is in the interface note. This note
describes how the block is built: its units, their pipelines and the signals
between them, the memories, the clocks and resets, and the floorplan.

Data flow
---------

Work items enter on the west edge. ``mfe_desc_fetch`` reads each descriptor
into the queue SRAM. ``mfe_cull`` tests the meshlets in order on
``CULL_PIPES`` FMA pipes. ``mfe_gather`` takes the survivors, has the triangle
list packed into the index SRAM by ``mfe_index_pack``, reads the
vertex-index list and issues one read for each group of vertex records in a
line. ``mfe_fill_xbar`` writes the returned records into the eight vertex
banks. ``mfe_tri_seq`` reads two triangles a cycle from the index SRAM and
schedules the bank reads, ``mfe_read_xbar`` carries the bank data east into
window registers, and ``mfe_tri_pack`` sends each pair from the east output
register. ``mfe_ar_arb`` merges the read requests onto the AR channel, and
``mfe_r_in`` takes the R channel and hands each beat to its unit by ID.
``mfe_apb`` (``pclk``) and ``mfe_cfg`` (``clk``) hold the registers.

.. code-block:: text

   wi_* -> wi_in -> desc_fetch -> queue SRAM -> cull (pipes) -> gather
                        |                                          |  \
   axi_ar* <------- ar_arb <---------------------------------------+   index_pack -> index SRAM
   axi_r*  -> r_in -+-> desc_fetch                                 |        |
                    +-> index_pack                                 |   tri_seq -> banks -> read_xbar
                    +-> gather (vertex-index lists)                |        |                |
                    +-> fill_xbar -> eight vertex banks <----------+   tri_pack <------------+
                                                                              -> tri_*

Conventions
-----------

- Every unit on ``clk`` has the ports ``clk`` and ``reset_n``. ``reset_n`` is
  the synchronised main reset, active low, and every control register takes
  it as a synchronous reset. Wide datapath registers have no reset.
- Internal streams are valid/ready with the port rule: a transfer at each
  edge at which both are high.
- Slots are the eight meshlet slots of the vertex banks. A vertex with local
  index ``i`` in slot ``s`` lives in bank ``i[2:0]`` at address
  ``{s, i[5:3]}``.
- Regions are the five meshlet regions of the index SRAM, 12 rows each,
  region ``g`` at rows ``12g`` to ``12g + 11``. Row ``r`` of a region holds
  list bytes ``32r`` to ``32r + 31``, byte ``b`` of the row in bits
  ``[8b+7:8b]``.
- ``CULL_PIPES`` is a parameter of ``mfe`` (1 to 3, 2 planned), passed to
  ``mfe_cull`` only.

Sideband of a meshlet
~~~~~~~~~~~~~~~~~~~~~

Between ``mfe_desc_fetch``, ``mfe_cull`` and ``mfe_gather`` a meshlet carries
this 104-bit record (``side``):

======== =====================================================
Bits     Field
======== =====================================================
31:0     ``vertex_offset``
63:32    ``triangle_offset``
70:64    ``vertex_count`` (1 to 64 when valid)
77:71    ``triangle_count`` (1 to 124 when valid)
101:78   meshlet ID
102      descriptor read error (SLVERR or DECERR)
103      count error
======== =====================================================

A meshlet with bit 102 or 103 set is an error meshlet; ``bypass`` is their OR.

Units
-----

mfe_wi_in
~~~~~~~~~

The work-item port register and a two-entry skid buffer. ``wi_ready`` is a
register taken from the skid fill level, ANDed with ``reset_n`` at the port,
and held low while ``cfg_enable`` is 0.

============== === ===== ============================================
Port           Dir Width Use
============== === ===== ============================================
wi_valid       in  1     Port
wi_ready       out 1     Port
wi_data        in  64    Port
cfg_enable     in  1     CTRL.ENABLE
out_valid      out 1     Work item to mfe_desc_fetch
out_ready      in  1
out_data       out 64
accept_event   out 1     One cycle for each work item accepted (MESHLETS)
busy           out 1     A work item is held
============== === ===== ============================================

mfe_desc_fetch
~~~~~~~~~~~~~~

Issues one read (ID 0, ``arsize`` 5) for each work item while the queue has
room, and writes each returned descriptor into the next queue row. Reads on ID
0 return in order, so the queue is a FIFO of 64 entries with an issue pointer,
a return pointer and a read pointer. The row holds the descriptor fields that
cull and gather need, packed to 256 bits:

========= ==================================================
Row bits  Field
========= ==================================================
127:0     sphere (center x, y, z, radius)
159:128   cone (axis x, y, z, cutoff)
191:160   ``vertex_offset``
223:192   ``triangle_offset``
229:224   ``vertex_count - 1``
236:230   ``triangle_count - 1``, 127 for an error meshlet
237       descriptor read error (with 127 above)
255:238   meshlet ID bits [17:0]
========= ==================================================

Meshlet ID bits [23:18] do not fit and wait in a 64 x 6 register array beside
the SRAM, indexed like the rows. Between issue and return, ID bits [17:0] and
address bit 5, which selects the descriptor half, wait in an eight-entry
pending array, so at most eight descriptor reads are outstanding. The SRAM
port is shared between row writes and row reads. Writes win, and a row is
reserved when its read is issued, so a descriptor beat never waits and
``r_ready`` is always 1. The head row goes to ``mfe_cull`` straight from the
SRAM outputs as ``sphere``, ``cone``, ``bypass`` and ``side``. A beat on ID 0
that ``mfe_r_in`` marks as answering no read is dropped with ``id_error``.

============== === ===== ============================================
Port           Dir Width Use
============== === ===== ============================================
in_valid       in  1     From mfe_wi_in
in_ready       out 1
in_data        in  64
ar_valid       out 1     To mfe_ar_arb
ar_ready       in  1
ar_addr        out 40
ar_size        out 3
ar_id          out 6
r_valid        in  1     Beat on ID 0 from mfe_r_in
r_ready        out 1
r_data         in  512
r_resp         in  2
r_expected     in  1     A descriptor read was outstanding at the beat's capture
queue_ce       out 1     Queue SRAM wrapper port
queue_we       out 1
queue_addr     out 6
queue_wdata    out 256
queue_rdata    in  256
out_valid      out 1     To mfe_cull
out_ready      in  1
out_sphere     out 128
out_cone       out 32
out_bypass     out 1
out_side       out 104
desc_error     out 1     One-cycle events for STATUS and ERRORS
count_error    out 1
id_error       out 1     Beat on ID 0 with no read outstanding
busy           out 1     Reads outstanding or rows queued
============== === ===== ============================================

mfe_ar_arb
~~~~~~~~~~

Round-robin between ``mfe_desc_fetch`` and ``mfe_gather`` into the AR output
register. ``axi_arready`` drives that register's load enable directly, and a
two-entry skid buffer behind it takes the request that is already on its way.
The skid fill level is registered and is the only stall upstream.
``axi_arvalid`` is ANDed with ``reset_n`` at the port. ``axi_arlen`` is 0 and
``axi_arburst`` is 1.

Ports: ``desc_ar_*`` and ``gather_ar_*`` (valid, ready, addr 40, size 3, id 6),
and the ``axi_ar*`` port group.

mfe_r_in
~~~~~~~~

The R input register, captured at edge ``n``, and a two-entry skid buffer.
The input register loads on every edge and a valid bit marks the edges at
which a beat was taken, so ``beat_*`` mean nothing while no valid output is
high.
``axi_rready`` is a register taken from the skid fill level and ANDed with
``reset_n``. The head beat is decoded by ID in the cycle after the input edge:
ID 0 to ``mfe_desc_fetch``, ID 1 to ``mfe_index_pack``, ID 2 to
``mfe_gather``, IDs 32 to 63 to ``mfe_fill_xbar``, which never stalls. A beat
on any other ID is dropped with ``id_error``. A stalled head holds the beats
behind it.

A read is outstanding from the edge of its AR handshake until its beat, so a
beat on ID 0 or on IDs 32 to 63 is judged against the handshakes at earlier
edges than its capture. The handshake is registered from the ports, and a
count of descriptor reads and one bit for each record ID follow the reads
taken and answered. Each beat is judged in the cycle after its capture and
answers a read when the count is not zero, or when its ID's bit is set. It
then clears what it answered, and the result (``beat_expected``) travels with
the beat through the skid buffer, so a beat that waits behind a stalled head
is not judged against later handshakes.

============== === ===== ============================================
Port           Dir Width Use
============== === ===== ============================================
axi_r*         ...       Port group
ar_valid       in  1     ``axi_arvalid``, ``axi_arready`` and ``axi_arid``
ar_ready       in  1
ar_id          in  6
beat_data      out 512   Head beat, shared by every consumer
beat_resp      out 2
beat_id        out 6
beat_expected  out 1     The head beat answers a read on ID 0 or 32 to 63
desc_valid     out 1     ID 0
desc_ready     in  1
list_valid     out 1     ID 1
list_ready     in  1
index_valid    out 1     ID 2
index_ready    in  1
vertex_valid   out 1     IDs 32 to 63, always taken
id_error       out 1     Event
============== === ===== ============================================

mfe_cull
~~~~~~~~

Deals meshlets round-robin to ``CULL_PIPES`` copies of ``mfe_cull_pipe`` and
collects the results in the same order. Each pipe is one ``mfe_fma32``
(latency 5, one operation a cycle) driven by a fixed 32-slot schedule of the
31 operations that the interface note defines. The clock-gated operand
register adds a cycle, so a dependent operation issues six slots after the
one it needs. The longest chain (``vx``, ``l0``, ``l1``, ``l``, ``q``, ``p``)
takes slots 0, 6, 12, 18, 24 and 30, and one slot of the 32 is spare. The last
six operations return during the first six slots of the next meshlet, which
write only temporaries that are free by then. One pipe tests a
meshlet every 32 cycles, two every 16, three about every 11. A bypass meshlet
takes its turn without a test and is never culled.

Ports: ``clk``, ``reset_n``, ``scan_en``, ``cfg_plane[767:0]`` (plane ``p``
coefficient ``k`` at ``[32(4p+k) +: 32]``), ``cfg_camera[95:0]``,
``cfg_frustum_enable``, ``cfg_cone_enable``, ``in_valid``, ``in_ready``,
``in_sphere[127:0]``, ``in_cone[31:0]``, ``in_bypass``, ``in_side[103:0]``,
``out_valid``, ``out_ready``, ``out_culled``, ``out_bypass``,
``out_side[103:0]``.

mfe_gather
~~~~~~~~~~

Takes the meshlets from ``mfe_cull`` in order. A culled meshlet is dropped
(``culled_event``). An error meshlet goes straight to the meshlet queue
towards ``mfe_tri_seq``. A surviving meshlet waits for a free slot and a free
region, both taken in rotation (slot ``k mod 8`` and region ``k mod 5`` for the
``k``-th survivor) and freed in the same order by ``mfe_tri_seq``. Then:

1. It hands ``mfe_index_pack`` a job (region, list start byte within its first
   line, number of lines, number of rows ``ceil(3T/32)``) and issues one read
   on ID 1 for each line of the triangle list.
2. It issues one read on ID 2 for each line of the vertex-index list, each only
   while one of the eight entries of its list buffer is free. The credit is
   counted per entry, and a read is issued only with an entry reserved for it. Lines of later
   meshlets may follow as the buffer drains. Beats on ID 2 return in order.
3. It takes two local indices a cycle from the list buffer and groups them by
   vertex-record line. Up to four groups are open. A local index joins an open
   group of the same line only if the group has neither its lane
   (``v[2:0]``) nor its bank (``j[2:0]``) yet, so that each returned lane has
   one destination and no beat writes one bank twice. Otherwise it opens a
   group, and when four are open the oldest is closed first. A closed group
   takes a free ID from 32 to 63, writes its entry of the ID table in
   ``mfe_fill_xbar`` and issues its read. All groups close after the last
   local index.
4. It counts the records that ``mfe_fill_xbar`` reports written for each slot.
   The slot is complete once the count equals ``vertex_count``, which is only
   after the edge of its last bank write.

A response error on ID 2 or on a vertex line sets the slot's error flag.

================== === ===== ============================================
Port               Dir Width Use
================== === ===== ============================================
in_valid           in  1     From mfe_cull
in_ready           out 1
in_culled          in  1
in_bypass          in  1
in_side            in  104
cfg_vi_base        in  40
cfg_tri_base       in  40
cfg_vb_base        in  40
ar_valid           out 1     To mfe_ar_arb
ar_ready           in  1
ar_addr            out 40
ar_size            out 3
ar_id              out 6
index_valid        in  1     Beat on ID 2 from mfe_r_in
index_ready        out 1
beat_data          in  512
beat_resp          in  2
job_valid          out 1     To mfe_index_pack
job_ready          in  1
job_region         out 3
job_offset         out 6     Byte of the list start within its first line
job_lines          out 3     Lines to be returned, 1 to 7
job_rows           out 4     Rows to be written, 1 to 12
table_write        out 1     To mfe_fill_xbar: ID table entry
table_id           out 5     ID minus 32
table_slot         out 3
table_lanes        out 8     Lane valid
table_index        out 48    Local index of each lane, 6 bits a lane
id_free            in  1     From mfe_fill_xbar: an ID's beat has returned
id_free_id         in  5
write_valid        in  1     From mfe_fill_xbar, at the bank write edge
write_slot         in  3
write_count        in  4
write_error        in  1
mq_valid           out 1     Meshlet queue to mfe_tri_seq
mq_ready           in  1
mq_slot            out 3
mq_region          out 3
mq_vertex_count    out 7
mq_triangle_count  out 7
mq_id              out 24
mq_error_meshlet   out 1
slot_complete      out 8
slot_error         out 8
slot_release       in  1     From mfe_tri_seq: free the oldest slot and region
culled_event       out 1
vertex_error       out 1     Event for STATUS.VERTEX_ERROR
busy               out 1
================== === ===== ============================================

mfe_index_pack
~~~~~~~~~~~~~~

Takes the jobs in order, and the beats on ID 1 in the same order. It rotates
each list so that it starts at byte 0 of its region: it keeps the previous
beat and forms each pair of rows from the two beats shifted by the job's
offset. The rows go to ``mfe_tri_seq`` as write requests, one a cycle when
granted, and a region is complete after the edge of its last row write. It
takes the next line at the edge at which its last pending row loads, since
that row is rotated out of the held beats before they shift, and otherwise
stalls ``list_ready`` while it holds rows not yet written. A response error
on any line of a job sets the region's error flag.

Ports: ``job_*`` from ``mfe_gather``, ``list_valid``, ``list_ready``,
``beat_data``, ``beat_resp`` from ``mfe_r_in``, ``row_valid``, ``row_ready``,
``row_addr[5:0]``, ``row_data[255:0]`` to ``mfe_tri_seq``,
``region_complete[4:0]``, ``region_error[4:0]``, ``region_clear`` (3-bit
region and valid, from ``mfe_gather`` when it allocates a region),
``index_error`` (event).

mfe_fill_xbar
~~~~~~~~~~~~~

Holds the ID table (32 entries of slot, eight lane valid bits and eight local
indices) and steers each lane of a returned vertex beat into its bank.

========= ================================================================
Edge      Step
========= ================================================================
n         Beat captured in the R input register (``mfe_r_in``)
n + 1     Table entry and beat registered in ``mfe_fill_xbar``
n + 2     Bank-side write registers loaded: for bank ``b``, the lane whose
          local index has ``[2:0] = b``, address ``{slot, index[5:3]}``
n + 3     Bank written; ``write_valid`` with the lane count; ID freed
========= ================================================================

The requirement allows edge ``n + 4``. The bank-side write registers are clock
gated. A lane of a beat with an error response is still written (the data is
not used) and reported with ``write_error``. A beat that ``mfe_r_in`` marks
as answering no read is dropped with ``id_error`` and frees no ID.

Ports: ``vertex_valid``, ``beat_data``, ``beat_resp``, ``beat_id``,
``beat_expected`` from ``mfe_r_in``, ``table_*``, ``id_free*``, ``write_*`` to ``mfe_gather``, and
``bank_we[7:0]``, ``bank_waddr[47:0]``, ``bank_wdata[511:0]`` to the banks.

mfe_tri_seq
~~~~~~~~~~~

Starts the meshlet at the head of the meshlet queue when its slot and region
are complete (an error meshlet at once), and reads its triangle list in pairs.
It owns the index SRAM port, gives its own row reads priority and grants
``mfe_index_pack`` the free cycles. Two rows of the current region wait in a
row buffer, and the next row is read as soon as one is used up. Only the
``ceil(3T/32)`` rows that the list fills are read. Once the current meshlet
has read its last row, row 0 of the next one is read ahead and waits on the
SRAM outputs, so the next meshlet's first pair follows its last pair with no
gap. A gap remains only after an error meshlet, after a meshlet of fewer than
three pairs, or when the next meshlet completes late. The read ahead relies on
the index SRAM holding its read data through write cycles, as its model
does.

A window of ``WINDOW`` entries holds the pairs whose vertices are being read.
Each entry has six corner places with the local index, bank, a first-use flag
(the first corner of the pair with that index), a read-issued flag and a
filled flag. Bank reads are not tied to pairs. In each cycle every bank reads
for the oldest entry that has a first-use corner of that bank not yet issued,
the lowest corner first. Corners with a repeated index are filled by the same
read. A pair's corners do not reuse reads of other entries. A pair stalls only
when the window is full. The depth ``WINDOW`` comes from the reference model
on the sustained workload.

========= ================================================================
Edge      Step
========= ================================================================
e0        Index read: the pair's six indices are taken from the row buffer
          into a free window entry, with banks and first-use flags
e1        Bank read enables and addresses, from the entries' flags, are
          captured by the banks; a grant register per bank records the
          entry and local index
e2        Window registers in ``mfe_read_xbar`` loaded from the bank data
e3        The complete oldest entry is packed into the east output register
========= ================================================================

So a pair without conflicts is in the output register at ``e3``, three cycles
after its index read, against the bound of 8. Each conflict adds a cycle for the corners that wait.
The local index checks against ``vertex_count`` are made at ``e0``. The slot
and region are released when the meshlet's last pair leaves the window.

Ports: ``mq_*``, ``slot_complete``, ``slot_error``, ``slot_release`` with
``mfe_gather``; ``region_complete``, ``region_error`` and ``row_*`` with
``mfe_index_pack``; ``index_ce``, ``index_we``, ``index_addr[5:0]``,
``index_wdata[255:0]``, ``index_rdata[255:0]`` to the index SRAM;
``bank_re[7:0]``, ``bank_raddr[47:0]`` to the banks; ``load[6*WINDOW-1:0]``
and ``select[18*WINDOW-1:0]`` (bank of each corner place) to
``mfe_read_xbar``; ``pack_valid``, ``pack_entry``, ``pack_tag[39:0]``,
``pack_second``, ``pack_zero``, ``pack_ready`` to ``mfe_tri_pack``;
``range_error`` (event).

mfe_read_xbar
~~~~~~~~~~~~~

``WINDOW`` x 6 registers of 64 bits placed near the east edge. Each loads the
bank selected by its ``select`` field when its ``load`` bit is high, through
one clock gate per register. The path from the bank outputs to these
registers has one cycle.

mfe_tri_pack
~~~~~~~~~~~~

Muxes the chosen entry's six registers onto the pair, zeroes the second
triangle when ``pack_second`` is 0 and everything when ``pack_zero`` is 1, and
loads the east output register. ``tri_ready`` drives that register's load
enable directly. Registered ``pair_event`` and ``last_pair_event`` report
each transfer to ``mfe_cfg`` one cycle after it. A two-entry skid buffer behind it takes the pair already on
its way, and the registered fill level is ``pack_ready``. ``tri_valid`` is
ANDed with ``reset_n``.

mfe_apb and mfe_cfg
~~~~~~~~~~~~~~~~~~~

``mfe_apb`` on ``pclk`` holds the address, write data and direction of an
access in registers and toggles a request. ``mfe_cfg`` on ``clk`` sees the
synchronised toggle, performs the access, holds the read data and error flag,
and toggles an acknowledge. ``mfe_apb`` sees the synchronised acknowledge and
ends the access with ``apb_pready``. Held data is stable for the whole
handshake, so only the toggles pass through synchronisers. ``mfe_cfg`` holds
every register and counter, takes the event inputs of the units, and drives
the ``cfg_*`` outputs. BUSY comes from a 7-bit count of meshlets in flight,
raised by ``accept_event`` and lowered by ``culled_event`` and by
``last_pair_event`` from ``mfe_tri_pack``, ORed with the units' busy outputs
for reads outstanding. At most 85 meshlets are in flight: 3 in
``mfe_wi_in``, 65 in the descriptor queue, two for each cull pipe and 11 from
the meshlet queue to the east port. Each event passes an input register, so
BUSY falls at the third edge after the last pair's transfer.

Reset of one side alone: the synchronised main reset, carried into ``pclk`` by
a synchroniser, ends an access that is still waiting for its acknowledge with
``apb_pslverr`` and clears the APB side's toggles. The synchronised APB reset,
carried into ``clk``, clears the ``clk`` side's toggles. Each side stays
cleared until both are out of reset, so no toggle is seen as a request or an
acknowledge after a reset. The APB side clears its toggles only at ``pclk``
edges, so this holds only while ``pclk`` runs through every main reset, as the
interface note requires (Ports).

Wrappers
~~~~~~~~

=================== ===================================== ==================
Module              Contents                              Ports
=================== ===================================== ==================
mfe_sram_64x256     ``fakeram7_64x256`` (1RW)             clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0]
mfe_regfile_64x64   ``fakeregfile_64x64`` (1R1W), mask    clk, we, waddr[5:0], wdata[63:0], re, raddr[5:0], rdata[63:0]
                    tied to ones
mfe_clock_gate      ``ICGx1_ASAP7_75t_R``                 clk, enable, test_enable, gated_clk
mfe_sync            two flops                             clk, data_in, data_out
mfe_reset_sync      two flops, synchronous assertion      clk, reset_in_n, reset_out_n
=================== ===================================== ==================

The macros' behavioural models are ``tb/models/fakeram7_64x256.v`` and
``tb/models/fakeregfile_64x64.v``, with the LEF's ports. A read returns the
word at the address captured at the edge, from the cycle after it, and holds
it until the next read, through write cycles too. A read and a write of one address at the same edge
never happen in this design.

Memories
--------

=========== ==================== ===== ===========================================
Instance    Macro                Count Use
=========== ==================== ===== ===========================================
u_queue_ram fakeram7_64x256      1     64 queued descriptors
u_index_ram fakeram7_64x256      1     Five regions of 12 rows of triangle list
bank[b]     fakeregfile_64x64    8     Eight slots of 8 vertex records a bank
=========== ==================== ===== ===========================================

A region holds 384 bytes and a list of 124 triangles needs 372, so every list
fits once it starts at byte 0. The Liberty of both macros is typical only, so
the figures that rest on it are estimates and carry a 10% derate.

Clocks and resets
-----------------

``clk`` and ``pclk`` are unrelated. Only the APB handshake toggles and the two
resets cross, each through ``mfe_sync`` or ``mfe_reset_sync``. Each reset is
synchronised on its own clock for both assertion and release, and the
synchronised reset closes the ports of its domain at the same edge at which
the registers behind them start to clear. The raw resets reach nothing else,
so a neighbour never sees a handshake change between clock edges. The minimum
reset length of 40 ns is four ``pclk`` cycles, enough for both synchronisers
and the copy of each reset in the other domain.

ASAP7 has no flop with an enable, so every wide register that holds its value
is clock gated instead of paying an enable multiplexer: the bank-side write
registers, the window registers, the FMA operand registers, and the list
buffer entries, slot records, group places, meshlet queue and ID table
entries of the gather path, the skid entries of the R, AR and work-item
paths, the descriptor fetch's pending entries, the state words of
``mfe_cfg`` and the cull pipes' meshlet, temporary and result registers. Port
registers are never gated, so that their
clock arrives with the rest of the tree. The test enable of every gate is
``scan_en``.

Scan
----

Full scan replaces every flop but the synchroniser flops. Seven chains run on
``clk`` and one on ``pclk``, stitched by placement. ``scan_out`` is tied low
in the RTL until stitching. The stitched netlist takes the last flop of each
chain through an AND gate with ``scan_en``, so ``scan_out`` stays low in
functional operation, as the RTL's tie does.

Size
----

The plan estimated about 48,000 placed cells. Trial synthesis gave about
80,000, and placement about 86,000 with the clock gates' buffers, port buffers
and repair. The plan counted about 8,000 flops of storage, but the skid
buffers of four wide ports, the ID table, the gather list buffer and the cull
pipes' records bring the block to about 20,700 flops. ASAP7 has no flop with
an enable, so wide holding registers are clock gated rather than given a
multiplexer each.

Cells by unit, from a hierarchical synthesis of the frozen RTL at the SS
corner (``make unit-cells``), the ten macros aside. The flat netlist shares
some logic across unit edges, so it is about 3% smaller than the sum.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``mfe_gather``
     - 19,970
     - 6,496
   * - ``mfe_cull`` (two pipes)
     - 19,267
     - 2,384
   * - ``mfe_fill_xbar``
     - 8,319
     - 3,081
   * - ``mfe_read_xbar``
     - 7,813
     - 1,152
   * - ``mfe_index_pack``
     - 6,334
     - 1,385
   * - ``mfe_tri_pack``
     - 5,020
     - 1,280
   * - ``mfe_tri_seq``
     - 4,802
     - 1,049
   * - ``mfe_r_in``
     - 4,249
     - 1,576
   * - ``mfe_cfg``
     - 3,785
     - 1,192
   * - ``mfe_desc_fetch``
     - 3,008
     - 632
   * - ``mfe_wi_in``, ``mfe_ar_arb``, ``mfe_apb``, reset synchronisers
     - 1,489
     - 441
   * - Sum
     - 84,056
     - 20,668
   * - Flat synthesis (run 6)
     - 81,568
     - 20,946

The flat netlist keeps registers that only ever load a constant, so it has a
few more flops than the hierarchical sum.

Each cull pipe costs about 9,400 cells. One pipe tests a meshlet every 32
cycles, and with 40% of meshlets culled the sustained workload reaches only
1.179 triangles a cycle against the required 1.5. Two pipes give 1.616 and a
third adds 1%, so the block has two.

Floorplan
---------

The core is 3:4, taller than wide, and was sized at RTL freeze for 46%
starting utilisation (cells and macros of the synthesised netlist over the
core area). The outline is now fixed: a core of 167.940 x 224.100 um in a die
of 170.100 x 227.352 um, which run 6's netlist fills to 46.7%. West band: the AXI
and work-item registers, the ID table and the first fill stage. North two
thirds, center: the banks in two columns of four, the west column facing west
toward the fill crossbar, the east column mirrored and facing east toward the
read crossbar. North-east: the index SRAM, flush with the north edge, pins
facing west toward the sequencer. East band: window registers, packer and
output registers. South third: the queue SRAM, flush with the south edge west
of center, pins facing east, with the cull pipes and ``mfe_cfg`` beside it.
``mfe_apb`` is at the north edge by its pins.

Protocol models
---------------

The gather and sequencing path was model-checked in Murphi (``make model``,
rumur) before its RTL. Both models run at the smallest sizes at which requests
collide, and each rule that they check has a configuration that breaks it.
``model/murphi/runs.txt`` lists the configurations and the outcome that each
must give.

``gather.m`` models the messages: slot allocation in rotation, the list read
and its buffer credit, grouping of local indices into line reads, free IDs and
the ID table, returns in any order across IDs, the in-order R channel with its
head-of-line stall, bank writes and completion, the sequencer's reads and
release, and one main reset at any point. It runs with two slots, two IDs, two
local indices, two lanes and an R channel of two beats, and again with three
slots, one ID and one beat, where the list credit matters. It checks that no
bank write reaches a slot that is not filling, that every read returns the
vertex of its own meshlet, that meshlets start in order, that no beat arrives
for an ID with no read outstanding, and that nothing deadlocks.

``seq.m`` models the sequencer cycle by cycle: two slots refilled as soon as
they are released, a window of two entries with two corners each, two banks
with one-cycle reads and the grant registers, in-order packing, and the output
register with its two-entry skid buffer and registered credit, under a free
``tri_ready``. It checks order, loss and repetition of pairs, the data of
every corner, reads of released slots and skid overflow.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Configuration
     - What the model shows
     - Test
   * - Lane check off
     - Two local indices that name one record share a lane, one is never
       written, and the slot never completes (deadlock).
     - bench ``dup_index``
   * - L1 not reset with the block
     - A beat of a read issued before the reset arrives afterwards.
     - bench ``reset_main``
   * - List read without buffer credit
     - A list beat waits at the head of the R channel for a buffer entry, the
       vertex beats behind it cannot free their IDs, and grouping waits for an
       ID (deadlock).
     - bench ``workload`` and ``unaligned`` with several list lines in flight
   * - Reuse of reads across entries
     - A later meshlet in a reused slot leaves with an earlier meshlet's
       vertex.
     - bench ``slot_reuse``
   * - Output register loaded on last cycle's ready
     - The register reloads while ``tri_ready`` is low and a pair is lost.
     - bench ``ready_random``

The models leave out the data width, addresses and line geometry, the
triangle-list reads through ``mfe_index_pack``, the four-group limit of grouping (one group is open
at a time), error responses, and the APB side. ``seq.m`` fills a slot in one
step. Runs take about a minute in all, the sequencer model most of it.
