Integration notes
=================

These notes are for the GPU top-level owner, who places twelve instances of
Groton-MFE, one in each graphics processing cluster, between the cluster's L1
on the west and primitive setup on the east. The ports and registers are
specified in the interface note, and the block's structure in the design
specification.

These notes are for release 1.2 (run record *Ninth route*, run 12): the
views come from that run's final database, and figures marked *run 12* are
from it. Release 1.1's figures (run 11) are in the run record *Eighth
route*; where a figure of 1.1 changed, the table gives both. The one figure
marked *run 6* comes from the run record *Fourth route*. Release 1.2 changed
the RTL but no port, pin, budget or outline. The LEF's pins are those of
releases 1.0 and 1.1, and its blanket obstruction on every layer starts at
y = 1.021 um instead of 0.229 um.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database, then reads every one of them back and fails on any difference.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Contents
   * - Layout
     - ``mfe.gds``
     - The final layout with the standard cells merged in. The SRAM and
       register-file macros are empty cells of their own names, because the
       kit has no layout for them.
   * - Abstract
     - ``mfe.lef``
     - One block macro of 170.100 x 227.352 um, signal pins on M4 and M6,
       supply pins on M9, and obstructions over the whole block on M1 to M9
   * - Netlist
     - ``mfe.v``
     - The final netlist with scan, without taps and fill
   * - Timing models
     - ``mfe_ss.lib``, ``mfe_ff.lib``
     - Functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each
       written in a session that loaded only its corner
   * - Parasitics
     - ``mfe_ss.spef``, ``mfe_ff.spef``
     - Extracted from the final layout. The kit has one set of extraction
       rules, so the two files are equal.
   * - Constraints
     - ``mfe_func_ss.sdc``, ``mfe_func_ff.sdc``, ``mfe_shift_ss.sdc``,
       ``mfe_shift_ff.sdc``
     - Each mode at each corner, with every port budget as a plain number
   * - Pin order
     - ``mfe.pins``
     - Edge, layer and centre of every signal pin, in order along each edge

The views are read in three ways:

- At the top with the abstract, read ``mfe.lef`` and the corner's Liberty.
  The Liberty was written without the SDC's port driver (BUFx4_ASAP7_75t_R),
  because the timing model would otherwise count that driver's delay into
  every arc. The top times its own driver of each pin.
- For flat timing at the top, read ``mfe.v`` once and ``mfe_ss.spef`` or
  ``mfe_ff.spef`` for each instance with ``read_spef -path``.
- For the block alone, read the kit's cell Liberty of the corner with the
  two macro views, ``mfe.v``, the corner's SPEF and one of the four SDCs, in
  one session for each mode and corner. ``make views`` does exactly this in a
  fresh ``sta`` session, and requires the setup and hold slack at every port
  to equal that of our source constraints to within 0.01 ps.

Pins
----

Every signal pin is a stub 0.240 um long, on M4 (0.024 um wide) or M6
(0.032 um wide), and the layers alternate along each edge. West and east pins
touch the die edge. North pins lie one track below the top track of their
layer, under an M5 or M7 track, so that they are reached from above. Each bus
is contiguous and runs from its high bit, so the cluster can route it as a
bundle.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 14 16

   * - Edge
     - Order
     - Pins
     - Pitch
     - Direction
   * - West
     - ``wi_valid``, ``wi_ready``, ``wi_data``, the AR channel, then
       ``axi_rvalid``, ``axi_rready``, ``axi_rlast``, ``axi_rid``,
       ``axi_rresp``, ``axi_rdata``
     - 650
     - 0.334 um
     - north to south
   * - East
     - ``tri_valid``, ``tri_ready``, ``tri_tag``, ``tri_data``
     - 426
     - 0.510 um
     - north to south
   * - North
     - ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``pclk``,
       ``preset_n``, the APB controls, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``scan_out``
     - 102
     - 1.570 um
     - west to east

Each line of ``mfe.pins`` holds the edge, the layer, the centre in um and the
port, in this order. The positions are read back from the final layout, and
``make views`` checks them against the floorplan's plan, the LEF and the pin
shapes of the GDS.

Clocks
------

``clk`` (941 ps) and ``pclk`` (10 ns) are unrelated, and the block expects no
phase relation between them. The top must balance ``clk`` so that the block's
port registers are clocked together with the registers at the other end of
each link, because the port budgets assume it.

