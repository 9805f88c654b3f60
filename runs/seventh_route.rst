Seventh route
=============

Release 1.0 (run 8) carried 13,010 hold buffers in 105,980 cells, kept
+3.2 ps of setup at SS and +4.7 ps of hold at FF, and spent 62 minutes in
the hold repair on the global route. Release 1.1 recovers that area at its
cause. Runs 9 are trials of the clock-tree and global-route stages on run
8's synthesis and placement, and run 10 is the clean build of the chosen
flow. Figures come from the stage logs in ``build/mfe/logs`` and from the
sign-off command's reports.

Where run 8 spent its hold buffers
----------------------------------

``make hold-classes`` follows each hold buffer of run 8's final database to
the pins its chain ends on and back to what feeds it:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Endpoints
     - Buffers an endpoint, mean (largest)
   * - Macro inputs (SRAM and register-file write data, write address)
     - 3,659
     - 868
     - 4.1 to 5.5 on the write pins (6)
   * - Scan steps across leaves, one side behind a clock gate
     - 3,534
     - 2,250
     - 1.75 (6)
   * - Input port paths (2,465 on ``axi_rdata``)
     - 2,730
     - 617
     - 4.8 on ``axi_rdata`` (7)
   * - D pins behind clock gates (769 in ``u_index_pack``)
     - 1,265
     - 1,849
     - 1.0 to 2.1 (5)
   * - D pins on ungated leaves
     - 455
     - 473
     - 1.18 (4)
   * - Scan steps across ungated leaves, on one leaf, chain heads
     - 201
     - 185
     - 1.0 to 4.4 (6)
   * - Shared by several classes, or ending on logic
     - 1,166
     -
     -

