Sixth route
===========

Run 8 is a ``make signoff THREADS=8 RELEASE=1`` from a fresh clone of
commit 38a6232 with an empty ``build/``. It answers the one class that runs
6 and 7 left open, hold at FF, at the global route, where the detailed
route wires every repair with the rest of the design, instead of in the
ECO. Figures are those printed by the stage scripts into ``build/mfe/logs``
and by the sign-off command into ``build/signoff``.

Where the hold slack went
-------------------------

The routed database of runs 6 and 7 (the two are equal byte for byte) was
timed at the fast corner twice with the global-route stage's own
constraints (the functional SDC with ``scan_en`` free, so that QN-to-SI
steps are timed with the functional paths): once on the global-route
database with its global-route parasitics, once on the routed database with
its extracted parasitics, one path to each of the 30,000 endpoints of
``clk`` with the least hold slack (up to 42 ps at the global route) and
each of those of ``pclk``. Of the 29,857 endpoints found in both readings,
the hold slack that each lost between the two:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - 90th percentile
     - 99th percentile
     - Largest
   * - SI pins (scan steps)
     - 20,693
     - 0.6 ps
     - 1.4 ps
     - 4.1 ps
     - 11.5 ps
   * - D pins
     - 8,241
     - 1.3 ps
     - 4.3 ps
     - 9.2 ps
     - 16.0 ps

The largest losses lie on gated branches: the skid registers of
``u_tri_pack`` behind their clock gates (90th percentile 6.3 ps on
``skid_1``, 5.5 ps on ``skid_0``) and the pending entries of
``u_desc_fetch`` (9.8 ps). In this reading 16 endpoints missed after the
route, 5 SI pins and 11 D pins; sign-off counted 14. The earlier records
called all of them QN-to-SI steps, after the worst one; sign-off's report
of run 7 also lists D pins (``u_tri_pack.skid_1[77]_reg/D``, fed from
``u_read_xbar.place[13].record[13]_reg`` through two gates) and the port
path from ``scan_in[5]`` to ``u_cfg.response_data[18]_reg/SI``.

Every endpoint that missed had less than 8 ps at the global route, where
the repair had aimed at 6 ps and ended at +3.1 ps. No endpoint lost more
than 12 ps or its global-route slack, whichever was larger, so a global
route that left every endpoint 12 ps would have kept all of them. Since
each repair round ended 2 to 3 ps under its aim once the new buffers were
legalised, ``flow/groute.tcl`` now aims at 15 ps in both rounds. The
tree's repair keeps its 5 ps margin, since a step from QN to SI on one leaf
has about 8 ps to spare there and a larger margin at that stage buffers
most of the 20,000 steps.

The global route
----------------

Synthesis to the clock tree gave the same figures as runs 6 and 7 (the
first global route reads setup -32.3 ps at the slow corner and hold
-10.8 ps at the fast one, as before). With the 15 ps aim:

.. code-block:: text

   [INFO RSZ-0046] Found 3949 endpoints with hold violations.
   ROUTE slow after the first repair: setup WNS -20.3 ps, TNS -96.8 ps, hold WNS 27.2 ps, TNS 0.0 ps
   ROUTE fast after the first repair: setup WNS 170.1 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps
   [INFO RSZ-0046] Found 275 endpoints with hold violations.
   ROUTE repair on the global route added 4055 cells in 3721 s
   ROUTE slow after repair: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 30.3 ps, TNS 0.0 ps
   ROUTE fast after repair: setup WNS 178.2 ps, TNS 0.0 ps, hold WNS 12.6 ps, TNS 0.0 ps

Against runs 6 and 7 (843 cells added in 407 s, setup +10.4 ps at the slow
corner, hold +3.7 ps at the fast one), the repair added 3,212 more cells
and took 55 minutes more, and gave up 7 ps of setup at the global route for
8.9 ps of hold. The global route had no overflow (M2 53.0%, M3 62.1%, M4
40.9%, M5 39.1%, M6 17.4%, M7 11.5% before the repair).

The detailed route
------------------

The detailed route started from 32,927 first-pass markers (32,263 in runs 6
and 7) and ended with none after five passes, in 7,424 s at eight threads (the
stage 7,454 s, peak 40.0 GB). On the extracted design the ECO
stage, its repair off, read:

.. code-block:: text

   ECO slow routed: setup WNS 2.6 ps, TNS 0.0 ps, hold WNS 23.4 ps, TNS 0.0 ps
   ECO typ routed: setup WNS 131.4 ps, TNS 0.0 ps, hold WNS 14.2 ps, TNS 0.0 ps
   ECO fast routed: setup WNS 177.0 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps
   ECO routed: 0 slew and capacitance violations

