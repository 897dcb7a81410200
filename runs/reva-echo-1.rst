Revision A, a channel for every echo column
===========================================

The netlist of the speed script (commit f80713d) with the echo columns rearranged so that every pin edge has a channel of its own.
Weight 1 and previous 1 (R90) stand 140 um from the east core edge and face it, weight 0 and previous 0 (R270) stand back to back with them, and weight 2 and previous 2 (R270) stand 140 um further west.
The rest of the plan is that of reva-place-4.
The grid has Metal4 and Metal5 straps over the standard cells for the first time (see reva-echo-2).
Congestion was probed by global routing on ``3_place.odb`` with the flow's layer adjustments and five congestion rounds, without the clock tree.

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          343706        185798           54.06%             1 /  4 / 1627
   Metal3          550289        333839           60.67%             6 /  1 / 19449
   Metal4          573853        188889           32.92%             1 /  4 / 2836
   Metal5          730283        202981           27.79%             8 /  1 / 6430
   Total          2198131        911507           41.47%            16 / 10 / 30342
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Floorplan and placement took 10 min, the probe 2 min.
Timing was not taken.

Diagnosis
---------

The congestion report lists 12,829 overflowing grid cells, 10,871 of them east of x = 1800 um and 9,781 of those horizontal, against 7,203 there in reva-place-4.
Nearly every grid cell over the three columns overflows in the east-west direction, while the ring rows (762) and the row on the keep-out (1,188) improved.
The two channels hold 280 x 1211 um of open rows, and global placement filled them at its target density with logic that has nothing to do with the echo memories.
Every net of that logic crosses one or two columns on Metal5, the only free layer over a rotated memory, or runs along the channel to the south end of the columns.
The channels are therefore kept, but cells are allowed only in a strip along each pin edge (reva-echo-2).