Of the 18,080 scan steps on one leaf, 59 took a buffer; of the 2,461 steps
between leaves where a clock gate stood on one side, 91%. At FF the gated
branches do not arrive late on average (their mean lies within 8 ps of the
launching flops'), but the 5% derates on the part of the tree that two
flops do not share make 13 to 20 ps of skew between leaves of one gate's
family and 28 to 40 ps between a gated and an ungated leaf, since those
paths part near the root of a 470 ps tree.

The same reading in delay: run 8's clock-tree database, stripped of its
8,978 hold buffers and timed at FF with the stage's margin of 5 ps, was
74.6 ns short over 3,961 endpoints. The register file's write data took
16.1 ns of it, the index SRAM's write data 11.7 ns, the AXI read-data port
registers 24.3 ns, and scan steps into ``u_gather``, ``u_fill_xbar`` and
``u_tri_pack`` 10.4 ns. The macros hold each input 50 ps after their clock,
and their clock pins were to lead the registers by 40 ps at SS, but the
buffers' own delay left between -2 and +28 ps.

Changes
-------

- Hold cells (``flow/hold_repair.tcl``). The stock don't-use list bans
  ``*xp*``, and with it ``HB1xp67`` to ``HB4xp67``. The hold repair now
  frees the RVT hold cells for itself alone and bans them again after it,
  so that no other repair uses them as buffers. On run 8's stripped
  clock-tree database the same repair took 4,279 ``HB4xp67`` instead of
  8,588 ``BUFx2`` (67 s against 79 s), with equal slack after it. Over the
  74.6 ns it had to buy at FF, that is 17.4 ps a cell against 8.7 ps, or
  0.0059 um2 a picosecond against 0.0084 um2 (0.102 and 0.073 um2 a cell).
  The price is at SS, where one ``HB4xp67`` took 111.7 ps of a setup path
  (trial 9E below).
- Earlier write clocks (``flow/cts.tcl``, *Earlier write clocks*). After
  each macro clock pin has its buffer, a pin whose inputs keep setup slack
  at SS moves to an earlier tap of the tree, by that slack less 120 ps for
  the routes, and by at most 130 ps. The banks' write clocks took the full
  130 ps (their inputs had 588 to 672 ps), their read clocks 59 to 104 ps,
  the index SRAM 66 ps; the queue SRAM, whose write data had 76 ps, stays.
- Scan chains along the tree (``flow/cts.tcl``, *Chain order by leaf*).
  Each chain still takes its flops leaf by leaf, but the next leaf is the
  one that shares the longest stretch of the tree with the last, and only
  among those the nearest. Steps over 20 um rose from 141 to 304 (each gets
  its buffer, as before); the leaf changes stay at 2,852.
- Useful skew (``flow/cts.tcl``, *Useful skew*). Run 8's worst path, read
  again on the first global route of tree v1 (-44.2 ps), runs from
  ``u_index_pack.queue_head[0]_reg`` through the job queue's four-way
  select, the offset adder and a 77-load buffer into the seven-stage
  rotator, to ``row_data``. Its launch clock arrives at 494 ps and its
  capture clock at 432 ps at SS: the pointer sits on the ungated tree,
  behind four delay buffers that balance it against the gated branches,
  and the row register's gated branch arrives 62 ps before it. The fan-out
  is the rotator's, which a replicated pointer would not shorten, so the
  capture clock is moved instead. A gated branch whose
  registers' inputs miss 40 ps of setup at SS and whose outputs have room
  gets up to three delay buffers ahead of its gate. It took three ahead of
  ``u_index_pack.u_row_gate`` (the row register, run 8's worst path, inputs
  -35.3 ps, outputs 547.6 ps) and of ``u_gather.u_ar_gate`` (-71.3 ps and
  641.8 ps), one each ahead of ``u_gather.u_read_gate`` and
  ``u_gather.u_move_gate``. Branches with port registers are left alone.
- Setup margin on the global route (``flow/groute.tcl``). Each repair round
  ends at about its aim, so the aim rises from 10 to 20 ps for a design
  that keeps 15 ps at sign-off.

The hold margin of the global route stays at 15 ps. A margin of 18 ps found
10,662 endpoints under it on the new tree (2,048 under 15 ps): the steps on
one leaf sit between 15 and 20 ps there, and lose almost nothing in the
detailed route.

Judged at the global route
--------------------------

Every trial starts from run 8's stitched database (the same synthesis,
floorplan and placement). Clock tree v1 has the hold cells and the earlier
macro clocks; v2 adds the chain order and the useful skew. Hold cells are
the repair's ``hold`` instances in the global-route database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock tree
     - Margins (hold, setup)
     - Hold cells after the tree
     - Hold cells after the global route
     - Repair on the global route
     - Setup at SS
     - Hold at FF
   * - run 8
     - stock cells
     - 15, 10 ps
     - 8,978 ``BUFx2``
     - 12,984 ``BUFx2``
     - 4,055 cells, 3,721 s
     - +3.4 ps
     - +12.6 ps
   * - 9A
     - v1
     - 15, 10 ps
     - 3,184 ``HB4xp67``
     - 5,620
     - 2,457 cells, 858 s
     - +11.3 ps
     - +13.5 ps
   * - 9B
     - v1
     - 10, 10 ps
     - 3,184
     - 4,512
     - 1,350 cells, 568 s
     - +9.6 ps
     - +10.0 ps
   * - 9C
     - v2
     - 15, 10 ps
     - 1,786
     - 4,064
     - 2,298 cells, 807 s
     - +10.0 ps
     - +13.9 ps
   * - 9D
     - v2
     - 18, 10 ps
     - 1,786
     - stopped: 10,662 endpoints under 18 ps
     -
     -
     -
   * - 9E
     - v2
     - 15, 20 ps
     - 1,786
     - 4,081
     - 2,363 cells, 1,160 s
     - +0.3 ps
     - +14.7 ps
   * - 9F
     - v2, hold repair keeping the setup margin
     - 15, 20 ps
     - 1,786
     - 4,082
     - 2,359 cells, 902 s
     - +20.3 ps
     - +14.7 ps

