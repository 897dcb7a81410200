Revision B pins against revision A, routed
==========================================

The floorplan check in ``make signoff-revb`` of revb-route-4 compared revision B's final database (``build/revb/results/6_final.odb``, the database of signoff-revb-1) with revision A's floorplan (``build/reva/results/2_floorplan.odb``, built in the same clone from the same commit, runs/revb-route-4.rst).
``scripts/check_floorplan.py`` writes the table to ``reports/pin_compare.txt``:

.. code-block:: text

   pins against build/reva/results/2_floorplan.odb

   group    compared differing  worst um  first difference
   west           26         0     0.000
   south         143         0     0.000
   east           49         0     0.000
   north          59         0     0.000
   supply         72         0     0.000

Every signal pin on the west, south and east edges keeps its position, layer and size; the north pins keep their order, x position, layer and size on the lowered edge; the 36 supply strap pairs keep their layer, width and x position, their length following the outline.
The check passed 245 of 245 items.

A copy with one moved pin
-------------------------

``tests/flow/move_pin.py`` wrote a copy of the same final database with the south pin ``axi_wdata[0]`` moved one Metal2 track (0.48 um) east, and the same check on that copy, against the same floorplan of revision A, failed on that pin alone (expP's final database, which revb-route-4 reproduced, in ``/tmp``):

.. code-block:: text

   axi_wdata[0]: Metal2 (1366.900, 0.000) moved 0.480 um east
   FAIL pins against revision A, south: 1 differ: ['axi_wdata[0] 0.480 um off']
   244 passed, 1 failed; die 2753.76 x 1632.96 um, cells 1292439 um2, utilization 55.11%

   group    compared differing  worst um  first difference
   west           26         0     0.000
   south         143         1     0.480  axi_wdata[0] 0.480 um off
   east           49         0     0.000
   north          59         0     0.000
   supply         72         0     0.000

``make test-floorplan`` fails the comparison on its own damaged copies as well: a moved south pin, two swapped north pins and a narrowed ``VDD`` strap (runs/checks-1.rst).
