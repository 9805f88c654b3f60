Second clock tree and route
===========================

Run 4 took the frozen RTL (commit 791e61d) through the whole flow from
synthesis, with the floorplan's north pins one track below the top one, and
then through the clock tree, global routing with repair, and detailed routing
(``make route``). Figures are those that the stage scripts print into
``build/mfe/logs``; timing is OpenROAD's on estimated parasitics (placement
estimates at the tree, global-route estimates after it), not sign-off's.

What changed against run 3
--------------------------

Each change answers a finding of run 3 (``first_route.rst``):

- **Macro clocks.** Hung on the nearest leaf, the index SRAM's clock pin
  (25 fF) was 31 um from its driver, with 370 ps of slew before sizing and a
  clock about 80 ps later than the registers that write it; with the macros'
  50 ps of hold, that gave the hold misses of -72.7 ps. Each macro clock pin
  now has a BUFx12 of its own beside the pin, fed from the register tree at the
  net whose arrival brings the macro's clock 40 ps ahead of the registers'
  mean at the slow corner (measured: 3 to 30 ps ahead, slew 28 to 29 ps).
- **Far sinks.** Five read-identifier registers of the gather unit lie 130 um
  from the other registers of their clock gate; their leaf gave them 100 to
  120 ps of slew whatever its driver. Registers still over 50 ps after sizing
  now move to a buffer of their own at their centre.
- **Chain order.** 10,488 of run 3's 14,282 hold buffers were on steps from QN
  to SI between flops on different leaves. The chains are now reordered after
  the tree, leaf by leaf, keeping each chain's flops and ends: leaf changes
  along the chains fell from 14,777 to 2,758, and 1,852 buffers that served
  only the old steps were removed. The hold margin of the repair fell from 10
  to 5 ps, since a step on one leaf has about 28 ps of clock to output at the
  fast corner against at most 12 ps of hold and 8 ps of uncertainty.
- **Repair after global routing.** Repair on the global route's parasitics,
  followed by incremental global routing, ran without GRT-0229.
- **Layer use.** With 30% of M2 and M3 reserved, a global route of the new
  tree used 41% of M2 and 52% of M3 but under 10% of M6 and M7. Half of M2 and
  M3 is now reserved.
- **Fill after routing.** Decap and fill no longer go in ahead of the router.

Results
-------

.. code-block:: text

   PLACE cells 84398, SLVT 67 (0.1%)
   PLACE setup WNS -0.2 ps, TNS -0.2 ps
   CTS chains reordered by leaf: 20595 flops, changes of leaf along the chains 14777 before and 2758 after; 1852 unloaded buffers removed
   CTS repair added 8574 cells
   CTS slow: setup WNS -26.2 ps, TNS -48.4 ps, hold WNS 11.4 ps, TNS 0.0 ps
   CTS fast: setup WNS 147.8 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
   CTS clock pins 20792, slew at the slow corner up to 45.8 ps (u_gather.table_index[2]_reg/CLK), 0 over 60 ps
   CTS register arrival means 469.6 ps on clk and 112.4 ps on pclk at the slow corner; 1149 port registers, the farthest 26.0 ps off its mean (u_tri_pack.tri_data[235]_reg)
   ROUTE slow after global route: setup WNS -69.5 ps, TNS -3376.4 ps, hold WNS 4.0 ps, TNS 0.0 ps
   ROUTE fast after global route: setup WNS 188.4 ps, TNS 0.0 ps, hold WNS -17.7 ps, TNS -680.6 ps
   ROUTE repair on the global route added 399 cells in 253 s
   ROUTE slow after repair: setup WNS -18.7 ps, TNS -41.3 ps, hold WNS 9.4 ps, TNS 0.0 ps
   ROUTE fast after repair: setup WNS 189.0 ps, TNS 0.0 ps, hold WNS -3.2 ps, TNS -5.5 ps

Global-route usage with half of M2 and M3 reserved, no overflow on any layer:

.. code-block:: text

   M2  45.87%   M3  58.44%   M4  32.53%   M5  40.54%   M6  12.62%   M7  12.50%

Diagnosis of what remains
-------------------------

- **Setup.** The worst paths end on the index SRAM's row-data registers and
  the gather unit's AXI address registers, both on gated branches. The clock
  gates' subtrees leave the ungated register tree at its root, so paths
  between them get little credit for a common clock path, and 5% OCV on some
  470 ps of latency takes 40 to 45 ps from them. The branch balance brings the
  branches' means within 30 ps at the slow corner, but not the spread inside
  the tree (latency 392 to 525 ps at SS, read by ``report_clock_latency``).