Before its repair, the first global route of v2 read -16.3 ps of setup at
SS (v1 -44.2 ps, run 8 -32.3 ps); the index packer's row register no longer
ends the worst paths, which now lie in ``u_gather`` and the FMA pipes. No
trial overflowed (v2: M2 52.5%, M3 61.6%, M4 40.4%, M5 39.1%, M6 17.3%, M7
11.6%).

In trial 9E the setup repair reached +20.3 ps in both rounds, and the hold
repair after it took the slow corner back to +0.3 ps: it keeps a path's
setup slack above zero, not above the stage's margin, and one ``HB4xp67``
(111.7 ps at SS) in ``u_r_in.skid_empty_q_reg`` to
``u_fill_xbar.look_index[21]_reg`` took the rest. The hold cells cost
about three times their fast-corner delay at SS, so ``repair_hold`` now
passes the stage's setup margin to the hold repair (30 ps at the tree,
20 ps on the global route, 5 ps in the ECO). On clock tree v1, stripped of
its hold cells, the repair with that margin took 3,093 cells (3,184
without it).

Power by group
--------------

``make power-groups`` sums sign-off's power of each instance on the
workload (typical corner) by group. For run 8 (recorded sign-off on
4208ff6):

.. code-block:: text

   group                  cells  internal mW  switching mW  leakage mW  total mW  share
   clock tree              3178        4.348         3.438       0.016     7.802  10.8%
   clock gates              165        0.071         0.004       0.000     0.075   0.1%
   registers              20946        7.465         0.325       0.060     7.849  10.8%
   hold buffers           13010        0.188         0.135       0.002     0.325   0.4%
   macros                    10       51.487         0.069       1.289    52.845  72.9%
   combinational          68681        1.329         2.175       0.086     3.589   5.0%
   tap, fill and decap   503734        0.000         0.000       0.000     0.000   0.0%
   total                 609724       64.887         6.147       1.452    72.486 100.0%

Sign-off's ``power_mw`` of 100.49 mW is this total and the 28.0 mW that the
specification assumes for the macros (4.0 mW for each 64x256 SRAM, 2.5 mW
for each bank), which sign-off adds to what their typical views give. The
macros are 80.8 mW of it. The hold buffers were 0.3 mW, so their recovery
shows in area more than in power.

