Revision B pins against revision A
==================================

``make VARIANT=revb place`` ends in the floorplan check, which compares revision B's placed database with revision A's floorplan (``build/reva/results/2_floorplan.odb``) and writes ``reports/pin_compare.txt``.
West, south and east signal pins must keep their edge, layer and box to one database unit, north pins their order, x position, layer and size with y lowered by the change in height, and supply pins their count, layers, x positions and widths.
Both databases are from the session's final flow (commit 10ddadc), revision A's from the floorplan of reva-route-3.

.. code-block:: text

   group    compared differing  worst um  first difference
   west           26         0     0.000
   south         143         0     0.000
   east           49         0     0.000
   north          59         0     0.000
   supply         73         0     0.000

The check passed 245 items in all, with revision B's die at 2760.96 x 1636.74 um and 55.11% utilization at global placement (23 rows removed, see the floorplan table of the specification).

The comparison is seen to fail in ``make test-floorplan``: a copy with one south pin moved by 1.92 um fails the south group, a copy with two north pins swapped fails the north group on order, and a copy with one supply strap 2 um wide instead of 3 um fails the supply group (runs/checks-1.rst).