- **Clock skew.** 238.8 ps of setup skew at SS in OpenSTA's report, of which
  the largest part is the far read-identifier registers (525 ps) against the
  earliest tri_pack registers (392 ps).

Scan shift
----------

The netlist written from the tree's database (``7_cts.odb``), with the chains
reordered by leaf, was flushed in Icarus (``tests/scan/run.sh`` with
``build/mfe/7_scan_chains.txt``): every chain at its listed length, 257 or 258
bits compared on each clk chain and 3,105 on the pclk chain, and ``SCAN PASS``.

Detailed route
--------------

The first pass took 27 minutes at eight threads, with 33.7 GB at its peak
(run 3: 38.7 GB), and left 34,963 markers (run 3: 39,421). Two in three are on
M2, most of them end-of-line keep-outs:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    421      0    591      0     28      0     15      0
   EOL                  0   1766      0    232      0    235      0     44      0     14      0      1
   Metal Spacing      147    693      0   1595      0    618      0    436      0    100      0      5
   Recheck             10   5191      0   3320      0   1114      0    309      0     29      0      8
   Short                0   2020     66    606     28    447     81    468     10     65      0     11
   eolKeepOut           0  12009      0    821      0   1138      0    231      0     37      0      3
   Total wire length = 907045 um.

Scan port budgets
-----------------

An early sign-off run on run 4's global route (``signoff run --early``) failed
its sdc check in functional mode: the scan ports had an external delay of 0
and no budget of the specification's. Commit after aabaf99 gives them the
least budget of the west and east ports, 380 ps (the APB budget on the pclk
chain), in the SDC and in ``signoff/mfe.toml``; the early run then passed sdc
with 23 of 23 items. Run 4's database was built with the earlier SDC, so
``make`` on that commit rebuilds from global placement.

The second pass took 45 minutes (peak 37.8 GB) and left 5,126 markers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    119      0    101      0      3      0      5
   EOL                  0    372      0     42      0     50      0      6      0      4      0
   Metal Spacing       60     92      0    680      0     87      0     38      0     43      0
   Recheck              0    461      0    322      0     33      0      0      0      0      0
   Short                0    158      2    112      1     45      0      4      0      3      0
   eolKeepOut           0   1875      0    174      0    206      0     24      0      3      0

The router ended after its sixth pass with no marker, in 7,844 s at eight
threads; check_antennas found nothing (the kit has no antenna rules):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34963.   (first pass)
   [INFO DRT-0199]   Number of violations = 5126.
   [INFO DRT-0199]   Number of violations = 3893.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE detailed route took 7844 s on 8 threads
   ROUTE 0 router markers

ECO on the routed database
--------------------------

Run 4's remaining stages were run by hand, since ``make`` on the current SDC
rebuilds from global placement. ``flow/eco.tcl`` extracted the routed
database with the kit's rules and read:

.. code-block:: text

   ECO slow routed: setup WNS -5.2 ps, TNS -5.2 ps, hold WNS -6.9 ps, TNS -12.4 ps
   ECO fast routed: setup WNS 194.2 ps, TNS 0.0 ps, hold WNS -8.3 ps, TNS -219.9 ps
   ECO 272 cells new, resized or moved; 544 nets routed again

These equal sign-off's own figures on the same database below to 0.1 ps. The
ECO's detailed route was killed by the kernel for lack of memory (31 GB) ten
minutes in, while two sign-off runs shared the machine; it has not run again,
so there is no ECO database yet.

Sign-off on the routed database before the ECO
----------------------------------------------

