Revision A, echo channels with cell strips and Metal5 over the cells
====================================================================

The arrangement of reva-echo-1, with soft placement blockages that leave cells only in a 40 um strip along the pin edges of the two echo channels.
The supply grid has Metal4 and Metal5 straps over the standard cells (1.84 um, pairs at a 75.6 um pitch) between the Metal1 rails and the TopMetal1 straps.
Congestion was probed as in reva-echo-1.

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Took 143 seconds: global_placement -density 0.6 -pad_left 0 -pad_right 0 -routability_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05
   Took 203 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          343706        182586           53.12%             0 /  3 / 2374
   Metal3          550289        301604           54.81%             6 /  1 / 3298
   Metal4          573853        178210           31.05%             1 /  5 / 3970
   Metal5          730283        195835           26.82%             7 /  1 / 2148
   Total          2198131        858235           39.04%            14 / 10 / 11790
   check_floorplan: 240 passed, 0 failed; die 2753.28 x 1719.90 um, cells 1291827 um2, utilization 50.03%

Timing at the slow corner with ideal clocks and placement parasitics:

.. code-block:: text

   slow clk_core setup WNS  -0.442 ns  TNS    -2.739 ns  failing    43  hold WNS  -0.680 ns
   slow clk_ctrl setup WNS   0.917 ns  TNS     0.000 ns  failing     0  hold WNS   0.372 ns
   slow clk_adc  setup WNS   5.515 ns  TNS     0.000 ns  failing     0  hold WNS  -0.533 ns

Floorplan and placement took 11 min, the probe 1 min.

The grid was also tried alone, by replacing the grid of the reva-place-4 database with the new one and probing it the same way.
The old grid had stopped that probe in its fourth round with GRT-0228, and the new one let it finish all five.

.. code-block:: text

   reva-place-4 placement, new grid, fifth round:
   Metal2          339973        184580           54.29%             1 /  4 / 2187
   Metal3          538700        320320           59.46%             4 /  1 / 4223
   Metal4          570097        197169           34.59%             1 /  7 / 6412
   Metal5          715893        216609           30.26%             7 /  1 / 3736
   Total          2164663        918678           42.44%            13 / 13 / 16558

Overflowing grid cells by area, from the congestion report:

.. list-table::
   :header-rows: 1

   * - area
     - reva-place-4, fourth round
     - reva-place-4 with the new grid
     - reva-echo-1
     - this run
   * - echo block (x from 1800 um)
     - 7,203
     - 6,486
     - 10,871
     - 3,281
   * - ring rows (x below 1600 um, y from 800 um)
     - 1,794
     - 2,046
     - 762
     - 3,331
   * - row on the keep-out (y 400 to 600 um)
     - 2,090
     - 1,774
     - 1,188
     - 1,298
   * - elsewhere
     - 123
     - 44
     - 8
     - 79
   * - all
     - 11,210
     - 10,350
     - 12,829
     - 7,989

Diagnosis
---------

The strips halve the overflow over the echo block against reva-place-4 (3,281 against 6,486 with the same grid), and the total overflow falls from 16,558 to 11,790.
What is left over the columns is 3,108 horizontal grid cells, the buses of columns 1 and 2 crossing on Metal5.
The ring rows are now the worst area, with 2,534 vertical grid cells over rings 2 to 5 (y 900 to 1300 um): nets from the channel between ring rows 1 and 2 cross the two lower ring rows, where Metal2 and Metal4 are blocked, instead of turning through the gap between the stacks.
The cells displaced from the echo channels raise the density elsewhere, and the ring channel took its share.
The row on the keep-out still overflows vertically over tap 1 and FFT buffer 1 (1,267), nets between the intake channel and the logic below the row.

The grid alone does not add overflow, and the rails between memories are all reached, so the Metal5 straps over the cells stay.
``clk_core`` is 0.44 ns short at placement (5.2% of the period), in the FFT's rotation (``product`` to ``rotated_re``, -0.44 ns) and one echo difference (-0.28 ns).
The same netlist reached -0.304 ns on the committed plan (reva-place-5), so the difference, 0.14 ns, is within the spread between placements of the same RTL, but the 5% target at placement is missed by 0.02 ns.
