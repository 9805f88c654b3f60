Third route and full sign-off
=============================

Run 5 took the frozen RTL through the whole flow from floorplan to GDS and
the hand-off views, and then through ``make signoff``, the first full sign-off
run. Synthesis and the floorplan were unchanged from run 4, so their stages
were up to date. Figures are those printed by the stage scripts into
``build/mfe/logs`` and by the sign-off command into ``build/signoff/mfe``.

What changed against run 4
--------------------------

Each change answers a finding of run 4 (``second_route.rst``):

- **Port buffers.** Sign-off found 15 ports without a buffer. Placement now
  runs ``buffer_ports`` on every port except the clocks and ``scan_en``, and
  prints how many are left without one (0).
- **Slew on the reordered chains.** 326 pins were over 320 ps at SS, most of
  them SI pins on chain steps that the reordering after the tree made long.
  The tree stage now runs ``repair_design`` after the reordering, and the ECO
  stage repairs slew and capacitance as well as timing.
- **Grid.** The M5-to-M8 via stacks left M6 pads 1.6 um tall, against the
  0.64 um limit of M6 (165 M6.W.2 markers, and 27 V7.M7.EN.1 in the same
  stacks). M7 straps (0.544 um, one of each net every 10.8 um) now join M6 to
  M8, and the macro grids end on M6. M8 and M9 run at 10.8 um in place of
  21.6 um, and the finish stage adds a strap of each net halfway between
  those after routing (see below).
- **scan_out.** The four-state run failed because each ``scan_out`` carried
  the last flop of its chain, which has no reset. The stitch stage now puts an
  AND gate with ``scan_en`` ahead of each ``scan_out`` port buffer, so the
  port is low in functional operation as the RTL's tie is. The interface note
  says so.

Static IR drop before routing
-----------------------------

