Eighth route
============

Run 10 (*Seventh route*) met every goal of release 1.1 but hold at the fast
corner: +4.2 ps against 8 ps. This record is the second attempt at that
goal, and run 11, the recorded build of release 1.1. Figures come from the
stage logs in ``build/mfe/logs``, from ``make hold-loss`` and ``make
hold-classes``, and from the sign-off command's reports.

Where run 10 lost its hold
--------------------------

``make hold-loss`` compares each endpoint's hold slack at FF on the
global-route database (placement-style estimates of the routed wires) with
its slack on the routed, extracted design. For run 10, split by the slack
that the endpoint had at the global route:

.. list-table::
   :header-rows: 1

   * - Global-route slack
     - SI pins
     - of them under 8 ps routed
     - D pins
     - of them under 8 ps routed
     - Largest loss of the D pins
   * - under 15 ps
     - 1
     - 0
     - 41
     - 0
     - none (they gained)
   * - 15 to 20 ps
     - 12,690
     - 0
     - 694
     - 17
     - 13.4 ps
   * - 20 to 25 ps
     - 4,333
     - 0
     - 1,025
     - 1
     - 13.9 ps
   * - 25 to 30 ps
     - 1,183
     - 0
     - 1,059
     - 0
     - 12.4 ps
   * - 30 to 40 ps
     - 1,255
     - 0
     - 3,482
     - 0
     - 16.8 ps

One macro input (the queue SRAM's write data, 20 to 25 ps at the global
route, 15.0 ps lost) makes the nineteenth endpoint under 8 ps. The scan
steps lose little: no SI pin ended under 13 ps, and the 12,690 steps
between 15 and 20 ps at the global route, the bulk of the design, need no
more margin. The D pins lose up to 14 ps from the band just above the 15 ps
margin. A uniform margin of 18 ps had taken 10,662 endpoints into repair,
most of them those scan steps (trial 9D); a margin for the D pins alone
reaches the misses without them.

Change: a D-pin margin of 25 ps
-------------------------------

The global-route stage (``flow/groute.tcl``) now runs, in each of its two
repair rounds, a hold pass with the scan flops' CLK-to-SI checks disabled
and a margin of 25 ps, before the pass for every endpoint at 15 ps. The
disabled arcs leave D pins, input-port paths and macro inputs to the first
pass; the second pass puts the scan steps back to 15 ps where the first
moved them. 25 ps is the 8 ps of the goal and the largest loss of a D pin
under 25 ps in run 10 (13.9 ps), rounded up by 3 ps for the round's usual
shortfall after legalisation.

Trial 10A ran the D-pin pass once on run 10's repaired global-route
database (``repair_hold`` at 25 ps, setup margin 20 ps, legalisation and
the incremental global route):

.. code-block:: text

   TRIAL fast as routed globally in run 10: setup WNS 188.8 ps, TNS 0.0 ps, hold WNS 14.7 ps, TNS 0.0 ps
   TRIAL SI check of u_gather.busy_reg/SI after disabling:
   No paths found.
   [INFO RSZ-0046] Found 1734 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   TRIAL repair added 1652 cells in 73 s
   TRIAL slow after the D-pin repair: setup WNS 19.5 ps, TNS 0.0 ps, hold WNS 30.5 ps, TNS 0.0 ps
   TRIAL fast after the D-pin repair: setup WNS 188.8 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

The repair's own line (``Inserted 25 hold buffers``) undercounts; the
database held 5,732 ``HB4xp67`` against run 10's 4,082, and 16,221.5 um2 of
standard cells against 16,053.0 um2. The D pins between 10 and 25 ps fell
from 1,760 to 35, where a hold cell would take setup under its margin.
Seventeen SI pins moved under 15 ps (to +10.0 ps at worst, when a driver was
resized or a cell moved by legalisation), which is why the pass for every
endpoint follows.

Run 11: release 1.1 from an empty build
---------------------------------------