``flow/finish.tcl`` was run on the routed database in a folder of its own
(``build/x6``: fill, checks, DEF, netlist, GDS of 182.7 MB in three minutes),
and the sign-off command judged it with ``-D build=build/x6`` in two parts,
``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
and ``--only drc,lvs``. The picture ``runs/route.png`` is of this database.
Its lines, as printed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 43 s
           note: the kit has no antenna rules
   FAIL  placement    4 of 5 items passed, 60 s
   FAIL  grid         7 of 8 items passed, 104 s
   FAIL  macros       11 of 12 items passed, 316 s
   OPEN  electrical   6 of 13 items passed, 514 s
           fail slew/func/SS: 326 pins over; worst u_gather.g_record[6].vi_lines[0]_reg/SI 0.6178 ns (at most 0.32), _089520_/A1 0.5461 ns (at most 0.32)
           fail slew/func/TT: 12 pins over; worst u_gather.g_record[6].vi_lines[0]_reg/SI 0.4612 ns (at most 0.32), u_gather.g_record[1].vi_line[4]_reg/SI 0.3663 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_gather.g_record[6].vi_lines[0]_reg/SI 0.3851 ns (at most 0.32)
           fail slew/shift/SS: 326 pins over; worst u_gather.g_record[6].vi_lines[0]_reg/SI 0.6178 ns (at most 0.32), _089520_/A1 0.5461 ns (at most 0.32)
           fail slew/shift/TT: 12 pins over; worst u_gather.g_record[6].vi_lines[0]_reg/SI 0.4612 ns (at most 0.32), u_gather.g_record[1].vi_line[4]_reg/SI 0.3663 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst u_gather.g_record[6].vi_lines[0]_reg/SI 0.3851 ns (at most 0.32)
           fail port_buffers: 15 ports meet logic with no buffer or pad between: apb_paddr[2], apb_paddr[3], apb_paddr[4], apb_paddr[5], apb_paddr[6] and 10 more
           note: neither Liberty nor the SDC limits fanout
   FAIL  parasitics   3 of 4 items passed, 516 s
   OPEN  slack        29 of 36 items passed, 518 s
           fail setup/func/SS: -0.00525 ns (at least 0), u_gather.group_word[2]_reg/QN to u_gather.read_vertex_b[9]_reg/D; 1 of 42519 endpoints miss, by 0.00525 ns in all
           fail hold/func/SS: -0.006916 ns (at least 0), u_index_pack.region_error[4]_reg/QN to u_gather.g_queue[1].triangle_count[3]_reg/SI; 4 of 41552 endpoints miss, by 0.0124 ns in all
           fail hold/func/TT: -0.005874 ns (at least 0), u_index_pack.region_error[4]_reg/QN to u_gather.g_queue[1].triangle_count[3]_reg/SI; 7 of 41552 endpoints miss, by 0.01802 ns in all
           fail hold/func/FF: -0.008281 ns (at least 0), u_fill_xbar.g_entry[15].index[15]_reg/QN to u_fill_xbar.g_entry[2].lanes[6]_reg/SI; 124 of 41552 endpoints miss, by 0.2199 ns in all
           fail hold/shift/SS: -0.006916 ns (at least 0), u_index_pack.region_error[4]_reg/QN to u_gather.g_queue[1].triangle_count[3]_reg/SI; 4 of 41552 endpoints miss, by 0.0124 ns in all
           fail hold/shift/TT: -0.005874 ns (at least 0), u_index_pack.region_error[4]_reg/QN to u_gather.g_queue[1].triangle_count[3]_reg/SI; 7 of 41552 endpoints miss, by 0.01802 ns in all
           fail hold/shift/FF: -0.008281 ns (at least 0), u_fill_xbar.g_entry[15].index[15]_reg/QN to u_fill_xbar.g_entry[2].lanes[6]_reg/SI; 124 of 41552 endpoints miss, by 0.2199 ns in all
           note: paths that touch fakeram7_64x256, fakeregfile_64x64 are estimates: the timing views are typical only
   FAIL  corners      11 of 12 items passed, 518 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  routing      6 of 7 items passed, 1323 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  lvs          7 of 8 items passed, 214 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   OPEN  drc          3 of 5 items passed, 1238 s
           fail rule/M6.W.2: 165 of 'Max. vertical width of M6 : 640nm' at (136.38, 112.16) in mfe, (136.57, 114.16) in mfe, (125.58, 155.36) in mfe and 162 more; stock blocks have none
           fail rule/V7.M7.EN.1: 27 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (33.78, 69.74) in mfe, (28.38, 69.74) in mfe, (120.37, 50.14) in mfe and 24 more; stock blocks have none
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_64x64
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
           note: 41143 markers lie in 16 rules that stock blocks break too, and are not judged

The rest of the first part ended 48 minutes in:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2878 s
   FAIL  clocks       16 of 17 items passed, 2878 s
   PASS  constrained  19 of 19 items passed, 2878 s
           note: timed by set_max_delay alone, with no port budget: preset_n, rst_n
   PASS  sdc          23 of 23 items passed, 2879 s
   figures: die_area_um2=38673 core_area_um2=37635 cell_area_um2=15836 wire_length_um=9.0343e+05 period_ns=0.941 setup_slack_ns=-0.00525 hold_slack_ns=-0.008281

