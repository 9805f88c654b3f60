Fourth route
============

Run 6 took the frozen RTL from synthesis to GDS on a new machine, with an
empty ``build/``, through the stages of ``make``. It answers the findings of
run 5's sign-off (``third_route.rst``). Figures are those printed by the
stage scripts into ``build/mfe/logs`` and by the sign-off command into
``build/signoff``.

Register names and the comparison with the RTL
----------------------------------------------

Run 5's ``rtl`` check left 5 ``tri_tag`` outputs, 9 SRAM inputs and 4,877
registers unproven, with 48 RTL and 38 netlist registers unpaired, and its
worst setup path started at an unnamed flop (``_130433_``). Its
``points.txt`` and the synthesis log gave two causes, both in synthesis:

- ``opt_dff`` after flattening turned registers that only ever load a
  constant (``tri_tag`` bits, ``axi_arsize[2]``'s output register) into tie
  cells. The RTL's registers start at a random value, so the outputs
  differed until the first load.
- ``memory_dff`` absorbed address registers (``queue_head`` among them) into
  the memories' read ports and left copies under generated names, which had
  no partner in the RTL. The rest of the 4,877 followed from those.

``flow/synth.tcl`` now runs the generic steps one by one, with ``-keepdc`` on
every ``opt`` and ``wreduce``, ``memory -nordff`` and no state-machine
recoding, and renames each flop with a ``_reg`` suffix before and after
flattening. The netlist has 81,568 cells (run 5: 79,569) and 20,946 flops,
every one of them named after its RTL register. Sign-off's ``rtl`` check on
the synthesised netlist, in a database from the floorplan, then proved all of
it:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 126 s
           fail pending/*: nothing fails under the pending row mfe:rtl: remove the row
           note: compared only with scan_en = 0

   ports: the same port bits as the RTL
   outputs: 521 of 521 outputs proved equal to the RTL
   registers: 20946 of 20946 registers' next states proved equal to the RTL
   clocks: 20946 of 20946 registers' clocks and edges proved equal to the RTL
   resets: 20946 of 20946 registers' resets and sets proved equal to the RTL
   macros: 1682 of 1682 macro inputs proved equal to the RTL

The ``mfe:rtl`` pending row was removed. No difference between the RTL and
the netlist was found, so no RTL change was needed.

Outline
-------

The floorplan used to size the core from the synthesised area at 46%. Since
the outline is now fixed, the stage takes the core of 167.940 x 224.100 um
as a number and stops if the die is not 170.100 x 227.352 um. Run 6's
netlist fills it to 46.73%.

Tie cells
---------

Run 5's one TIEHI drove 515 loads across the block, at 404 ps of slew.
Global placement now first gives every tie load its own TIEHI or TIELO with
``repair_tie_fanout``. Done at the floorplan, before the grid, the ties
stopped the M4-M5 vias of bank 4's macro grid (``PSM-0069`` on VDD), so the
split runs after the grid:

.. code-block:: text

   PLACE split: 1124 tie cells, largest fan-out 1, longest span 32.6 um
   PLACE 1124 tie cells, largest fan-out 1, longest span 35.7 um

Scan steps
----------

Run 5 had 112 SI pins over 320 ps of slew at SS and 19 hold misses at FF,
all on QN-to-SI steps. The reordering grouped each chain's flops by clock
leaf but joined the leaves in the order of their mean chain position, so
that consecutive leaves could lie across the block. It now walks from the
chain's head to the nearest leaf not yet taken, and inside a leaf from flop
to nearest flop. A step still longer than 20 um gets a BUFx2 beside its
source flop, and ``repair_design`` after the reordering keeps a fifth of the
slew and capacitance limits in hand:

.. code-block:: text

   CTS scan steps 20924, median 1.7 um, longest 141.4 um, 141 over 20 um on a buffer of their own
   CTS chains reordered by leaf: 20932 flops, changes of leaf along the chains 14988 before and 2852 after; 1876 unloaded buffers removed

Layers and the global route
---------------------------

Run 5's global route used 46.5% of M2 and 58.8% of M3 but 13.3% of M6 and
15.2% of M7, and its detailed route took 2 h 32 min from 35,527 first-pass
markers. The reservations went from 50% on M2 and M3 and 20% above to 65%
on M2, 60% on M3, 35% on M4 and 10% on M5 to M7. Usage is of the capacity
left after the reservation, so the table also gives the demand against run
5's capacity:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 5 usage
     - Run 6 usage
     - Run 6 demand on run 5's capacity
   * - M2
     - 46.5%
     - 53.0%
     - 37%
   * - M3
     - 58.8%
     - 62.1%
     - 50%
   * - M4
     - 31.7%
     - 40.9%
     - 33%
   * - M5
     - 39.0%
     - 39.1%
     - 44%
   * - M6
     - 13.3%
     - 17.4%
     - 20%
   * - M7
     - 15.2%
     - 11.5%
     - 13%

The global route had no overflow on any layer, and demand moved from M2 and
M3 to M5 and M6.

Repair on the global route now runs inside the incremental route, and a
second round follows once the first round's cells are legalised and routed.
The first round's own estimate ended at +10.1 ps of setup, but the legalised
and routed design read -29.1 ps. The second round took it back:

.. code-block:: text

   ROUTE slow after global route: setup WNS -32.3 ps, TNS -225.6 ps, hold WNS 5.3 ps, TNS 0.0 ps
   ROUTE fast after global route: setup WNS 181.2 ps, TNS 0.0 ps, hold WNS -10.8 ps, TNS -61.0 ps
   ROUTE slow after the first repair: setup WNS -29.1 ps, TNS -68.3 ps, hold WNS 11.4 ps, TNS 0.0 ps
   ROUTE fast after the first repair: setup WNS 169.6 ps, TNS 0.0 ps, hold WNS -0.3 ps, TNS -0.6 ps
   ROUTE repair on the global route added 843 cells in 527 s
   ROUTE slow after repair: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 13.6 ps, TNS 0.0 ps
   ROUTE fast after repair: setup WNS 190.7 ps, TNS 0.0 ps, hold WNS 3.7 ps, TNS 0.0 ps

Setup into the packer's row register
------------------------------------

Run 5's six worst endpoints were ``u_index_pack.row_data`` bits, from an
unnamed flop. With names, run 6's worst path before repair on the global
route is the same one, from ``u_index_pack.queue_head[0]_reg`` to
``u_index_pack.row_data[158]_reg`` (-32.3 ps). It has 16 cells, including a
77-load buffer tree on the decoded queue head, and its capture clock, on the
packer's gated row branch, arrives 69 ps before the launch clock on the
ungated tree. After the two repair rounds on the global route no endpoint
misses (+10.4 ps at SS), so the RTL and the packer's placement were left as
they are.

Detailed route
--------------

The router ended with no marker after five passes, in 7,965 s at eight
threads (run 5: 9,133 s over eight passes), with a peak of 37.7 GB (run 5:
38.2 GB). The first pass left 9% fewer markers than run 5's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32263.   (first pass, 33 min; run 5: 35,527)
   [INFO DRT-0199]   Number of violations = 3957.    (48 min; run 5: 5,025)
   [INFO DRT-0199]   Number of violations = 2602.    (29 min; run 5: 3,741)
   [INFO DRT-0199]   Number of violations = 13.      (15 min)
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE detailed route took 7965 s on 8 threads
   ROUTE 0 router markers

Both the first-pass markers and the route time fell, so the layer
reservations stay. The gain is modest: the second pass still took 48
minutes, as in run 5. Where its markers lie was not examined.

ECO
---

Run 5's routed database was lost with its machine, so the ECO stage was
first shown on run 6's own routed database, with the machine to itself. The
routed SPEF comes from a session of its own (``flow/extract.tcl``), and the
ECO reads it at the slow, typical and fast corners:

.. code-block:: text

   ECO slow routed: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps
   ECO typ routed: setup WNS 143.2 ps, TNS 0.0 ps, hold WNS 1.1 ps, TNS 0.0 ps
   ECO fast routed: setup WNS 197.4 ps, TNS 0.0 ps, hold WNS -3.1 ps, TNS -23.3 ps
   ECO routed: 0 slew and capacitance violations
   ECO routed: 1161 port registers at SS, from -41.1 ps (u_r_in.input_beat_q[310]_reg) to +16.6 ps (u_cfg.response_data[29]_reg) of their clock's mean

The tie split and the short, buffered scan steps left no slew or
capacitance violation on the routed design (run 5: 97 in the ECO, 114 pins
at sign-off). Hold at FF missed by 3.1 ps, on QN-to-SI steps.

Three tries were needed to make the stage work:

- The first loaded both modes' SDCs in one session, each mode with scenes of
  its own. The functional scenes came out unconstrained (infinite slack),
  and a test that read the SDCs one after the other stopped on the second
  one's port delays, which clash with the reference pins of the first's. The
  stage now reads the functional SDC with ``scan_en`` free, as the earlier
  stages do, so that the shift steps are timed for hold with the functional
  paths. It was stopped before its route.
- The second buffered the clock pins of eleven port registers more than
  20 ps early (``u_r_in.input_beat_q[310]_reg`` and ten ``tri_data`` bits),
  repaired hold, and changed 103 cells and 199 nets. Its detailed route
  stopped 27 minutes into the first pass, with 1,137 markers and 41.8 GB in
  use, on ``[ERROR DRT-1231] Pin u_index_pack.window_high\[213\]_reg/SE does
  not have access point``, a pin that the repair had not touched. The
  retry looked for net names in the message, which names a pin, and gave
  up.
- The third takes the named pin's net, destroys its wires and routes again.
  It stopped on the same pin 27 minutes in. The pin's net, ``net17685``, is
  a branch of the ``scan_en`` tree with 27 SE pins. A later run of the
  ECO's edits alone, stopped before the route, showed that the repair
  touched neither that net nor any of its cells, and that none of the 103
  new or changed cells lies within 3 um of the flop: the error comes on an
  untouched net, away from the edits. With its wires destroyed, the
  second route of the same session began from 7,882 markers at 30% of its
  first pass and had 18,550 at 80%, at 39 GB, when it was stopped: it could
  not have finished, and left time for the sign-off, inside the session.

So run 6 went to the finish stage with the ECO's repair off
(``make ... ECO_REPAIR=0``), as run 5 did, and to a full sign-off on its
routed database. The Makefile's default is now ``ECO_REPAIR=0``, so that a
clean ``make signoff`` repeats this run. The ECO stage's repair is shown to find the misses and to
edit the design, but not yet to route the edits. Two causes remain open for
the next try. The router re-derives pin access for the whole design in the
ECO session and fails on a pin that the first route reached, and a second
route in the same session starts from a far worse state than the first.
The ECO's route is also a whole first pass of 27 minutes for 199 nets. A
scratch try wrote the edited database and routed it in a session of its
own, as the detailed-route stage does: it stopped on the same pin at the
same point (1,137 markers at 80% of the first pass), so the error follows
from the edited database, not from the session. The next steps are to find
what in the edited database takes that pin's access away (the incremental
global route's guides are the first suspect, since the placement near the
pin is unchanged) and to leave a larger hold margin at the global route so
that the ECO has less to do.

Sign-off
--------

``make signoff THREADS=8 ECO_REPAIR=0`` ran the views and then the sign-off
command with ``--record`` beside our own scripts, on run 6's final database
(commit ec80c14, with the mfe:clocks and mfe:electrical rows still in
``signoff/pending``):

.. code-block:: text

   SIGNOFF FAIL mfe (not signed off): 25 passed; failed: structure, clocks, electrical; open: slack; not applicable: frozen, antenna, levels, faults, record
   FAIL  structure    6 of 7 items passed, 50 s
           fail listed: 6 [[allow]] names that match no finding: constant_output axi_araddr[0], ... and 1 more
   FAIL  electrical   13 of 14 items passed, 760 s
           fail pending/*: nothing fails under the pending row mfe:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 764 s
           fail hold/func/FF: -0.003174 ns (at least 0), u_cull.g_pipe[0].u_pipe.u_fma.s1_rows[4][12]_reg/QN to u_tri_pack.skid_1[139]_reg/SI; 14 of 41931 endpoints miss, by 0.02475 ns in all
           fail hold/shift/FF: the same 14 endpoints
   FAIL  clocks       16 of 17 items passed, 1884 s
           fail pending/*: nothing fails under the pending row mfe:clocks: remove the row
   PASS  rtl          6 of 6 items passed, 442 s
   PASS  equiv, gatesim, lvs, drc, ir, power, grid, routing, macros, placement, crossings, sdc, constrained, exceptions, corners, parasitics, mutants, bench, coverage, design, size, goals, rebuilt, lock

Against run 5, the final netlist is now proved equal to the RTL, slew and
capacitance pass, and setup passes. What is left is hold at FF by 3.2 ps on
14 QN-to-SI steps, which the ECO's repair found and fixed but could not
route. The structure failure is ours: keeping the constant-loading
registers took ``axi_araddr[4:0]`` and ``axi_arsize[2]`` off the list of
constant outputs, and ``[[allow]]`` still named them. They were removed, and
``signoff run ... --only structure`` then passed (7 of 7). The two rows with
nothing under them were removed as well, so that the same database now
stands with ``mfe:slack`` alone open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 5
     - Run 6
   * - Setup at SS
     - -11.4 ps
     - +19.0 ps
   * - Hold at FF, TT, SS
     - -8.5, -3.9 ps, met
     - -3.2 ps (14 endpoints), +0.7 ps, +7.1 ps
   * - Slew and capacitance
     - 114 pins over 320 ps
     - pass
   * - Final netlist against the RTL
     - 5 outputs, 9 SRAM inputs, 4,877 registers unproven
     - all proved
   * - Port registers against the mean (port_skew_ns)
     - not recorded
     - 36.7 ps, within sign-off's bound
   * - Static IR drop
     - 2.76%
     - 2.76% (19.4 mV)
   * - Power on the workload
     - 99.8 mW
     - 100.4 mW (80.8 mW of it the macros' stated figures)
   * - Cell area
     - 15,888 um2
     - 16,385.6 um2 (102,768 cells)
   * - Wire length
     - 904,010 um
     - 859,208 um

Our own scripts on the final design all passed: the four-state run on the
RTL and the netlist, both latencies on the netlist (fill 3 cycles against 4,
pair 3 to 8 against 8), the SLVT share (748 of 102,768 cells, 0.73%), the
shift of all eight chains (chain lengths 2,978 or 2,979 and 81) with the bad
case failing, and the 48 floorplan and scan checks. The triangle rate is
1.616 a cycle in sign-off's bench, and every run of it, the workload among
them, passes on the final netlist in ``gatesim``.

Port registers against the mean
-------------------------------

Our ECO stage reads the routed port registers from -41.1 to +16.6 ps of the
mean at SS, and sign-off's ``port_skew_ns`` is 36.7 ps. The clocks check
passes at every corner with it, so its bound for this clock (5% of the
period, or 30 ps, in ``signoff help timing``) is wider than the 30 ps that
the README had given. The ECO's buffer for registers more than 20 ps early
stays, to keep the spread inside 30 ps when the ECO is routed.

Time and memory
---------------

Run 6 was made stage by stage from an empty ``build/``, with one failed
power-grid stage and one repeated global route on the way, so no single
``make signoff`` time exists for it. The stages that make a clean run took:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis to the clock tree
     - about 25 min
     - not measured
   * - Global route with its two repair rounds
     - 10 min
     - not measured
   * - Detailed route
     - 2 h 13 min (7,965 s)
     - 37.7 GB (router's figure)
   * - Extraction and the ECO, repair off
     - 3 min 23 s with the extraction
     - 4.5 GB
   * - Finish
     - 2 min 46 s
     - 3.8 GB
   * - Views, SDCs and read-back
     - 14 min 48 s
     - 2.9 GB
   * - Sign-off command, our scripts beside it
     - 40 min
     - not measured

That is about 3 h 50 min at eight threads. The ECO with its repair on took
40 minutes and 43.3 GB before its route stopped; a route that finishes would
add at least its first pass again. From now on every stage appends its time
and peak memory to ``build/mfe/logs/stage_times.txt``.

The test command (``bash .ci/run``) passed in a fresh clone of commit
f309d11 with an empty ``HOME``, in 14 minutes: ``4 passed, 0 failed``.

What was not done
-----------------

- The ECO's repair was not routed, so hold at FF stays open. A Vt swap of
  the launching flops, tried in a scratch session on the routed SPEF, took
  hold at FF only from -3.1 to -2.9 ps, and was not kept.
- No full sign-off was run after the ``[[allow]]`` and pending changes; only
  the structure check was.
- The release was not made.
