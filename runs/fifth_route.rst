Fifth route
===========

Run 7 is a ``make views`` and ``make signoff`` from a fresh clone with an
empty ``build/``, at eight threads, with the ECO's repair on. It answers the
one class that run 6 left open, hold at FF, by making the ECO stage route
its edits. Figures are those printed by the stage scripts into
``build/mfe/logs`` and by the sign-off command into ``build/signoff``.

The ECO in sessions of its own
------------------------------

In run 6 the ECO's detailed route stopped twice with ``[ERROR DRT-1231] Pin
u_index_pack.window_high\[213\]_reg/SE does not have access point``, on a
net (``net17685``, a ``scan_en`` branch with 27 SE pins) that the repair had
not touched, and a retry in the same session grew from 7,882 to 18,550
markers (``fourth_route.rst``).

A scratch route of run 6's edited database in a new session, with the wires
of ``net17685`` destroyed before ``detailed_route``, passed the point where
the error had come: its first pass ended after 26 minutes with 1,303
markers (M1 and M2 spacing, 1,209 of them) and no DRT-1231. It was stopped
in the second pass (1,268 markers at 40%) to free the machine for run 7, so
it showed only that the error goes away, not that the route converges.

``flow/eco.tcl`` now runs as a driver of three OpenROAD sessions, one after
the other, each started from the same script:

- ``edit`` reads the routed database and its extracted parasitics at the
  slow, typical and fast corners, buffers the clock pins of port registers
  more than 20 ps early, repairs slew, capacitance, setup (margin 5 ps) and
  hold (margin 4 ps), legalises only the new and changed cells, destroys
  the wires of every net whose pins changed or moved, routes those globally
  and writes ``8_2_edit.odb``;
- ``route`` reads the edited database, destroys the wires of every net that
  an earlier attempt's DRT-1231 named, and routes in detail. On DRT-1231 it
  adds the named nets to ``eco_unaccessed_nets.txt`` and exits with status
  3, and the driver starts a new session, up to three attempts;
- ``report`` writes ``8_2_eco.odb``, extracts it and reports its timing.

No session holds a design beside the router, and every retry starts from
the edited database, not from a stopped route. The Makefile's default is
``ECO_REPAIR=1`` again.

The clean run
-------------

Commit 930c54d was cloned into an empty folder and ``make views THREADS=8
ECO_REPAIR=1`` started at 07:18 UTC; the ECO script of 92ff279 was pulled
into the clone before the ECO stage began, and no stage before it depends
on that file. Synthesis to the global route took 27 minutes and gave a
global-route database byte for byte equal to run 6's, and the detailed
route gave a routed database equal to run 6's (the same 32,263 first-pass
markers, 0 at the end). The detailed route was held (SIGSTOP) for 601 s
while the scratch route above finished its first pass, so its wall time of
7,589 s includes that pause.

The ECO with its repair on
--------------------------

The ECO stage began at 10:00 UTC. Its edit step (261 s after the
extraction) read the routed design as run 6 had:

.. code-block:: text

   ECO slow routed: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps
   ECO typ routed: setup WNS 143.2 ps, TNS 0.0 ps, hold WNS 1.1 ps, TNS 0.0 ps
   ECO fast routed: setup WNS 197.4 ps, TNS 0.0 ps, hold WNS -3.1 ps, TNS -23.3 ps
   ECO routed: 1161 port registers at SS, from -41.1 ps (u_r_in.input_beat_q[310]_reg) to +16.6 ps (u_cfg.response_data[29]_reg) of their clock's mean

It gave eleven port registers a clock buffer of their own, found 106 hold
endpoints under its 4 ps margin, inserted 92 hold buffers, and changed 103
cells and 199 nets, the same edit as in run 6.

.. code-block:: text

   [ERROR DRT-1231] Pin u_index_pack.window_high\[213\]_reg/SE does not have access point
   ECO route attempt 1: u_index_pack.window_high\[213\]_reg/SE has no access point, net net17685
   ECO route attempt 1 stopped with DRT-1231 after 2335 s
   ECO route attempt 2: net net17685 loses its wires after an earlier DRT-1231

The second attempt passed the error, but did not converge:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Markers at its end
     - Peak memory
   * - First
     - 33 min 44 s
     - 1,303 (M1 spacing 475, M2 spacing 734, shorts 42, the rest 52)
     - 38.2 GB
   * - Second
     - 35 min 15 s
     - 1,210 (M1 spacing 475, M2 spacing 727, shorts 6, M3 spacing 2)
     - 39.4 GB
   * - Third
     - stopped at 50% (12:00 UTC)
     - 1,209 at 50%
     - 38.7 GB

The M1 spacing markers stayed at 475 through both passes; M1 carries no
routed wire here, so they lie between pins, vias and their landing shapes.
Where they lie was not seen: the route wrote its markers only at its end,
and it was stopped before it. At about 35 minutes a pass and about 90
markers fixed in each, the route could not have finished, and left time for
the views and the sign-off, inside the session. The ECO's route now writes
its markers after every pass, so that the next stopped route shows where
they are. The Makefile's default went back to ``ECO_REPAIR=0``, and the run
went on from the ECO stage with ``make views THREADS=8`` and ``make
signoff THREADS=8`` in the same clone, with the repair off.