Each group shown as FAIL with every item passed but one failed only on its
``signoff/pending`` row, which then had nothing left to hold: placement,
macros, grid, antenna, parasitics, corners, routing, clocks and lvs. Those rows are
removed.

Diagnosis of the sign-off misses
--------------------------------

- **Slack.** One setup endpoint misses by 5.3 ps at SS, and hold misses at
  every corner by at most 8.3 ps (124 endpoints at FF), most of them steps
  from QN to SI. The ECO stage would repair them on the extracted parasitics;
  its reading before repair equalled sign-off's. It needs the machine to
  itself: its detailed route was killed at 31 GB while sign-off ran beside it.
- **Slew.** 326 pins at SS are over the kit's 320 ps. The worst are SI pins of
  scan flops: the chains are reordered by leaf after the tree, and no
  ``repair_design`` follows, so a long new step from QN to SI stays unbuffered.
  The tree stage needs a ``repair_design`` after the reordering.
- **Port buffers.** The flow runs no ``buffer_ports``, so 15 ports (APB
  address bits and 10 more) reach logic directly. Placement needs
  ``buffer_ports`` ahead of its ``repair_design``.
- **DRC.** 165 markers of M6.W.2 (maximum width of the horizontal M6 across
  it, 640 nm) and 27 of V7.M7.EN.1. Every place that the command prints lies
  on a row of the 1.6 um M8 straps (y = 4.16 + 21.6 k um for VDD), where
  ``add_pdn_connect -layers {M5 M8}`` stacks vias through M6 and M7. That the
  stack's M6 and M7 pads take the strap's full 1.6 um is the likely cause; it
  has not been confirmed in the layout. M7 straps across M8, joined to M6 by
  their own vias, would avoid the stack.

Fixes tried on run 4's databases
--------------------------------

Two of the fixes above were run on run 4's databases in folders of their own,
and are in the flow for the next run:

- ``buffer_ports`` in the placement stage, on run 4's global placement,
  inserted 628 input and 505 output buffers and left 0 ports without a buffer
  of their own; placement then had 85,531 cells (run 4: 84,398) and the same
  WNS of -0.2 ps.
- ``repair_design`` after the reordering of the chains, on run 4's stitched
  database, found 83 slew violations and inserted 189 buffers on 83 nets.

Neither has been through routing or sign-off yet, and the grid's fix for the
DRC markers has not been made.

Our scripts on run 4's routed netlist
-------------------------------------

On the netlist and database that ``flow/finish.tcl`` wrote from run 4's route
(``build/x6``):

- ``make check-vt``: SLVT is 0.66% of the 97,329 standard cells; pass.
- ``make check-floorplan``: all 48 floorplan and scan checks pass.
- ``tests/latency/run.sh netlist``: pass, fill latency 3 cycles and pair
  latency 8 cycles at worst.
- ``tests/scan/run.sh netlist``: every chain at its listed length, ``SCAN PASS``.
- ``tests/xcheck/run.sh netlist``: **fails**. ``scan_out`` is unknown in all
  900 checked cycles after reset. Each ``scan_out`` now carries the last flop
  of its chain, which has no reset, where the RTL ties it low. The interface
  note does not say what ``scan_out`` carries in functional operation; the
  miss stands in ``signoff/pending`` under ``xcheck``.

Power and IR drop
-----------------

``signoff run -D build=build/x6 --only power,ir`` ran the workload on the
routed netlist:

.. code-block:: text

   FAIL  power        4 of 5 items passed, 442 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_64x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   OPEN  ir           0 of 2 items passed, 786 s
           fail drop/VDD: 4.3346 % (at most 3), 30.3 mV at bank[0].u_bank.u_macro (78.7, 195.36)
           fail drop/VSS: 4.3369 % (at most 3), 30.4 mV at bank[2].u_bank.u_macro (78.7, 134.88)
           note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9
   figures: power_mw=99.766

Power failed only on its pending row, which is removed. The drop is worst at
the vertex banks in the middle of the die, which the grid reaches only through
the M5 straps over each macro and the via stacks to M8; each net has only 8
pin shapes on M9. More M9 straps, and M7 straps between M6 and M8 in place of
the via stacks that the DRC markers point to, are the next changes to the grid.
