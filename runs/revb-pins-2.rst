Revision B pins against revision A, current outline
===================================================

The floorplan check at the end of ``make VARIANT=revb place`` in revb-grt-4's blockage try (``build/revb_p5``, the flow of commit eced124 with the blockage edit, which moves no pin) compared revision B's placed database with the floorplan of revision A that reva-route-7 and the clean-checkout run share (``build/reva/results/2_floorplan.odb``).
Revision B's die is 2753.76 x 1632.96 um, 86.94 um lower than revision A's, where revb-pins-1 had 2760.96 x 1636.74 um on an earlier outline.

.. code-block:: text

   group    compared differing  worst um  first difference
   west           26         0     0.000
   south         143         0     0.000
   east           49         0     0.000
   north          59         0     0.000
   supply         72         0     0.000
   245 passed, 0 failed; die 2753.76 x 1632.96 um, cells 1292439 um2, utilization 55.11%

Every signal pin on the west, south and east edges keeps its position, layer and size, the north pins keep their order, x position and size, and the 36 supply strap pairs keep their layer, width and x position.
The comparison's failure on a moved pin, on swapped north pins and on a narrowed strap is shown by ``make test-floorplan`` (runs/checks-1.rst).
Revision B has no routed database, so the comparison has not run on one.
