Integration notes
=================

These notes are for the GPU top-level owner who places the twelve instances
of Groton-MFE, one in each graphics processing cluster. The ports and
registers are specified in the interface note, and the block's structure in
the design specification.

Views
-----

``make views`` writes the hand-off views under ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``mfe.gds``
   * - Abstract
     - ``mfe.lef`` (pins on M4 and M6, supply pins on M9, obstructions on M1
       to M9)
   * - Netlist
     - ``mfe.v`` (the final netlist, with scan)
   * - Timing models
     - ``mfe_ss.lib`` and ``mfe_ff.lib``, each written in a session with one
       corner loaded
   * - Parasitics
     - ``mfe_ss.spef`` and ``mfe_ff.spef``
   * - Constraints
     - ``mfe.func.sdc`` and ``mfe.shift.sdc``
   * - Pin order
     - ``mfe.pins`` (edge, layer and position of every pin, in order)

Figures that rest on the SRAM and register-file views are estimates, because
those views are typical only. They carry a 10% derate in every corner.

Placement and pins
------------------

The block is one flat macro, 4:3 and taller than wide. The L1 must sit to its
west, and primitive setup to its east. APB, clocks, resets and scan enter at
the north edge. The pins of each bus are contiguous and in bit order, so the
cluster can route them as a bundle. The block uses M1 to M7 for signals, so
the top may route over it only on M8 and M9, where the block's own power
straps run.

Clocks and resets
-----------------

``clk`` (941 ps) and ``pclk`` (10 ns) are unrelated, and the block expects no
phase relation between them. The top must balance ``clk`` to the block's pin
so that the port budgets of the limits hold against the mean clock arrival
inside the block, which the timing models report.

``rst_n`` and ``preset_n`` are asynchronous inputs. Each is synchronised
inside the block for assertion and release, so the ports close and open only
at clock edges. Each must be held low for at least 40 ns. ``rst_n`` must also
reset the L1's read port of the same cluster, because the block forgets every
outstanding read in a main reset and a late beat would be taken for a new
read. Task dispatch and primitive setup need not be reset with the block:
work items and pairs in flight at a main reset are discarded, and the block
accepts nothing until ``CTRL.ENABLE`` is written again.

Power
-----

The supply pins are VDD and VSS straps on M9, 1.6 um wide and running
north to south, with a strap of each net every 5.4 um. The block was checked
for static IR drop with its own grid fed at its M9 pins. The requirement allows 3% per rail
in all, and the block's own share is what it measures here. The top's grid
and bumps add their drop on top of it.

Test
----

Full scan, with seven chains on ``clk`` and one on ``pclk``. ``scan_en`` high
selects shift, at 100 MHz on both clocks. Clock gates are transparent while
``scan_en`` is high. Synchroniser flops are not on any chain. The chains are
stitched by location after placement and ordered again by clock leaf after
the clock tree; ``build/mfe/7_scan_chains.txt`` lists each chain's flops from
``scan_in`` to ``scan_out``. Every stage inverts, since the scan flops have
only an inverted output. Each ``scan_out`` is gated by ``scan_en`` and is low
in functional operation.
