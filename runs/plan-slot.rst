Revision A, wider ring gap and a slot through the echo columns
==============================================================

An answer to the congestion of reva-grt-1, on the RTL after the timing rework: the gap between the ring stacks widened from 100 to 160 um, and a 100 um slot between the weights and the previous-tone memories of every echo column, so that east-west buses could cross the columns on Metal3 as well as Metal5.

The floorplan and global placement ran, and setup repair ended at -0.952 ns after 609 s, but detailed placement stopped.

.. code-block:: text

   Took 609 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   [WARNING DPL-0200] Unexpected displacement during legalization.
   [INFO DPL-0314] Found 542 site alignment problems.
   [INFO DPL-0311] Found 305 overlaps between adjacent cells.
   [INFO DPL-0312] Found 175 edge spacing violations and 20 padding violations.
   [ERROR DPL-0033] detailed placement checks failed.

Diagnosis
---------

The cells that failed are repair buffers and wrapper registers of ``u_back.u_prev_1`` (column 2, pins east), which repair put where no row could take them within the legalizer's displacement limit.
There was no time left to find the row or halo that the slot left them without, so the plan returns to the one of reva-place-2 (100 um ring gap, 10 um between weight and previous tones) and the congestion of reva-grt-1 stays open.
