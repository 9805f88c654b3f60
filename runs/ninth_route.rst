Ninth route
===========

Release 1.2 mends two faults of the RTL against the interface note, so the
block is laid out again from the RTL: run 12, at release 1.1's outline, pins,
limits and flow. Figures come from the stage logs in ``build/mfe/logs``, from
the sign-off command's reports and from our own scripts beside it.

The two faults
--------------

A beat on ID 0 or on a record ID (32 to 63) that arrived before the AR
handshake of a read on that ID was taken as that read's answer.
``mfe_desc_fetch`` counted a descriptor read as outstanding once it had left
its own request register, while it could still wait in ``mfe_ar_arb``, and
``mfe_fill_xbar`` marked a record ID valid when ``mfe_gather`` wrote its
table entry, before the read was offered. Both judged the beat behind
``mfe_r_in``'s input register and skid buffer, where a beat can wait behind a
stalled head, so a beat that came before the handshake could still be judged
after it. The early beat was written as the descriptor (an error meshlet's
pair, ``tri_tag`` 0x0700000001, in place of 0x0080000001), or steered into the
banks, after which ``mfe_gather`` gave the freed ID to a second group while
the real read was outstanding.

The cone test culls when ``p >= 0``, and ``p = fma(t, t, -q)`` is -0 when the
exact result is a tiny negative number. ``mfe_cull_pipe`` took ``p >= 0`` as
the sign bit alone, so a meshlet with ``p`` = -0 was not culled.

Mend
----

``mfe_r_in`` registers the AR handshake from the ports and keeps a count of
descriptor reads and one bit for each record ID. The handshake raises them
one edge later, and the beat that answers a read lowers them. Each beat is
judged in the cycle after its capture, against the handshakes at earlier
edges, and the judgement goes with the beat through the skid buffer to
``mfe_desc_fetch`` and ``mfe_fill_xbar``, which drop a beat that answers
nothing with ``id_error``. The fill crossbar's entry valid bits are gone.
``mfe_cull_pipe`` passes a zero ``p`` of either sign.

Tests, before the mend
----------------------

The bench gained three tests, which failed on release 1.1's RTL (commit
1821579) and pass on the mended RTL (e87b05f). Sign-off allows twelve bench
runs, and there were twelve, so the ``errors`` run goes on with the two
early-beat tests and the ``cull_edges`` run with the cone test, each after
``CTRL.ENABLE`` = 0 and a reset of both domains (``+then``).

.. code-block:: text

   test=errors,then=early_beat_descriptor,early_beat_record: BENCH FAIL ... in test early_beat_descriptor:
       pair 0 of 282 has the wrong tag
   test=cull_edges,then=cone_negative_zero: BENCH FAIL ... in test cone_negative_zero: meshlets 000001 and
       000002, which the cone test culls with p = -0, were not culled: a read on ID 2 at 0c0e120000 followed
       their descriptors
   early_beat_record alone: BENCH FAIL ... a second read on ID 32 while its first is outstanding

The unit bench of ``mfe_r_in`` now drives AR handshakes and checks the
judgement of every head beat against a model. A copy of the mended RTL that
also counts a handshake at the beat's own edge fails it, for ID 0 and for the
record IDs.

Run 12
------

A first commit of the mend, whose RTL, constraints and flow files are those
of e87b05f, was cloned into an empty folder and ``make views THREADS=8`` started from an
empty ``build/`` at 16:15 UTC. Synthesis gave 82,784 cells in the flow's
count (81,568 for release 1.1's RTL in the same count), 13 flops more and a
different mapping by ABC, and 17,544 um2 with the macros against 17,471 um2.
Placement ended at +8.0 ps of setup at SS, and the clock tree at +30.9 ps,
with hold at FF of +1.7 ps before the global route's repair.

The global-route stage stopped after 35 min in its second repair round:

.. code-block:: text

   ROUTE slow after the first repair: setup WNS -28.8 ps, TNS -74.6 ps, hold WNS 36.4 ps, TNS 0.0 ps
   ROUTE fast after the first repair: setup WNS 200.6 ps, TNS 0.0 ps, hold WNS 11.7 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 74 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route of the stage had no overflow at 33.8% of the derated
resources, so the design fits. The incremental route that ends each repair
round gives the moved cells' nets only a few passes against overflow, and it
wrote no congestion report. Both rounds now end their incremental route with
``-allow_congestion``, and every net is then routed again with the first
route's 100 congestion passes, which stops the stage on any overflow left
(05ec8d6). On the clock-tree database, an incremental route ended that way
and a full route after it in the same session took 36 s and left no
overflow. 05ec8d6 was pulled into the clone and the stage run again from the
clock-tree database, with the same repair:

.. code-block:: text

   Total          4351365       1490948           34.26%             0 /  0 /  0
   ROUTE repair on the global route added 3839 cells in 2653 s
   ROUTE slow after repair: setup WNS 8.0 ps, TNS 0.0 ps, hold WNS 37.6 ps, TNS 0.0 ps
   ROUTE fast after repair: setup WNS 200.1 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

The full route changed the wires that the repair had timed, and the stage's
reading after it is lower than run 11's (+13.3 ps of setup and +15.0 ps of
hold). Its lowest hold endpoint is an input-port path, ``axi_rdata[32]`` to
``u_r_in.input_beat_q[32]_reg/D``. ``flow/hold_loss.tcl``, which loads the
fast corner alone, reads that path at +13.1 ps on the same database, and
finds 27 of 30,200 endpoints under 15 ps at FF, two of them D pins, with the
lowest at +12.3 ps (a scan step).

The detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31872.
   [INFO DRT-0199]   Number of violations = 3769.
   [INFO DRT-0199]   Number of violations = 2580.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE detailed route took 9309 s on 8 threads
   ROUTE 0 router markers

Seven passes from about as many first-pass markers as run 11 (32,598), but
in 2 h 35 min against 1 h 55 min, with a peak of 37.5 GB; the first two
passes took 48 min each. On the extracted design the ECO stage, its repair
off, read:

.. code-block:: text

   ECO slow routed: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 28.4 ps, TNS 0.0 ps
   ECO typ routed: setup WNS 166.6 ps, TNS 0.0 ps, hold WNS 17.6 ps, TNS 0.0 ps
   ECO fast routed: setup WNS 215.3 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps
   ECO routed: 0 slew and capacitance violations
   ECO routed: 1162 port registers at SS, from -11.6 ps (u_wi_in.next_data_q[18]_reg) to +24.4 ps (u_fill_xbar.g_entry[10].index[23]_reg) of their clock's mean

The worst setup path at SS is an input-port path, ``axi_rdata[84]`` to
``u_r_in.input_beat_q[84]_reg/D``, through three ``HB4xp67`` hold cells of
113 to 117 ps each, which the D-pin hold pass put in for the fast corner.
The views' read-back, with one corner loaded as sign-off does, reads the
port paths of the functional SDC at +3.8 ps at SS, and sign-off reads the
same.

Sign-off
--------

The views of run 12 were committed (96b743d), and ``make signoff THREADS=8``
on that commit recorded ``runs/signoff.csv`` in 54 min:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_ns: 0.003821 (at least 0.015)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mfe (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every other check passed, and so did our own scripts beside it (the
four-state runs, both latencies, SLVT at 0.53%, the scan shift of all eight
chains with its bad case, and the 48 floorplan and scan checks). Setup at SS
misses release 1.2's own goal of 15 ps by 11.2 ps; the requirement, 941 ps,
is met. The goal stands in ``signoff/pending`` with its figure, and the
release run, ``make signoff THREADS=8 RELEASE=1`` on 538382b, was made with
that row in 51 min:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_ns: 0.003821 (at least 0.015) [open: +3.8 ps at SS in run 12 ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mfe (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The release bars allow nothing open, so release 1.2 is not signed off. The
figures equal the record's, the views were rebuilt equal, and our own
scripts passed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.1)
     - Run 12 (release 1.2)
   * - Synthesised cells (sign-off)
     - 81,558
     - 82,774
   * - Final cells, of them hold cells
     - 99,129, 5,956
     - 100,533, 6,050
   * - Cell area
     - 16,293 um2
     - 16,398 um2
   * - Power on the workload
     - 100.31 mW
     - 100.53 mW
   * - Setup at SS, TT, FF
     - +29.6, +154.8, +201.6 ps
     - +3.8, +157.5, +222.0 ps
   * - Hold at SS, TT, FF
     - +23.1, +20.2, +11.7 ps
     - +28.6, +17.6, +9.1 ps
   * - Port registers off the mean (sign-off)
     - 34.4 ps
     - 21.6 ps
   * - Clock-pin slew at TT
     - 39.2 ps
     - 38.8 ps
   * - Wire
     - 854,239 um
     - 854,032 um
   * - Detailed route
     - 8 passes, 1 h 55 min
     - 7 passes, 2 h 35 min

What is open
------------

- Setup at SS is +3.8 ps, against the goal of 15 ps. The worst paths are
  input-port paths into ``u_r_in.input_beat_q`` that carry three
  ``HB4xp67`` hold cells each. The global-route stage's full route after its
  repair rounds changed the wires that the repair had timed (+8.0 ps after
  it, in the stage's reading). On the routed database the ECO stage, with
  both corners loaded, reads +10.7 ps where sign-off and the views'
  read-back, with one corner loaded, read +3.8 ps, so the flow's stages see
  these paths 7 ps better than sign-off does. No ECO was tried on run 12. A
  Vt swap of one hold cell on each port path under 15 ps would need no new
  routing, and was not tried.
- Readings with both corners loaded disagree with single-corner readings on
  port paths: by 7 ps of setup at SS above, and by 3 ps of hold at FF at the
  global route (+10.0 ps in the stage against +13.1 ps in
  ``flow/hold_loss.tcl`` on ``axi_rdata[32]``). The cause was not found, and
  ``make hold-loss`` was not run on run 12.
- The detailed route took 40 min longer than run 11's from as many
  first-pass markers. The cause was not looked for.
- The LEF's blanket obstruction now starts at y = 1.021 um, 0.8 um higher
  than release 1.1's, which the hand-off should note; why the occupied area
  moved was not looked for.
