Number of cull pipes
====================

``CULL_PIPES`` was set from the cell counts and the workload run. Each pipe
costs about 9,400 cells (``mfe_cull`` with two pipes synthesises to 18,818).
The count that comes nearest 48,000 placed cells is one, but one pipe tests a
meshlet every 32 cycles, and with 40% culled the sustained workload then
needs 53 cycles of cull for each surviving meshlet of 70 triangles.

The workload run was repeated at each count, on the RTL of commit c308632,
with a copy of ``mfe`` whose default parameter was changed:

.. list-table::
   :header-rows: 1

   * - ``CULL_PIPES``
     - Cycles
     - Triangles a cycle
   * - 1
     - 2,287
     - 1.179
   * - 2
     - 1,668
     - 1.616
   * - 3
     - 1,652
     - 1.632

One pipe misses the requirement of 1.5, and a third gains 1%, so the design
uses two. The size target of 48,000 cells is not met by any count and stays
open.