Commit d34f649 was cloned into an empty folder and ``make views THREADS=8``
started from an empty ``build/`` at 04:39 UTC. The D-pin pass was committed
as 92bbfe0 and pulled into that clone at 04:47, while the stitching stage
ran and before the clock tree began; the two commits differ only in
``flow/groute.tcl``, so every stage before the global route has the same
inputs in both, and from the global route on the clone built 92bbfe0. The
views were written at 07:46, 3 h 7 min after the start.

The global route's repair, against run 10's:

.. code-block:: text

   run 10  ROUTE repair on the global route added 2359 cells in 959 s
   run 10  ROUTE slow after repair: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 30.5 ps, TNS 0.0 ps
   run 10  ROUTE fast after repair: setup WNS 188.8 ps, TNS 0.0 ps, hold WNS 14.7 ps, TNS 0.0 ps
   run 11  [INFO RSZ-0046] Found 3001 endpoints with hold violations.   (D-pin pass, first round)
   run 11  [INFO RSZ-0046] Found 964 endpoints with hold violations.    (all endpoints, first round)
   run 11  [INFO RSZ-0046] Found 277 endpoints with hold violations.    (D-pin pass, second round)
   run 11  [INFO RSZ-0046] Found 77 endpoints with hold violations.     (all endpoints, second round)
   run 11  ROUTE repair on the global route added 4236 cells in 1979 s
   run 11  ROUTE slow after repair: setup WNS 13.3 ps, TNS 0.0 ps, hold WNS 30.8 ps, TNS 0.0 ps
   run 11  ROUTE fast after repair: setup WNS 193.6 ps, TNS 0.0 ps, hold WNS 15.0 ps, TNS 0.0 ps

The global-route database holds 5,955 ``HB4xp67`` (run 10: 4,082). The
repair took twice as long, and the stage 35 min 6 s against 18 min 23 s.
Its worst setup path at SS (+13.3 ps) is an input-port path,
``axi_rdata[37]`` to ``u_r_in.input_beat_q[37]_reg/D``, through three hold
cells of about 107 ps each at SS: the D-pin pass counts the port paths as
D pins, as it must, since six of run 10's misses were those registers.

The detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32598.
   [INFO DRT-0199]   Number of violations = 3960.
   [INFO DRT-0199]   Number of violations = 2604.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE detailed route took 6895 s on 8 threads
   ROUTE 0 router markers

Eight passes from about as many first-pass markers as run 10 (31,850), in
1 h 55 min (run 10: 2 h 4 min), with a peak of 38.5 GB. On the extracted
design the ECO stage, its repair off, read:

.. code-block:: text

   ECO slow routed: setup WNS 24.6 ps, TNS 0.0 ps, hold WNS 29.7 ps, TNS 0.0 ps
   ECO typ routed: setup WNS 157.9 ps, TNS 0.0 ps, hold WNS 21.1 ps, TNS 0.0 ps
   ECO fast routed: setup WNS 201.7 ps, TNS 0.0 ps, hold WNS 11.5 ps, TNS 0.0 ps
   ECO routed: 0 slew and capacitance violations
   ECO routed: 1160 port registers at SS, from -38.7 ps (u_r_in.input_beat_q[310]_reg) to +27.5 ps (u_cfg.response_data[18]_reg) of their clock's mean

``make hold-loss`` on run 11:

.. code-block:: text

   hold_loss: 30200 and 30200 endpoints, 29636 in both
   hold_loss: SI pins 20050: lost median 0.7 ps, 90% 1.4 ps, 99% 3.2 ps, largest 8.6 ps
   hold_loss: D pins 8764: lost median 1.5 ps, 90% 5.5 ps, 99% 12.1 ps, largest 19.2 ps
   hold_loss: 0 endpoints miss in the second report

