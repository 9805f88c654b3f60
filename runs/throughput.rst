Sustained throughput
====================

The first integrated workload run (commit ab7fc94) gave 1.530 triangles a
cycle, above the requirement of 1.5 but with little margin.

.. code-block:: text

   case workload: 33 writes, 66 work items, 1351 pairs, 40 meshlets sent, 0 error meshlets
   FIGURE triangles_per_cycle 1.530
   FIGURE cycles 1762

The workload's survivors average 70 triangles (35 pairs), so the sequencer
needs about 35 cycles a meshlet. The gather unit took 44 cycles a meshlet at
the L1 model's 24-cycle latency, most of it waiting for vertex-index lines,
since a four-entry list buffer could not cover the latency, and the index
packer took a triangle-list beat only every third cycle. The sequencer also
left two idle cycles between meshlets.

The list buffer was doubled with its credit kept per entry, the packer takes
a beat at the edge at which its last row loads, and the sequencer reads the
next meshlet's first row ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ab7fc94)
     - After (791e61d)
   * - Gather cycles a grid-like meshlet, 24-cycle latency
     - 44.4
     - 31.5
   * - Idle sequencer cycles between meshlets
     - 2 to 3
     - 0
   * - Workload cycles
     - 1,762
     - 1,668
   * - Triangles a cycle
     - 1.530
     - 1.616

The reference model of the sequencer gives 1.855 on the same survivors, with
no start-up and an ideal front end, so the remaining gap is start-up latency
and bank conflicts in the window.
