First clock tree and route
==========================

Run 3 stitched the scan chains, built the clock trees and routed the placed
design of run 2 (``make stitch cts route``). It was stopped in detailed
routing, so there is no routed database, GDS or sign-off run of the layout
yet. The stitched database came from the placement of 05:53, whose netlist
was synthesised before the last connection fix of commit 791e61d
(``last_pair_event``); the figures below are therefore from a netlist that
differs from the frozen RTL in that one net, and must be taken again.

Stitching put 20,511 flops on ``clk`` into seven chains (2,930 or 2,931 each)
and the 83 flops on ``pclk`` into chain 7, with the 14 synchroniser flops on
none. ``scan_en`` drove 20,759 pins unbuffered and now has a tree of 843
buffers. The scan shift simulation (``tests/scan/``, Icarus, about 15
minutes) measured every chain at its expected length and polarity on the
stitched and the post-tree netlists, and failed on chain 3 alone with the
committed bad case, which takes one flop out of it.

.. code-block:: text

   CTS slow: setup WNS -1.5 ps, TNS -1.8 ps, hold WNS -72.7 ps, TNS -39723.1 ps
   CTS fast: setup WNS 128.1 ps, TNS 0.0 ps, hold WNS -71.0 ps, TNS -68899.5 ps
   ROUTE slow after global route: setup WNS -61.8 ps, TNS -10992.5 ps, hold WNS -72.7 ps
   ROUTE fast after global route: setup WNS 180.9 ps, TNS 0.0 ps, hold WNS -125.7 ps
   [INFO DRT-0199]   Number of violations = 39421.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` latency at SS
     - 405 to 533 ps, skew 128 ps (latest: the index SRAM)
   * - Hold buffers
     - 14,282
   * - Clock-pin slew at SS
     - up to 111 ps, 5 pins over the 60 ps of sign-off (read at SS only)
   * - Worst port register from the mean
     - 26.3 ps (limit 30)
   * - Global-route overflow
     - 0 (adjustments 0.30 on M2 and M3, 0.20 on M4 to M7)
   * - Detailed route
     - 39,421 violations after the first pass (28 minutes), 30,435 at 30% of
       the second; 40.5 GB of 47

Diagnosis so far:

- The tree builder left the clock-gated branches about 100 ps apart. A
  balancing step with delay buffers ahead of the early branches brought them
  within 30 ps. The hold misses that remain are mostly on the index SRAM's
  write data: its clock pin is 31 um from the nearest leaf and it needs 50 ps
  of hold, so it needs a clock buffer of its own beside the pin.
- The router found no path to about a dozen north pins on the top track of M4
  and M6. ``route.tcl`` moves the 102 north pins down one track as a
  workaround; this belongs in the floorplan.
- Timing repair after global routing failed with GRT-0229 inside incremental
  routing and is not in the flow yet, so setup is 61.8 ps short there.
- Detailed routing of about 100,000 cells and 131,520 fill and decap cells
  needs more than an hour and nearly all the memory at eight threads.

What did not run: finish on a routed database, SPEF, power, IR drop, DRC,
LVS, and the full sign-off.