The detailed route took as much from the D pins as in run 10, but no D pin
now starts under 25 ps at the global route but for 77 that the setup margin
kept between 15 and 25 ps, and these lost at most 1.7 ps. The lowest
endpoints after the route, in this script's reading at FF, are two scan
steps that the repair left under 15 ps at the global route
(``u_fill_xbar.g_entry[12].index[36]_reg/SI``, 10.7 ps to 8.6 ps, and
``u_tri_seq.entry_tag[8]_reg/SI``, 14.0 ps to 9.2 ps), then scan steps and
one queue-SRAM write-data pin at 11 to 14 ps. The ECO stage gives +11.5 ps
on the same routed database and parasitics, and sign-off +11.7 ps, on
``u_cull.g_pipe[0].u_pipe.u_fma.s2_carry[41]_reg/SI`` (11.5 ps in this
script's list). In run 10 the three readings agreed to 0.1 ps (4.3, 4.3 and
4.2 ps); why this script reads the two scan steps above about 3 ps lower
than the other two was not found, and it is listed under *What is open*.

Stages, against run 10:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10
     - Run 11
   * - Synthesis to stitching
     - 9 min 6 s
     - 8 min 17 s
   * - Clock tree with repair
     - 9 min 32 s
     - 9 min 47 s
   * - Global route with two repair rounds
     - 18 min 23 s
     - 35 min 6 s
   * - Detailed route
     - 2 h 4 min 12 s (39.4 GB)
     - 1 h 55 min 20 s (38.5 GB)
   * - Extraction, ECO stage (repair off), finish
     - 5 min 33 s
     - 5 min 45 s
   * - Views, SDCs and read-back
     - 12 min 2 s and the read-back
     - 12 min 35 s and the read-back
   * - Empty ``build/`` to the views
     - 3 h 1 min
     - 3 h 7 min

Sign-off of release 1.1
-----------------------

The Liberty views of run 11 were committed (f2ddadd, with
``signoff/pending`` emptied), and ``make signoff THREADS=8`` on that commit
found every stage up to date, ran the sign-off command with ``--record``
and our own scripts beside it (07:47 to 08:24 UTC):

.. code-block:: text

   figures: bench_triangles_per_cycle=1.616 bench_cycles=1668 synth_cells=81558 die_area_um2=38673 core_area_um2=37635 cell_area_um2=16293 wire_length_um=8.5424e+05 power_mw=100.31 period_ns=0.941 setup_slack_ns=0.029561 hold_slack_ns=0.011669 timed_endpoints=86826 exceptions=14 excepted_endpoints=4428 max_delays_ns=0.941
   SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record was committed (6a50ca4) and ``make signoff THREADS=8 RELEASE=1``
run on it in the same build (08:24 to 08:59 UTC):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mfe: 30 passed; not applicable: frozen, antenna, levels, faults

with ``goals`` 6 of 6 (cell area 16,293 of at most 16,619 um2, 100.31 of
at most 100.48 mW, setup +29.6 ps of at least +15 ps, hold +11.7 ps of at
least +8 ps), ``rebuilt`` 3 of 3 and ``lock`` 3 of 3. Our own scripts
passed beside both runs: the four-state run and both latencies on the RTL
and the final netlist (fill 3, pair 3 to 8 cycles), SLVT 420 of 99,129
standard cells (0.42%), all eight chains flushed at their lengths (2,978 or
2,979, and 81) with the bad case failing, and the 48 floorplan and scan
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (release 1.0)
     - Run 10
     - Run 11 (release 1.1)
   * - Hold cells in the final netlist
     - 13,010 ``BUFx2``
     - 4,083
     - 5,956 (5,955 ``HB4xp67``)
   * - Cells on the final database (``placed_cells``)
     - 105,980
     - 97,252
     - 99,129
   * - ``cell_area_um2``
     - 16,620
     - 16,102
     - 16,293
   * - ``power_mw`` on the workload
     - 100.49
     - 100.29
     - 100.31
   * - Setup at SS (TT, FF; shift at SS)
     - +3.2 (+135.4, +181.7; +156.1) ps
     - +24.1 ps
     - +29.6 (+154.8, +201.6; +145.8) ps
   * - Hold at FF (TT, SS), both modes
     - +4.7 (+14.0, +20.4) ps
     - +4.2 (+12.0, +23.7) ps
     - +11.7 (+20.2, +23.1) ps
   * - Port registers off the mean at SS (``port_skew_ns``)
     - 36.0 ps
     - 36.5 ps
     - 34.4 ps
   * - Clock-pin slew at TT
     - 36.7 ps
     - 35.4 ps
     - 39.2 ps (``u_gather.vertex_line[21]_reg/CLK``)
   * - Static IR drop, VDD and VSS
     - 2.76%, 2.38%
     - 2.76%
     - 2.76%, 2.38%
   * - Wire
     - 865,197 um
     - 851,509 um
     - 854,239 um
   * - Empty ``build/`` to the views, 8 threads
     - 3 h 48 min
     - 3 h 1 min
     - 3 h 7 min