The insertion delay runs from the clock pin to the registers. The Liberty
views give it as the clock pin's minimum and maximum clock-tree path, without
a driver on the pin. Each SDC states the mean arrival at the registers with
BUFx4_ASAP7_75t_R driving the pin, and the late and early arrival at the
register nearest that mean. Sign-off holds the port registers within 5% of
the period of the mean at every corner (47.05 ps for ``clk``); in run 12 the
farthest is 21.6 ps from it at SS by sign-off's reading (34.4 ps in run 11).

The Liberty insertion below is the range over the rising and falling edges
that ``make views`` reads back from the views. It spans every clock pin
inside the block, the macros' among them, which the clock tree clocks ahead
of the registers (the SRAM write clocks by up to 130 ps at SS) so that the
macros' inputs keep their setup; the port budgets count from the SDCs' mean
arrival, not from this range. Release 1.0's table gave the falling edge's minimum (396.7 ps at SS), where
the read-back's range starts at the rising edge's 356.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk``, mean arrival at the registers (functional SDC)
     - 411.8 ps
     - 248.9 ps
     - run 12, final database, extracted (run 11: 420.0 and 252.7 ps)
   * - ``clk``, mean arrival at the registers (shift SDC)
     - 412.2 ps
     - 250.8 ps
     - run 12, final database, extracted (run 11: 414.8 and 252.3 ps)
   * - ``clk``, insertion in the Liberty views
     - 312.6 to 526.5 ps
     - 188.1 to 314.3 ps
     - run 12, final views, read back by ``make views`` (run 11: 332.4 to
       545.7 and 198.8 to 316.2 ps)
   * - ``pclk``, mean arrival at the registers
     - 89.8 ps
     - 54.3 ps
     - run 12, final database, extracted (run 11: 90.8 and 54.3 ps)
   * - ``pclk``, insertion in the Liberty views
     - 68.2 to 81.2 ps
     - 41.7 to 52.2 ps
     - run 12, final views, read back by ``make views`` (run 11: 65.5 to
       82.7 and 40.6 to 53.6 ps)
   * - Port registers off the mean
     - -11.6 to +24.4 ps
     - not recorded
     - run 12, routed, our ECO stage (run 11: -38.7 to +27.5 ps)

Run 12's final database is its routed one, with the ECO's repair off. Its
1,162 port registers lie from 11.6 ps ahead of the mean to 24.4 ps after it
at SS by our ECO stage's reading, and within 21.6 ps by sign-off's, inside
sign-off's bound.

Port budgets
------------

A budget is the time that the outside may take, counted from the mean clock
arrival at the block's registers, which the port registers follow to within
21.6 ps in run 12. An input may arrive up to its budget
after that arrival, and an output is captured no earlier than its budget
before the next one. Every minimum is 0, so an input must hold until the mean
arrival, and an output changes no earlier than it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 13 27

   * - Interface
     - Inputs and outputs
     - Clock
     - Budget in, out
   * - Work items
     - ``wi_valid``, ``wi_data``; ``wi_ready``
     - ``clk``
     - 380 ps, 380 ps
   * - AXI read master
     - ``axi_arready`` and the R channel; ``axi_rready`` and the AR channel
     - ``clk``
     - 470 ps, 420 ps
   * - Triangles
     - ``tri_ready``; ``tri_valid``, ``tri_data``, ``tri_tag``
     - ``clk``
     - 400 ps, 520 ps
   * - APB
     - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``; ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4 ns, 4 ns
   * - Scan, functional mode
     - ``scan_in[6:0]``; ``scan_out[6:0]``
     - ``clk``
     - 380 ps, 380 ps
   * - Scan, functional mode
     - ``scan_in[7]``; ``scan_out[7]``
     - ``pclk``
     - 4 ns, 4 ns
   * - Shift mode
     - every port, on the clock of its interface or chain
     - both
     - 4 ns, 4 ns
   * - Resets
     - ``rst_n``, ``preset_n``
     - own clock
     - at most 941 ps to the synchronisers, no hold

The mean arrival moves with the corner, and with the mode too, since the
timer clocks no register behind a clock gate whose test enable is held high
in shift mode. We therefore write one SDC for each mode and corner, with the
budgets already added to the arrival of that mode and corner. Each analysis
view of an integration flow binds one constraint file to one mode and one
corner, so four files cost the top-level owner nothing, and each is exact. A
single file for each mode would be exact at one corner only, and wrong at the
other by the difference between the corners' insertion delays, which is a
large part of a 380 ps budget. Each file says in its port-budget section what
the budgets count from, and gives the mean arrival and the reference
register's late and early arrival of its corner. A -max delay is the budget
plus the late arrival for an input, or the budget less it for an output, and
a -min delay the same with the early arrival, because the timer takes the
reference register's clock so.

