Trial synthesis
===============

The first synthesis of the full design, with every unit and all ten macros,
gave far more cells than the plan's estimate of 48,000.

.. code-block:: text

   99364 1.85E+04 cells
   18544  5407.43 DFFHQNx1_ASAP7_75t_L
    1992   348.52 AO222x2_ASAP7_75t_L
    5687   580.415 OA21x2_ASAP7_75t_L
    2150   313.47 OA22x2_ASAP7_75t_L

Two causes were found in the netlist and the unit reports. First, the plan
counted about 8,000 flops of storage and left out the skid buffers of four
ports (520 and 424 bits wide), the ID table (1,888 flops), the list buffer and
the cull pipes' records, which together come to 18,544. Second, ASAP7 has no
flop with an enable, so each register that holds its value paid an enable
multiplexer, about 20,000 AO and OA cells in all.

The fix was to clock gate every wide holding register through
``mfe_clock_gate`` (one gate for each group with one enable) and to load the R
input register on every edge. Port registers were left ungated. The same pass
doubled the gather list buffer for throughput, which added 2,050 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (ab7fc94)
     - Run 2 (fe601e7)
   * - Cells after synthesis
     - 99,364
     - 79,579
   * - Flops
     - 18,544
     - 20,609
   * - Standard-cell area (um2)
     - 13,623.9
     - 12,313.5
   * - Core at 46% (um)
     - 174.2 x 232.2
     - 167.9 x 224.1

The design stays well above the plan's 48,000 cells. It is within the limits'
96,000, and the outline is computed from the synthesised netlist, so the die
follows the real area.