Setup at SS came out at +29.6 ps against +13.3 ps at the global route
(run 10: +24.1 against +20.3 ps, run 8: +3.2 against +3.4 ps). Which path
limits setup on the routed design, and how much the ``axi_rdata[37]`` path
gained, was not read for this record.
The clock-pin slew rose from 35.4 to 39.2 ps at the same leaf family of
``u_gather.vertex_line``; the bound is 60 ps.

Power by group (``make power-groups`` on the release run's instance table),
against run 10 and run 8:

.. code-block:: text

   group                  cells  internal mW  switching mW  leakage mW  total mW  share
   clock tree              3186        4.364         3.446       0.016     7.826  10.8%
   clock gates              165        0.071         0.004       0.000     0.075   0.1%
   registers              20946        7.464         0.330       0.060     7.854  10.9%
   hold buffers            5956        0.052         0.053       0.000     0.106   0.1%
   macros                    10       51.487         0.069       1.289    52.846  73.1%
   combinational          68876        1.330         2.197       0.081     3.608   5.0%
   tap, fill and decap   514786        0.000         0.000       0.000     0.000   0.0%
   total                 613925       64.769         6.099       1.446    72.314 100.0%

The D-pin pass moved the hold buffers from 0.075 mW (run 10) to 0.106 mW,
against 0.325 mW in run 8; the clock tree is unchanged from run 10
(7.826 mW), and the instance total rose by 0.028 mW to 72.314 mW (run 8:
72.486 mW).

Hold cells by class in run 11's final database (``make hold-classes``),
against trial 9F (run 10's flow) on its global route:

.. list-table::
   :header-rows: 1

   * - Class
     - Trial 9F
     - Run 11
   * - D pins behind clock gates
     - 924
     - 1,647
   * - D pins on ungated leaves
     - 367
     - 1,167
   * - Input port paths
     - 1,142
     - 1,203
   * - Scan steps across leaves, one side gated
     - 896
     - 936
   * - Other scan steps
     - 186
     - 191
   * - Macro inputs
     - 3
     - 16
   * - Shared by several classes, or ending on logic
     - 565
     - 796
   * - Total
     - 4,083
     - 5,956 (5,955 ``HB4xp67`` and one ``BUFx4``)

What is open, and what was not done
-----------------------------------

- ``make hold-loss`` reads two scan steps about 3 ps lower at FF than the
  ECO stage and sign-off on the same database (+8.6 ps against +11.5 and
  +11.7 ps); in run 10 the three agreed. The cause was not found. By that
  script's reading the hold at FF would still meet the 8 ps goal.
- The global route's repair doubled in time (35 min against 18 min); the
  build still fits the release's 3 h 15 min. How the time divides between
  the four hold passes was not measured, and running the D-pin pass in the
  second round alone was not tried.
- Run 11 began from d34f649, and 92bbfe0 was pulled into its clone before
  the clock tree began; a build of the release commit alone from an empty
  ``build/`` was not run. The stages' inputs are the same files.
- The ECO stage's own repair stays off; the read-data port registers keep
  about 1,000 hold cells (two each on 512 bits), and an earlier tap for
  them was not tried; the clock tree's latency (420 ps at SS) was not
  changed.

The test command (``env -u HOME CI=true bash .ci/run``) passed in a fresh
clone of 6a50ca4 in 11 minutes: ``4 passed, 0 failed``. The commit after it
changes only the README, the notes, the run records and the picture.