The rest of the run reproduced run 6: with the repair off the ECO stage
passed the routed database on, and ``make views`` wrote a netlist equal to
run 6's and a LEF and both Liberty views equal byte for byte to the
committed ones (sign-off's ``rebuilt`` passes).

Time and memory
---------------

From the stage log ``build/mfe/logs/stage_times.txt`` of the clone (wall
time, and the peak resident memory of the stage's largest process):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 42 s
     - 0.5 GB
   * - Floorplan, grid, scan replacement
     - 1 min 20 s
     - 1.6 GB
   * - Global placement, placement with repair, stitching
     - 6 min 29 s
     - 2.3 GB
   * - Clock tree with repair
     - 9 min 48 s
     - 2.9 GB
   * - Global route with two repair rounds
     - 8 min 56 s
     - 4.1 GB
   * - Detailed route
     - 1 h 56 min 56 s (7,617 s, of which 601 s held)
     - 39.7 GB
   * - ECO with its repair on (edit, one stopped and one unfinished route)
     - 2 h 8 min 36 s, stopped
     - 40.3 GB
   * - Extraction and the ECO, repair off
     - 3 min 37 s
     - 4.5 GB
   * - Finish
     - 3 min 6 s
     - 3.8 GB
   * - Views, SDCs and read-back
     - 14 min 55 s
     - 2.9 GB

``make views`` with the repair on took 4 h 42 min 49 s before the ECO was
stopped (peak 40.3 GB), and the second ``make views`` 21 min 52 s. Without
the held 601 s and the stopped ECO, a clean ``make views`` with the repair
off comes to about 2 h 46 min at eight threads, and ``make signoff`` adds
the sign-off command's run below.

Sign-off
--------

``make signoff THREADS=8`` (commit ad1bb5f, the repair off) ran the
sign-off command with ``--record`` beside our own scripts, in 38 min 23 s
(peak 15.7 GB):

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 700 s
           fail hold/func/FF: -0.003174 ns (at least 0), u_cull.g_pipe[0].u_pipe.u_fma.s1_rows[4][12]_reg/QN to u_tri_pack.skid_1[139]_reg/SI; 14 of 41931 endpoints miss, by 0.02475 ns in all
           fail hold/shift/FF: -0.003174 ns (at least 0), ... the same 14 endpoints
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_triangles_per_cycle=1.616 bench_cycles=1668 synth_cells=81558 die_area_um2=38673 core_area_um2=37635 cell_area_um2=16386 wire_length_um=8.5921e+05 power_mw=100.44 period_ns=0.941 setup_slack_ns=0.018989 hold_slack_ns=-0.003174 timed_endpoints=86826 exceptions=14 excepted_endpoints=4428 max_delays_ns=0.941
   SIGNOFF OPEN mfe (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them ``rebuilt`` (the committed views),
``structure`` with the corrected ``[[allow]]`` list, and ``clocks`` and
``electrical`` without pending rows. ``runs/signoff.csv`` came out equal to
run 6's. The figures equal run 6's: setup +19.0 ps at SS, hold +0.7 ps at
TT and +7.1 ps at SS, port_skew 36.7 ps, clock slew 36.0 ps, IR drop 2.76%
(19.4 mV), power 100.4 mW, 102,768 cells. Our own scripts passed on the
final design: the four-state run on the RTL and the netlist, fill latency 3
and pair latency 3 to 8 cycles on the netlist, SLVT 748 of 102,768 cells
(0.73%), all eight chains flushed (2,978 or 2,979 and 81) with the bad case
failing, the 48 floorplan and scan checks, and the views' read-back with
its bad case failing.

Where hold at FF stands
-----------------------

The miss is 3.2 ps on 14 QN-to-SI steps, in both modes. What was tried:

- Hold repair after the tree (margin 5 ps) and twice on the global route
  (margin 6 ps): +3.7 ps at FF on the global route, of which the detailed
  route took 6.8 ps (run 6).
- The ECO's 92 hold buffers on the extracted design: hold at FF +4.0 ps by
  its own estimate, but their route stopped on DRT-1231 in run 6, and
  routed again without the named net's wires it did not converge in run 7.
- A Vt swap of the launching flops, in a scratch database: -3.1 to
  -2.9 ps, not kept (run 6).

The second and third of these are variants of one fix, so the row in
``signoff/pending`` stays as an open miss, not as one that three different
attempts have settled. The next attempt leaves the routed ECO aside: the
QN-to-SI steps that end the global route with less than about 10 ps at FF
get a delay buffer on the SI pin there, where the detailed route places
its wires with everything else, and the ECO's route is studied from the
markers it now writes after each pass.

The test command (``bash .ci/run``) passed in a fresh clone of commit
3f43098 with an empty ``HOME``, in about 14 minutes: ``4 passed, 0 failed``.

What was not done
-----------------

- Hold at FF is not closed, so there is no SIGNOFF PASS and release 1.0
  was not made.
- The ECO's route markers were not located, since the route was stopped
  before writing them.
- No single ``make signoff`` ran from the clean clone start to end: the
  first ``make views`` was stopped in the ECO and the second went on from
  the ECO stage with the repair off, and the detailed route was held for
  601 s.