Resets
------

``rst_n`` and ``preset_n`` are asynchronous and active low. Each is
synchronised inside the block for assertion and release, so the ports close
and open only at clock edges.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low
     - Requirements
   * - ``rst_n``
     - 40 ns
     - The read port of the cluster's L1 must be reset with it, because the
       block forgets every outstanding read in a main reset and a late beat
       would be taken for a new read. ``pclk`` runs at 10 ns. It may stop
       while no APB access is in progress, but it must run throughout every
       ``rst_n`` pulse.
   * - ``preset_n``
     - 40 ns
     - Nothing outside the block needs to be reset with it

The 40 ns cover each synchroniser in its own domain and the copy of each
reset in the other domain, four cycles of ``pclk``. Task dispatch and
primitive setup need not be reset with the block. Work items and pairs in
flight at a main reset are discarded, and the block accepts nothing until
``CTRL.ENABLE`` is written again.

Routing layers and power
------------------------

The block owns M1 to M7 over its whole area. Signals route on M2 to M7 and
clocks on M4 to M7, and M1 carries the cell pins and rails. M8 (horizontal)
and M9 (vertical) carry only the block's power grid, as straps 1.6 um wide
with one of each net every 5.4 um. The LEF obstructs M1 to M9, so the top
must not route over the block.

The supply pins are the M9 straps of VDD and VSS, which run over the height of
the core (31 of each net in runs 8, 11 and 12). The top's grid joins them on M9.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, run 12
     - VDD
     - VSS
     - Note
   * - Static drop inside the block
     - 2.76% (19.4 mV)
     - 2.38% (16.7 mV)
     - worst at banks 3 and 7
   * - Share of the 3% for each rail
     - 92%
     - 79%
     -
   * - Left for the top's grid and bumps
     - 0.24 points (1.7 mV)
     - 0.62 points (4.3 mV)
     -
   * - Power on the sustained workload
     - 100.5 mW
     -
     - typical corner, 80.8 mW of it in the macros (run 11: 100.3 mW)

The drop was measured with ideal supplies at every M9 pin shape, so the
top's grid and bumps add their own drop to it. The requirement's 3% is for
each rail from bump to cell, so the block's share leaves the top very
little; runs 8 and 11 gave the same drop on VDD at the precision shown. The power includes
the specification's 4.0 mW for each fakeram7_64x256 and 2.5 mW for each
vertex bank on top of their Liberty power.

Test
----

Full scan, with seven chains on ``clk`` and one on ``pclk``. ``scan_en`` high
selects shift, at 100 MHz on both clocks. Clock gates are transparent while
``scan_en`` is high, and the synchroniser flops are on no chain. The scan
flops have only an inverted output, so a chain of odd length inverts its
data. Each ``scan_out`` is gated by ``scan_en`` and is low in functional
operation.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chain
     - Clock
     - In
     - Out
     - Length, runs 8 and 11
   * - 0 to 6
     - ``clk``
     - ``scan_in[0]`` to ``[6]``
     - ``scan_out[0]`` to ``[6]``
     - 2978, 2979, 2979, 2978, 2979, 2979, 2979
   * - 7
     - ``pclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 81

The chains are stitched by location after placement and ordered again by
clock leaf after the tree. ``build/mfe/7_scan_chains.txt`` lists each
chain's flops from ``scan_in`` to ``scan_out``.

Estimates and margins
---------------------

The SRAM and register-file views are typical only, and carry a 10% derate at
every corner. Setup and hold of the paths through the macros, the power and
the static drop rest on them and are estimates. The timing models' port arcs
do not, since every port path ends or starts at a flip-flop.

Flat timing at the top sees hold inside a block a few picoseconds worse than
the block alone, so the block should leave the top a hold margin. Run 12
leaves +9.1 ps at FF (``u_r_in.input_beat_q[2]_reg`` to
``u_r_in.entry[1].beat_q[2]_reg``, a D pin), +17.6 ps at TT and +28.6 ps at
SS, in both modes, on top of the 8 ps hold uncertainty of the block's
constraints (release 1.1: +11.7, +20.2 and +23.1 ps). The D pins, input-port
paths and macro inputs were repaired to 25 ps at the global route and the
scan steps to 15 ps. The top should still time hold flat across the
instances at FF and repair what it finds at the top, where it knows the
clock skew between the instances. Setup at SS leaves +3.8 ps (release 1.1:
+29.6 ps), on input-port paths from ``axi_rdata`` that carry hold cells for
the fast corner, so the top must give those inputs their full budget.
