Revision B, placement of the reva-plan-2 arrangement
====================================================

``make VARIANT=revb place`` on four threads, from the netlist of reva-plan-2, with FFT buffer 1 200 um west of the east core edge.

.. code-block:: text

   outline: die 2753.28 x 1636.74, core 2733.12 x 1614.06, keep-out 430.08, revision A height 1719.90, utilization 54.88%
   241 passed, 0 failed; die 2753.28 x 1636.74 um, cells 1291827 um2, utilization 54.86%

The floorplan check includes the pin comparison against revision A's floorplan, which passed.
The north edge moves down by 22 rows (83.16 um), the nearest whole row to 55%.
A global route of 10 rounds on ``3_place.odb`` left 550 tracks over, 506 of them on Metal5:

.. code-block:: text

   Metal2          429079        197056           45.93%             0 /  0 /  0
   Metal3          603380        307171           50.91%             3 /  0 / 18
   Metal4          648604        135535           20.90%             1 /  1 / 26
   Metal5          843542        153797           18.23%             6 /  1 / 506
   Total          2524605        793559           31.43%            10 /  2 / 550

Timing was not taken, and the clock tree was not built.
