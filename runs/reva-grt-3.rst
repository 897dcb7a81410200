Revision A, global route with TopMetal1 in the router's range
=============================================================

``make grt`` on eight threads from the reva-grt-2 tree (``build/reva/results/4_cts.odb``, unchanged).
New in the flow: ``flow/grt_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) and ``flow/drt_layers.tcl`` (``PRE_DETAIL_ROUTE_TCL``).

Cause of the Metal5 lines of capacity 0
---------------------------------------

``scripts/grt_capacity.tcl`` loads a database, removes every signal net from the loaded copy, runs the global router and prints the blocked Metal5 tracks of each 7.2 um grid cell along three rows across the echo columns.
On the reva-grt-2 tree, with the router's top layer at Metal5 and then with TopMetal1 in the range at an adjustment of 1.0:

.. code-block:: text

   row                               top Metal5            top TopMetal1
   y = 1060 um, over weight_2/0      14 of 18 blocked      6 of 18 blocked
     the cell 35 to 42 um inside     18 of 18              15 of 18
     each column's pin edge
   y = 700 um, over prev_2/0         17 of 17              9 of 17
   y = 300 um, cells south of them   0 to 2 of 17          0 to 2 of 17

The memories' abstracts have no Metal5 obstruction and their GDS has no Metal5 shape (layer 67/0 is empty in ``RM_IHPSG13_1P_512x64_c2_bm_bist.gds``).
On Metal5 the database holds only the memory grid's straps, one pair over every fourth pair of supply pins.
Removing every supply shape in the two lines (Metal5 straps, TopMetal1 straps, each via array) left the overflow unchanged; removing the two memories of column 2 removed the line; moving them 14.4 um east moved it by 14.4 um.
So the router blocks Metal5 over a memory when Metal5 is its top layer, and it does not with a layer above.
Its Metal5 resources are 914,981 tracks with Metal5 on top and 1,183,006 with TopMetal1 above.

``flow/grt_layers.tcl`` therefore sets the range to Metal2-TopMetal1 with TopMetal1 at zero capacity before global routing.
``flow/drt_layers.tcl`` fails (FLW-0061) on any guide on TopMetal1 and sets the range back to Metal2-Metal5 before detailed routing, so no signal is routed above Metal5.
``scripts/drt_layers_selftest.tcl`` injects one guide on TopMetal1 into a copy of ``5_1_grt.odb``; the check stops with ``[ERROR FLW-0061] 1 global-route guides lie on TopMetal1``.
On the real ``5_1_grt.odb`` it passes.

Global route
------------

.. code-block:: text

   Metal2          465861        224922           48.28%             0 /  0 /  0
   Metal3          661042        326887           49.45%             0 /  0 /  0
   Metal4          699889        121432           17.35%             0 /  0 /  0
   Metal5         1183006        163522           13.82%             0 /  0 /  0
   TopMetal1            0             0            0.00%             0 /  0 /  0
   Total          3009798        836763           27.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7620530 um

No overflow, against 148 tracks in reva-grt-2, and 7% less wire (8,163,338 um there).
The incremental routes after each repair also ended without overflow.

Repair at global route (global-route parasitics, both corners)
--------------------------------------------------------------

- ``repair_design``: 82 slew and 37 capacitance violations, 124 buffers in 119 nets.
- ``repair_timing`` setup: from -2.124 ns and 802 failing endpoints to -0.330 ns and 12 endpoints (total of the endpoints -1.7 ns); 313 buffers, 289 resized, 59 removed. The worst is still the FFT's ``product[36]`` through the ``partial_ll[13]`` adder.
- ``repair_timing`` hold: 391 endpoints, 33 hold buffers, worst after repair +0.031 ns.
- ``repair_antennas``: 608 diodes.

The stage took 828 s.
Detailed routing started from this database.
