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