against -3.1 ps of hold at the fast corner and +20.2 ps of setup at the
slow one in runs 6 and 7. ``make hold-loss`` on this run's global-route
and routed databases:

.. code-block:: text

   hold_loss: 30200 and 30200 endpoints, 29821 in both
   hold_loss: SI pins 20713: lost median 0.7 ps, 90% 1.5 ps, 99% 4.5 ps, largest 11.6 ps
   hold_loss: D pins 8161: lost median 1.0 ps, 90% 4.0 ps, 99% 9.1 ps, largest 15.2 ps
   hold_loss: 0 endpoints miss in the second report
   hold_loss: no endpoint lost more than its global-route slack

The route took about as much from each endpoint as before; the margin at
the global route now covers it.

The run, step by step
---------------------

- 13:33 UTC: commit 38a6232 cloned into an empty folder, ``make signoff
  THREADS=8 RELEASE=1`` started with an empty ``build/``.
- 17:21 UTC: the views and their read-back were done (3 h 48 min 32 s from
  the start) and the sign-off command was about to start. The make was
  stopped there: the new design changes the Liberty views, so sign-off's
  ``rebuilt`` check would have failed against the committed views of run 6.
  The LEF came out equal to the committed one; ``mfe_ss.lib`` and
  ``mfe_ff.lib`` were committed from this build (4208ff6), with no other
  change to the design's files.
- 17:22 UTC: ``make signoff THREADS=8 RELEASE=1`` on 4208ff6 in the same
  clone found every stage up to date, passed the views' read-back and its
  bad case, and the sign-off command stopped at once with ``SIGNOFF ERROR:
  CI and releases compare figures with the record; write it in a run of
  your own``. The Makefile passed ``--record`` and ``--release`` together;
  ``RELEASE=1`` now passes ``--release`` alone.
- 17:23 UTC: ``make signoff THREADS=8`` on 4208ff6 in the same clone,
  every stage up to date, the sign-off command with ``--record`` beside our
  own scripts: SIGNOFF PASS, in 35 min 9 s (peak 15.0 GB).
  ``runs/signoff.csv`` was committed from it, with the Makefile's fix
  (39b74c8).
- 18:02 UTC: ``make signoff THREADS=8 RELEASE=1`` on 39b74c8 in the same
  clone: the sign-off command with ``--release``, SIGNOFF PASS, and our own
  scripts passed; 45 min 59 s (peak 15.0 GB), longer than the recorded run
  because its own scripts rebuilt synthesis to the clock tree, as below.

While the release run went on, a ``make picture THREADS=2`` was started in
the same clone at about 18:04. A stage's stamp covers its command, and the
thread count is part of it, so that make began to rebuild from synthesis;
the release run's own scripts (their scan simulation depends on the final
stage) then found the stamps changed and rebuilt synthesis to the clock
tree at eight threads beside it, found the global route and every later
stage up to date, and went on. The picture's make was stopped at 18:33 in
its global route. Neither make wrote the global-route, routed or final
databases, the netlists or the views: the sign-off command lists the
hashes of the files it judged (``1_synth.v``, ``9_final.odb``,
``9_final.gds``, the three committed views and the sources), and the
release run's list equals the recorded run's, as do all its figures but
the RTL simulation's time. ``1_synth.v`` to ``6_stitch.odb`` other than
``5_place.odb`` came out equal to run 6's; ``5_place.odb`` and
``7_cts.odb`` in the clone are now those of the stopped make at two
threads, so that clone's build is no longer one run's. The picture in
``runs/route.png`` was drawn afterwards by ``flow/picture.tcl`` from the
final database directly, without make.

So the design was built once, from an empty ``build/``, and signed off from
that build; the ``rebuilt`` check of this run compares the committed views
with the build they were taken from, and shows a rebuild only in a later
run.

Time and memory
---------------

