Revision B, wider channels
==========================

The floorplan of reva-place-4 (160 um between the ring stacks, 180 um between echo columns 1 and 2) with the revision B outline, on the netlist of reva-place-3.

.. code-block:: text

   Took 246 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   check_floorplan: 241 passed, 0 failed; die 2736.00 x 1625.40 um, cells 1263722 um2, utilization 54.98%
   slow clk_core setup WNS  -0.788 ns  TNS    -5.577 ns  failing    28  hold WNS  -0.683 ns
   slow clk_ctrl setup WNS   0.175 ns  TNS     0.000 ns  failing     0  hold WNS   0.367 ns
   slow clk_adc  setup WNS   6.847 ns  TNS     0.000 ns  failing     0  hold WNS  -0.443 ns

The placed netlist has 87,045 standard cells in 1,349,997 um\ :sup:`2`, and floorplan and placement took 8 min 8 s.

Diagnosis
---------

All pins kept revision A's positions, and the check passed.
``clk_core`` misses by 0.79 ns at one path of the echo canceller (``estimate_product[0][0]`` to ``echo_re[18]``), and every other endpoint is within 0.05 ns.
The same path was -0.19 ns in revision A and within the period in revb-place-2, so it moves with the placement and belongs to the echo canceller's owners.