Run 4's sign-off reported the worst drop at the vertex banks, where each
register file takes about 8.4 mA (5.9 mW from Liberty and the workload, plus
the specification's 2.5 mW). The segment currents that the command wrote for
run 4 were largest on M8, up to 8.7 mA, between the M9 straps at x = 70 and
x = 91 um. A flow-side estimate with OpenROAD's ``analyze_power_grid`` on run
4's placed cells, with the workload's instance power, the M9 straps as
sources and the kit's sheet and via resistances, gave sign-off's 4.33% on run
4's own grid exactly. The grid was then built again under the same cells:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - Run 4 (M5 to M8 via stacks, M8 and M9 at 21.6 um)
     - 4.33%
     - not run
   * - M7 straps, M8 and M9 at 10.8 um (``flow/pdn.tcl`` of run 5)
     - 3.10%
     - 2.44%
   * - as above, M8 and M9 at 5.4 um
     - 2.76%
     - not run
   * - as above, with the extra M8 and M9 straps of the finish stage
     - 2.76%
     - 2.38%
   * - M8 and M9 at 10.8 um, macro M5 straps at 1.08 um
     - 2.51%
     - not run

Run 5 was already past placement with M8 and M9 at 10.8 um. Since no signal
uses M8 or M9, the finish stage adds the straps at 5.4 um after routing, with
copies of the grid's own V7 and V8 arrays at each full crossing, and makes
the new M9 straps supply pins. The worst drop is still at the vertex banks,
so denser M5 straps over the macros are the next change to the grid; they
need a new route.

Placement, tree and global route
--------------------------------

Placement and the tree came out as in run 4, apart from the port buffers. The
global route had no overflow, and its use of M7 rose by 3 points with the new
straps:

.. code-block:: text

   PLACE 0 ports without a buffer of their own:
   PLACE cells 85531, SLVT 67 (0.1%)
   PLACE setup WNS -0.2 ps, TNS -0.2 ps
   SCAN chain lengths 2930 2930 2930 2931 2930 2930 2931 83
   CTS chains reordered by leaf: 20595 flops, changes of leaf along the chains 14777 before and 2758 after; 1852 unloaded buffers removed
   CTS repair added 7916 cells
   CTS slow: setup WNS -25.0 ps, TNS -48.5 ps, hold WNS 11.4 ps, TNS 0.0 ps
   CTS fast: setup WNS 147.5 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
   CTS clock pins 20792, slew at the slow corner up to 45.8 ps (u_gather.table_index[2]_reg/CLK), 0 over 60 ps
   ROUTE slow after global route: setup WNS -54.6 ps, TNS -1937.4 ps, hold WNS -6.0 ps, TNS -6.0 ps
   ROUTE fast after global route: setup WNS 177.7 ps, TNS 0.0 ps, hold WNS -9.3 ps, TNS -74.3 ps
   ROUTE repair on the global route added 252 cells in 208 s
   ROUTE slow after repair: setup WNS -19.7 ps, TNS -50.6 ps, hold WNS 8.5 ps, TNS 0.0 ps
   ROUTE fast after repair: setup WNS 173.3 ps, TNS 0.0 ps, hold WNS -4.4 ps, TNS -92.7 ps

   M2  46.52%   M3  58.81%   M4  31.74%   M5  38.96%   M6  13.30%   M7  15.23%

Detailed route
--------------

The router ended with no marker after eight passes, in 9,133 s at eight
threads, with a peak of 38.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35527.   (first pass, 33 min)
   [INFO DRT-0199]   Number of violations = 5025.    (48 min)
   [INFO DRT-0199]   Number of violations = 3741.    (38 min)
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE 0 router markers

ECO
---

The ECO stage extracted the routed design with the kit's rules and read the
SPEF at both corners:

.. code-block:: text

   ECO slow routed: setup WNS -10.9 ps, TNS -25.7 ps, hold WNS 4.7 ps, TNS 0.0 ps
   ECO fast routed: setup WNS 175.4 ps, TNS 0.0 ps, hold WNS -8.4 ps, TNS -29.5 ps
   ECO routed: 97 slew and capacitance violations
   ECO 161 cells new, resized or moved; 308 nets routed again

``repair_design`` and ``repair_timing`` then changed 161 cells, with 34 slew
violations, 12 setup endpoints (``RSZ-0062``, not all repaired) and 84 hold
endpoints found. The detailed route of the 308 nets that lost their wires
reported 1,546,602 markers at 30% of its first pass, with 45 of the machine's
47 GB in use, and was stopped before it ran out of memory. The session had
extracted the routed design before it, and ``extract_parasitics`` drops the
router's patches, which would leave every net of the design short of them.
This is the likely cause but has not been shown. The routed SPEF now comes
from a session of its own (``flow/extract.tcl``), which never writes the
database, and repair in the ECO stage is off (``ECO_REPAIR = 0``) until a run
shows it. Run 5 went on to fill, GDS, views and sign-off from its routed
database with no ECO.

A second try of the repair, with the SPEF from its own session, ran beside
the sign-off run in ``build/eco_test``. Its detailed route reported no marker
at 10% of the first pass, against 1,546,602 at 30% before, which supports the
diagnosis, but it was killed for lack of memory at 29 GB, since the sign-off
run had the rest. A repair needs the machine to itself.

Full sign-off
-------------

``make signoff`` rebuilt the stages whose inputs had changed (ECO, finish and
the views), then ran ``signoff run signoff/mfe.toml --record`` at eight
threads. Lines from its log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 218 s
   PASS  placement    4 of 4 items passed, 328 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 613 s
   PASS  grid         7 of 7 items passed, 678 s
   OPEN  electrical   7 of 13 items passed, 679 s
           fail slew/func/SS: 114 pins over; worst u_fill_xbar.g_entry[26].index[23]_reg/SI 0.4045 ns (at most 0.32), _130412_/A 0.4043 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst _130412_/A 0.4045 ns (at most 0.32), _130410_/A 0.4045 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 682 s
           fail setup/func/SS: -0.011372 ns (at least 0), _130433_/QN to u_index_pack.row_data[165]_reg/D; 6 of 42519 endpoints miss, by 0.03105 ns in all
           fail hold/func/TT: -0.003922 ns (at least 0), u_fill_xbar.g_entry[15].index[15]_reg/QN to u_fill_xbar.g_entry[2].lanes[6]_reg/SI; 1 of 41552 endpoints miss, by 0.003922 ns in all
           fail hold/func/FF: -0.008532 ns (at least 0), u_fill_xbar.g_entry[15].index[15]_reg/QN to u_fill_xbar.g_entry[2].lanes[6]_reg/SI; 19 of 41552 endpoints miss, by 0.03031 ns in all
   PASS  power        4 of 4 items passed, 706 s
   FAIL  ir           2 of 3 items passed, 1027 s
           fail pending/*: nothing fails under the pending row mfe:ir: remove the row
           note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 31 pin shapes on M9
   FAIL  drc          3 of 4 items passed, 1139 s
           fail pending/*: nothing fails under the pending row mfe:drc: remove the row
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
   OPEN  rtl          3 of 6 items passed, 1250 s
           fail outputs: 6 of 521 outputs differ from the RTL: tri_tag[24], tri_tag[35], tri_tag[36], tri_tag[37], tri_tag[38] and 1 more
           fail registers: 4877 of 20913 registers' next states differ from the RTL: u_cull.g_pipe[0].u_pipe.active, ...
           fail macros: 9 of 1682 macro inputs differ from the RTL: u_queue_ram.u_macro/ce_in, u_index_ram.u_macro/addr_in[0], ...
           note: 48 registers of the RTL have no partner: u_tri_seq.corner_valid[4], ...
           note: 38 registers of the final netlist have no partner: _130426_, ...
   PASS  clocks       16 of 16 items passed, 1935 s
   PASS  sdc          23 of 23 items passed, 1937 s

The figures of the run, written to ``runs/signoff.csv``:

.. code-block:: text

   drop/VDD: 2.7629 % (at most 3), 19.3 mV at bank[3].u_bank.u_macro (78.7, 104.64)
   drop/VSS: 2.3806 % (at most 3), 16.7 mV at bank[7].u_bank.u_macro (91.39, 104.64)
   figures: bench_triangles_per_cycle=1.616 synth_cells=79569 die_area_um2=38673 core_area_um2=37635
            cell_area_um2=15888 wire_length_um=9.0401e+05 power_mw=99.813 setup_slack_ns=-0.011372
            hold_slack_ns=-0.008532 timed_endpoints=86056
   SIGNOFF FAIL mfe (not signed off): 23 passed; failed: frozen, ir, drc, rebuilt, record; open: rtl, slack, electrical

The grid, DRC and IR drop now pass. The drop equals the flow-side estimate
above to within 0.01 point on both rails. The M6.W.2 and V7.M7.EN.1 markers of run
4 are gone with the via stacks, and the drop is within the specification's
3% per rail with the extra straps (figures below). The same-named rows in
``signoff/pending`` are removed, as are those of ``frozen`` and ``rebuilt``,
under which nothing fails.

Diagnosis of what remains
-------------------------

- **Hold.** 19 endpoints at FF, worst -8.5 ps, on steps from QN to SI inside
  the fill crossbar. The repair after global routing left -4.4 ps at FF on
  estimates, and extraction made it worse. This is what the ECO's repair is
  for.
- **Setup.** 6 endpoints at SS, worst -11.4 ps, into the index packer's row
  data. The stage's own timing on the same SPEF read -10.9 ps.
- **Slew.** 112 of the 114 pins are SI pins on chain steps that are long on
  the final wires. The other two are the port buffers of ``axi_arburst[0]``
  and ``axi_arsize[2]``, which hang on one TIEHI cell with 515 loads, most of
  them the register files' write-mask pins; that net reaches 404 ps at every
  corner. Ties need to be split by load at placement (``repair_tie_fanout``).
- **RTL against the final netlist.** The check pairs registers of the RTL and
  the netlist. 48 RTL registers and 38 netlist registers have no partner.
  Some carry the same names on both sides (``u_index_pack.queue_head[0]``
  and ``[1]``, for example), others are bits that synthesis leaves unnamed
  (``_130426_`` and onwards), and 4,877 registers' next states are not shown
  equal. The equivalence of the final netlist to the synthesised one passes,
  and so does the bench on both netlists, so the difference lies between the
  RTL and synthesis, or in the pairing. Keeping each flop's name through
  synthesis (``splitnets``, ``rename -wire`` ahead of ``dfflibmap``) is the
  next step. The five ``tri_tag`` bits and the nine SRAM inputs are not yet
  explained, and no real difference of behaviour has been seen.

Our scripts
-----------

``make signoff`` then ran our own scripts on the final design, and every one
passed:

.. code-block:: text

   XCHECK 900 clk cycles checked, 0 unknown or wrong values, 1 reads, 1 pairs   (RTL, then the final netlist)
   XCHECK PASS
   LATENCY 608 records written, fill latency 3 to 3 cycles (bound 4)
   LATENCY 92 pairs, pair latency 3 to 8 cycles (bound 8)
   LATENCY PASS                                                                (RTL, then the final netlist)
   PASS check_vt: SLVT is 0.67% of the standard cells, limit 25.00%
   SCAN chain 3: length 2931 measured 2931, 257 bits compared, inverted at scan_out
   SCAN PASS                                                                   (all 8 chains)
   SCAN BAD INPUT DETECTED: chain 3 failed on its length and polarity, as it must
   PASS all 48 floorplan and scan checks

The four-state run, which failed on run 4's netlist, passes with ``scan_out``
gated, and its row in ``signoff/pending`` is removed. The target failed only
through the sign-off command's verdict.

Before and after
----------------

Run 4's figures come from ``signoff run --only`` on its route before the ECO
stage, run 5's from the full run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Setup at SS
     - -5.25 ps, 1 endpoint
     - -11.4 ps, 6 endpoints
   * - Hold at FF
     - -8.3 ps, 124 endpoints
     - -8.5 ps, 19 endpoints
   * - Hold at SS
     - -6.9 ps
     - met
   * - Pins over 320 ps of slew at SS
     - 326
     - 114
   * - Ports without a buffer
     - 15
     - 0
   * - DRC markers beyond a stock block's
     - 192 (M6.W.2, V7.M7.EN.1)
     - 0
   * - Static IR drop, VDD and VSS
     - 4.33%, 4.34%
     - 2.76%, 2.38%
   * - Four-state run on the final netlist
     - fails on scan_out
     - passes
   * - Router markers, passes, time
     - 0 after 6 passes, 2 h 11 min
     - 0 after 8 passes, 2 h 32 min

Not run or not shown
--------------------

- The ECO's repair, which is off in this run (see above).
- ``repair_tie_fanout`` for the tie net of 515 loads, and denser M5 straps
  over the macros; both need a new route.
- The DRC deck ran on 83 of the die's 414 windows, as the command draws them.