Of the clock tree's 7.8 mW, the leaves that drive the 21,129 clock pins
take 4.4 mW, the buffers above them 2.1 mW, and the delay buffers that
bring the early branches to the latest 0.9 mW (150 of ours, 0.45 mW, and 42
of the tree builder's, 0.43 mW). Shortening the latest branch instead would
save at most that 0.9 mW (0.9% of the total), so the tree's balance was
left as it is in this release.

Trial 9F is the flow of commit 93abb57. Its hold cells by class, read
from its global-route database by ``flow/hold_classes.tcl`` as run 8's
were from the final one:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 8, final
     - Trial 9F, global route
   * - Macro inputs
     - 3,659
     - 3
   * - Scan steps across leaves, one side gated
     - 3,534 (91% of 2,461 steps)
     - 896 (41% of 2,228 steps)
   * - Input port paths
     - 2,730 (2,465 on ``axi_rdata``)
     - 1,142 (986 on ``axi_rdata``)
   * - D pins behind clock gates
     - 1,265
     - 924 (511 in ``u_index_pack``)
   * - D pins on ungated leaves
     - 455
     - 367
   * - Other scan steps
     - 201
     - 186
   * - Shared by several classes, or ending on logic
     - 1,166
     - 565
   * - Total
     - 13,010 ``BUFx2``
     - 4,083 (4,082 ``HB4xp67``)

The read-data port registers are now the largest class: with an input
minimum of 0 ps against the mean arrival and the registers up to 39 ps
behind that mean at SS, each still takes about two hold cells. They sit at
the west edge, far down the tree; an earlier tap for them, as for the
macros, is the next step and was not tried.

Run 10: the flow of 93abb57 from an empty build
-----------------------------------------------

Commit 93abb57 was cloned into an empty folder and built with ``make views
THREADS=8`` from an empty ``build/`` (00:38 to 03:39 UTC). Synthesis to the
global route gave the same figures as trial 9F. The detailed route is the
first with the hold cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31850.
   [INFO DRT-0199]   Number of violations = 3786.
   [INFO DRT-0199]   Number of violations = 2521.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE detailed route took 7422 s on 8 threads
   ROUTE 0 router markers

It started from about as many first-pass markers as run 8 (32,927) and took
seven passes instead of five in the same time; the third pass's 2,521
markers were end-of-line keep-outs, spacing and rechecks on M2 to M4, and
none of the passes stopped on a pin without access. The wire came to
851,456 um (865,197 in run 8). On the extracted design the ECO stage, its
repair off, read:

.. code-block:: text

   ECO slow routed: setup WNS 24.5 ps, TNS 0.0 ps, hold WNS 27.3 ps, TNS 0.0 ps
   ECO typ routed: setup WNS 163.9 ps, TNS 0.0 ps, hold WNS 12.2 ps, TNS 0.0 ps
   ECO fast routed: setup WNS 206.7 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
   ECO routed: 0 slew and capacitance violations
   ECO routed: 1160 port registers at SS, from -40.8 ps (u_r_in.input_beat_q[310]_reg) to +25.1 ps (u_cfg.response_data[18]_reg) of their clock's mean

Setup at SS came out 4 ps above the global route's +20.3 ps. Hold at FF did
not: ``make hold-loss`` on this run's global-route and routed databases
gives

.. code-block:: text

   hold_loss: 30200 and 30200 endpoints, 29499 in both
   hold_loss: SI pins 19882: lost median 0.7 ps, 90% 1.4 ps, 99% 3.1 ps, largest 10.7 ps
   hold_loss: D pins 9116: lost median 1.6 ps, 90% 6.5 ps, 99% 12.0 ps, largest 18.8 ps
   hold_loss: 0 endpoints miss in the second report

The scan steps lose less than in run 8 (99th percentile 3.1 ps against
4.5 ps), the D pins more (12.0 ps against 9.1 ps). Of the 44 endpoints under
10 ps after the route, 33 are D pins of ``u_tri_pack.skid_0`` and
``skid_1`` (each 15 to 21 ps at the global route), six of ``u_r_in``'s beat
registers, three of ``u_index_pack.row_addr`` (up to 13.3 ps lost; this
branch now runs behind the three useful-skew buffers), one of ``u_gather``,
and one the queue SRAM's write data. The global route's 15 ps margin
covered run 8's losses but not these.

Empty ``build/`` to the views took 3 h 1 min (run 8: 3 h 48 min):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 10
   * - Synthesis to stitching
     - 8 min 58 s
     - 9 min 6 s
   * - Clock tree with repair
     - 11 min 3 s
     - 9 min 32 s
   * - Global route with two repair rounds
     - 1 h 4 min 28 s
     - 18 min 23 s
   * - Detailed route
     - 2 h 4 min 14 s (40.0 GB)
     - 2 h 4 min 12 s (39.4 GB)
   * - Extraction, ECO stage (repair off), finish
     - 5 min 43 s
     - 5 min 33 s
   * - Views, SDCs and read-back
     - 12 min 59 s and the read-back
     - 12 min 2 s and the read-back

Sign-off of run 10, not recorded
--------------------------------

``signoff run signoff/mfe.toml --out build/signoff/run10 -j 8`` on run 10's
build (the configuration of 93abb57, without the release's goals), and our
own scripts beside it:

.. code-block:: text

   fail cell_area_um2: 16102, recorded as 16620 (within 332)
   fail setup_slack_ns: 0.024146, recorded as 0.003208 (within 0.0188)
   figures: bench_triangles_per_cycle=1.616 bench_cycles=1668 synth_cells=81558 die_area_um2=38673 core_area_um2=37635 cell_area_um2=16102 wire_length_um=8.5151e+05 power_mw=100.29 period_ns=0.941 setup_slack_ns=0.024146 hold_slack_ns=0.004209 timed_endpoints=86826 exceptions=14 excepted_endpoints=4428 max_delays_ns=0.941
   SIGNOFF FAIL mfe (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The two failures are those of any new design against release 1.0's files:
``rebuilt`` compares the build with the committed views of run 8, and
``record`` its figures with run 8's. Every other check passed, among them
slack at every mode and corner, clocks, electrical, routing, DRC, LVS, the
RTL proof, gatesim and IR drop. Our own scripts passed too: the four-state
run and both latencies on the RTL and the final netlist (fill 3, pair 3 to
8 cycles), SLVT 0.45% of the standard cells, all eight chains flushed with
the bad case failing, and the 48 floorplan and scan checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (release 1.0)
     - Run 10
     - Goal of release 1.1
   * - Hold buffers in the final netlist
     - 13,010
     - 4,083
     - at most 6,500
   * - Cells on the final database (sign-off's ``placed_cells``)
     - 105,980
     - 97,252
     -
   * - ``cell_area_um2``
     - 16,620
     - 16,102
     - lower than 1.0
   * - ``power_mw`` on the workload
     - 100.49
     - 100.29
     - lower than 1.0
   * - Setup at SS, both modes
     - +3.2 ps
     - +24.1 ps
     - at least +15 ps
   * - Hold at FF, both modes
     - +4.7 ps
     - +4.2 ps
     - at least +8 ps, missed
   * - Hold at TT and SS
     - +14.0 ps, +20.4 ps
     - +12.0 ps, +23.7 ps
     -
   * - Empty ``build/`` to the views, 8 threads
     - 3 h 48 min
     - 3 h 1 min
     - at most 3 h 15 min
   * - Port registers off the mean at SS (``port_skew_ns``)
     - 36.0 ps
     - 36.5 ps
     - bound 47.05 ps
   * - Clock-pin slew at TT
     - 36.7 ps
     - 35.4 ps
     - at most 60 ps
   * - Static IR drop on VDD
     - 2.76%
     - 2.76%
     - at most 3%
   * - Wire
     - 865,197 um
     - 851,509 um
     -

Power by group on run 10 (``make power-groups`` on sign-off's instance
table), against run 8: the hold buffers went from 0.325 to 0.075 mW, the
clock tree from 7.802 to 7.826 mW (eight useful-skew buffers and the macro
clock buffers' new taps), the combinational cells from 3.589 to 3.610 mW
and the registers from 7.849 to 7.855 mW; the macros are unchanged. The
instance total fell from 72.486 to 72.286 mW.

What is open, and what was not done
-----------------------------------

- Hold at FF is +4.2 ps against the release's goal of 8 ps; this is the
  first attempt. The misses are D pins, and the global route's uniform
  margin does not follow the detailed route's loss, which lies on a few
  gated branches (``u_tri_pack``'s skid registers, ``u_index_pack``'s row
  register). A margin set from this reading, or the ECO stage's repair on
  the extracted design (off since run 7), is the next attempt.
- Release 1.1 is not recorded or released: the goal above is open, and
  the committed views are still run 8's.
- The flow of run 10 is 93abb57's. f1fd79d changes only a comment and an
  unused line of ``flow/cts.tcl``, but its clock-tree stage hashes
  differently, so the recorded run of 1.1 must be built from its own
  commit.
- The read-data port registers keep 986 hold cells; an earlier tap for
  them was not tried.
- The clock tree's latency (420 ps at SS) and its balance buffers were not
  changed; see *Power by group*.

The test command (``env -u HOME CI=true bash .ci/run``) passed in a fresh
clone of 7949d0b in 12 minutes: ``4 passed, 0 failed``.