From ``build/mfe/logs/stage_times.txt`` of the clone (wall time, and the
peak resident memory of the stage's largest process):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 1 min 0 s
     - 0.5 GB
   * - Floorplan, grid, scan replacement
     - 1 min 48 s
     - 1.6 GB
   * - Global placement, placement with repair, stitching
     - 7 min 3 s
     - 2.3 GB
   * - Clock tree with repair
     - 11 min 3 s
     - 2.9 GB
   * - Global route with two repair rounds
     - 1 h 4 min 28 s
     - 4.2 GB
   * - Detailed route
     - 2 h 4 min 14 s
     - 40.0 GB
   * - Extraction and the ECO, repair off
     - 3 min 6 s
     - 4.6 GB
   * - Finish
     - 2 min 37 s
     - 3.8 GB
   * - Views, SDCs and read-back
     - 12 min 59 s and the read-back
     - 2.9 GB

From an empty ``build/`` to the views took 3 h 48 min 32 s at eight
threads; the global route's repair alone grew from 7 to 62 minutes.

Sign-off
--------

``make signoff THREADS=8`` on 4208ff6 (recorded):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 628 s
   PASS  clocks       16 of 16 items passed, 1583 s
   PASS  routing      6 of 6 items passed, 2086 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_triangles_per_cycle=1.616 bench_cycles=1668 synth_cells=81558 die_area_um2=38673 core_area_um2=37635 cell_area_um2=16620 wire_length_um=8.652e+05 power_mw=100.49 period_ns=0.941 setup_slack_ns=0.003208 hold_slack_ns=0.004733 timed_endpoints=86826 exceptions=14 excepted_endpoints=4428 max_delays_ns=0.941
   SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff THREADS=8 RELEASE=1`` on 39b74c8:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mfe: 30 passed; not applicable: frozen, antenna, levels, faults

The slack items, worst path of each:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup/func/SS
     - +3.2 ps
     - ``u_index_pack.queue_head[0]_reg/QN`` to ``u_index_pack.row_data[104]_reg/D``
   * - hold/func/SS
     - +20.4 ps
     - ``scan_in[6]`` to ``u_tri_seq.entry_tag[8]_reg/SI``
   * - hold/func/TT
     - +14.0 ps
     - ``u_cfg.acknowledge_toggle_reg/QN`` to ``u_index_pack.row_data[247]_reg/SI``
   * - hold/func/FF
     - +4.7 ps
     - ``u_cull.g_pipe[0].u_pipe.u_fma.s1_rows[5][3]_reg/QN`` to ``u_tri_pack.skid_1[152]_reg/SI``
   * - setup/func/TT and FF
     - +135.4 ps, +181.7 ps
     - ``tri_ready`` to ``u_tri_pack.tri_data[380]_reg/D``
   * - setup/shift/SS
     - +156.1 ps
     - ``u_apb.request_wdata[1]_reg/QN`` to a clock gate's enable
   * - hold, shift
     - as in func at each corner
     - the same paths

Against runs 6 and 7, hold at FF went from -3.2 ps (14 endpoints) to
+4.7 ps, at TT from +0.7 ps to +14.0 ps and at SS from +7.1 ps to
+20.4 ps; setup at SS went from +19.0 ps to +3.2 ps on the same path
family (the index SRAM's row data), which the 3,212 more hold buffers and
the global route's setup repair, ending at +3.4 ps instead of +10.4 ps,
account for. The port registers stay within 36.0 ps of their clock's mean
at SS (``u_r_in.input_beat_q[310]_reg``; bound 47.05 ps), clock-pin slew
36.7 ps, IR drop 2.76% on VDD (19.4 mV) and 2.38% on VSS, power 100.5 mW on
the workload, 105,980 cells (102,768 in runs 6 and 7) and 865,197 um of
wire.

Our own scripts passed beside both runs on the final design: the four-state
run on the RTL and the netlist; fill latency 3 and pair latency 3 to 8
cycles on the RTL and the netlist; SLVT 863 of 105,980 cells (0.81%); all
eight chains flushed (2,978 or 2,979, and 81) with the bad case failing; the
48 floorplan and scan checks; and the views' read-back with its bad case
failing.

Hold margin for the top
-----------------------

Flat timing at the top can find hold inside a block a few picoseconds worse
than the block alone. Run 8 leaves 4.7 ps at FF, 14.0 ps at TT and 20.4 ps
at SS. At FF that is about what the top may take, so the integration notes
ask the top to time hold flat across the instances at FF.

What was not done
-----------------

- The ECO's own repair stays off: its route has not converged (run 7), and
  run 8 did not need it.
- The global route's repair took 62 minutes instead of 7; nothing was done
  to make it faster.
- The ``rebuilt`` check of run 8 compares the committed views with the
  build they came from; a second clean build of 39b74c8 was not run.
- Setup at SS has 3.2 ps, less than the 19.0 ps of runs 6 and 7.

The test command (``env -u HOME bash .ci/run``) passed in a fresh clone of
612d943 (the record's commit, whose design files equal 39b74c8's) in
10 min 8 s: ``4 passed, 0 failed``.
