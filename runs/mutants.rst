Mutants
=======

The first sign-off mutant run on the integrated bench (commit ab7fc94) caught
25 of 30 mutants drawn over all modules, against 26 required, and 20 of 20 in
control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 340 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         survivor 12 (all): rtl/mfe_index_pack.v:171: 'row_done & (row_region == g[2:0])' stuck at 1
         survivor 23 (all): rtl/mfe_fma32.v:412: u_fma.s4_significand[15] stuck at 1 in '&s4_significand[17:12]'

Two survivors showed weak tests. The L1 model answered every read after
exactly 24 cycles, so triangle lists never arrived after the vertex records
and an early region completion did no harm; the bench now answers at random
latencies, late on ID 1 in some runs. The cull test saw only ordinary
spheres, so an FMA rounding error never flipped a decision; the new
``cull_edges`` case puts spheres within a few ulps of every plane and cone
decision. With ``scan_en`` held at 0 for inserted logic, the run at commit
c308632 passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 326 s
         survivor 2 (all): rtl/mfe_gather.v:709: kept_banks[0] stuck at 1
         survivor 4 (all): rtl/mfe_tri_seq.v:277: bit 16 of a constant inverted in 'grant_entry <= ...'
         survivor 10 (all): rtl/mfe_wi_in.v:94: out_valid stuck at 0 in 'port_valid_q | out_valid'

We first took the three survivors to change nothing that the interface note
specifies. That held for the third only, as the next sections show.

Read list
---------

Survivor 2 makes every vertex-record group look as if bank 0 were taken, so
local indices 8, 16 and so on open a group of their own and their line is
read a second time. The pairs stay right, and the bench did not look at the
AR channel beyond the protocol rules, so nothing failed.

The reference model now lists the reads that a case must make, and
``model/cases.py`` writes them to ``read_list.hex`` in each case folder. The
bench counts every read at its AR transfer by kind (taken from the ID) and
address. A read that is not on the list, or that comes more often than the
list allows, fails the run at once. A listed read that has not come by the end
of the case fails it there. A main reset starts the count again, because the
traffic is then replayed from the first work item. The list follows the
interface note (Memory layout, Read IDs) and the grouping rule of the design
specification (mfe_gather):

- one descriptor read for each work item, culled and error meshlets included
- one read of each triangle-list line and each vertex-index line, for each
  surviving meshlet
- exactly one read of a vertex-record line whose local indices form one
  unbroken run with no vertex index repeated, since such a run fills one group
  and nothing closes it early
- between one read and one for each local index on any other record line,
  since lane and bank clashes and the limit of four open groups may split it
- after an error response on a vertex-index line, one record read anywhere for
  each local index of that meshlet, since its entries are unknown

The order of the reads is not checked, because the interface note leaves it
free. With the mutant applied to a copy of the RTL, seven of the twelve runs
fail on the first repeated line, for example:

.. code-block:: text

   BENCH FAIL at 3731.278 ns (clk cycle 3965) in test workload: read 2 on ID 44 at 12345438c0, where the reference model allows 1

The same copy passes all twelve runs with the bench as it was. Two altered
copies of the ``slot_reuse`` list, one with a line that is never read and one
that allows a record line no reads, fail with "1 addresses of the reference
model's read list were read too few times" and "a read on ID 32 at 0000140000
that the reference model does not make".

Survivor 4
----------

This mutant can be reached, so the note above was wrong. While the main
reset is held, and for one cycle after its release, ``grant_entry`` in
``mfe_tri_seq`` holds its reset value. With bit 16 set, bank 5 looks granted
to window entry 1, and the load decode loads every valid corner of entry 1
whose local index is 5. ``corner_valid`` and ``corner_index`` have no reset and
still hold the pair that sat in the entry when the reset came, and
``grant_high`` reads 0 once the reset has cleared ``pending``. After a reset
in mid-traffic, the window register of such a corner therefore takes the
output of bank 5.

No pair changes. ``filled`` and ``complete`` are forced by the reset and are
all ones at the first edge after it, so the extra load changes no control.
An entry reloads every valid corner after its next allocation and before it
can be packed, and the packer zeroes a missing second triangle. The stale
register still reaches the port, because ``mfe_tri_pack`` loads its output
register in every cycle in which it holds no pair. It shows in ``tri_data``
while ``tri_valid`` is low, a value that the interface note does not define,
so no test written from it can see the mutant.

Survivor 10
-----------

This mutant is equivalent at the ports. ``busy`` of ``mfe_wi_in`` feeds only
``busy_q`` in ``mfe_cfg``, and ``busy_q`` feeds only BUSY, which also reads
the in-flight count. The lost term matters only at an edge at which a work
item waits in the skid buffer with the port register empty. A work item
accepted at edge ``e`` reaches the skid buffer at ``e + 1`` at the earliest
and is counted in flight from ``e + 2``, the first edge at which ``busy_q``
can miss it. The count cannot fall for that work item before it leaves
``mfe_wi_in``, and it cannot wrap, since at most 85 meshlets are in flight.
BUSY, the STATUS word and the lock on state-register writes are therefore
unchanged, and ``wi_ready`` does not read ``busy``.

Side-by-side runs
-----------------

To back both findings we ran the design and each mutant copy side by side
under the twelve bench runs, with the design driving the ports, and compared
every output at every edge.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Signal
     - Cycles that differ
   * - 4
     - ``grant_entry``
     - 69 to 6,206 a run, all during a main reset or in the cycle after it
   * - 4
     - outputs
     - 99 in ``reset_main``, 203 in ``reset_both``, all in ``tri_data`` with
       ``tri_valid`` low, none in the other runs
   * - 10
     - ``busy`` of ``mfe_wi_in``
     - 5,508 over the twelve runs
   * - 10
     - ``busy_q`` in ``mfe_cfg``
     - 10
   * - 10
     - BUSY and outputs
     - 0

Run after the change
--------------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 358 s
         note: survivor 4 (all): rtl/mfe_tri_seq.v:277: bit 16 of a constant inverted in 'grant_entry <= {8*WINDOW{1'b0}};', in the logic of u_tri_seq.grant_entry (Yosys's $mux, pin A, bit 16 of 24)
         note: survivor 10 (all): rtl/mfe_wi_in.v:94: u_wi_in.out_valid stuck at 0 in 'port_valid_q | out_valid', in the logic of u_wi_in.busy

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   2,all,caught,"test=ready_random,seed=1","rtl/mfe_gather.v:709: u_gather.g_ring[1].kept_banks[0] stuck at 1 (Yosys's $mux, pin Y, bit 0 of 8)"

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 2, ``kept_banks[0]`` stuck at 1
     - survived
     - caught
   * - 4, ``grant_entry`` reset bit 16
     - survived
     - survived, changes only ``tri_data`` while ``tri_valid`` is low
   * - 10, ``out_valid`` stuck at 0 in ``busy``
     - survived
     - survived, equivalent at the ports
   * - All modules
     - 27 of 30
     - 28 of 30
   * - Control logic
     - 20 of 20
     - 20 of 20

The bench still passes (``PASS bench 16 of 16 items passed``, 1.616
triangles a cycle on the workload). The read list was not run on netlists,
and the record lines that the rule leaves open (355 of the 422 that the
workload's meshlets read) are held only to their bounds.
