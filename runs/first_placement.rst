First placement
===============

Run 2 took the RTL of commit 791e61d through synthesis, floorplan, power grid,
scan flop replacement and placement with repair at SS (``make place``).

.. code-block:: text

   FLOORPLAN core 167.940 x 224.100 um (37635.4 um2, 45.96%), die 170.100 x 227.352 um
   PLACE cells 84549, SLVT 61 (0.1%)
   PLACE setup WNS 3.3 ps, TNS 0.0 ps

.. image:: place.png

Setup meets the period with 3.3 ps to spare, well inside the bar of about
-47 ps at placement. The worst paths are in the gather unit's grouping ring.
Shift mode has 210 ps of slack.

What is still open after this run:

- Hold is not repaired, since there is no clock tree yet: -8.3 ps worst and
  -5.5 ns in total, from inputs with a minimum delay of 0 into the port
  registers.
- The ``scan_en`` net drives all 20,595 scan flops unbuffered (a slew of
  176 ns in the electrical report), because stitching and its buffering come
  after placement.
- Signals use M2 to M7, since M1 holds the cell pins and rails.
- IR drop was not analysed; the grid passed connectivity only.
