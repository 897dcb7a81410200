Revision A, cell strips in the ring channel as well
===================================================

The plan of reva-echo-2, with one more soft placement blockage that leaves cells only in a 40 um strip along each pin edge of the channel between ring rows 1 and 2 (140 um, so 60 um in the middle stays free of cells).
Congestion was probed as in reva-echo-1.

.. code-block:: text

   Took 84 seconds: global_placement -density 0.6 -pad_left 0 -pad_right 0 -routability_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          343706        178273           51.87%             1 /  3 / 1370
   Metal3          550289        299930           54.50%             5 /  1 / 3630
   Metal4          573853        178589           31.12%             1 /  5 / 2837
   Metal5          730283        182215           24.95%             7 /  0 / 1257
   Total          2198131        839007           38.17%            14 /  9 / 9094
   check_floorplan: 240 passed, 0 failed; die 2753.28 x 1719.90 um, cells 1291827 um2, utilization 50.03%

Timing at the slow corner with ideal clocks and placement parasitics:

.. code-block:: text

   slow clk_core setup WNS  -0.664 ns  TNS   -31.748 ns  failing   191  hold WNS  -0.676 ns
   slow clk_ctrl setup WNS   0.393 ns  TNS     0.000 ns  failing     0  hold WNS   0.385 ns
   slow clk_adc  setup WNS   5.575 ns  TNS     0.000 ns  failing     0  hold WNS  -0.497 ns

Floorplan and placement took 12 min, the probe 2 min.

.. list-table::
   :header-rows: 1

   * - overflowing grid cells
     - reva-echo-2
     - this run
   * - echo block (x from 1800 um)
     - 3,281
     - 3,500
   * - ring rows (x below 1600 um, y from 800 um)
     - 3,331
     - 676
   * - row on the keep-out (y 400 to 600 um)
     - 1,298
     - 1,403
   * - elsewhere
     - 79
     - 70
   * - all
     - 7,989
     - 5,649

Diagnosis
---------

The strips in the ring channel cut the ring rows from 3,331 to 676 overflowing grid cells, and the total overflow from 11,790 to 9,094, so most of the overflow there came from logic placed in the channel between two lines of memories rather than from the memory buses.
The design still does not route, with 3,336 horizontal grid cells over the echo columns and 1,331 vertical ones over the row on the keep-out.
Timing pays for it: ``clk_core`` is 0.66 ns short (7.8% of the period) with 191 failing endpoints, in the echo canceller (``product_sum`` to ``difference_re``, -0.66 ns), the FFT butterfly (-0.63 ns) and the echo memory wrappers (``u_window.target`` to ``u_prev_1.din_q``, -0.38 ns), whose logic now sits farther from the memories.

The revision B outline was taken through the floorplan with the same scripts, and its grid is connected (``PSM-0040`` on VDD and VSS); it was not placed.

Decision
--------

The ring-channel strips are not kept.
They brought ``clk_core`` from -0.442 ns to -0.664 ns at placement, outside the 5% target, for an overflow that still stops detailed routing either way.
The flow returns to the plan of reva-echo-2, which keeps the Metal4 and Metal5 straps over the cells and the echo strips.
