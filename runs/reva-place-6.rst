Revision A, placement of the landing configuration with the echo channels
=========================================================================

The placement that ``make ci`` made from a clean clone of commit cbbaecd on eight threads: the plan of reva-echo-2 (each echo column facing its own channel, cells only in 40 um strips along the echo pin edges) and the Metal4 and Metal5 straps over the standard cells.
The whole CI run passed all ten steps in 19 minutes, the early sign-off run on ``3_place.odb`` ending in SIGNOFF PARTIAL.
Timing and the floorplan check repeat reva-echo-2 exactly, which was run from the same netlist and scripts by another route.

.. code-block:: text

   check_floorplan: 240 passed, 0 failed; die 2753.28 x 1719.90 um, cells 1291827 um2, utilization 50.03%
   slow clk_core setup WNS  -0.442 ns  TNS    -2.739 ns  failing    43  hold WNS  -0.680 ns
   slow clk_ctrl setup WNS   0.917 ns  TNS     0.000 ns  failing     0  hold WNS   0.372 ns
   slow clk_adc  setup WNS   5.515 ns  TNS     0.000 ns  failing     0  hold WNS  -0.533 ns

.. list-table::
   :header-rows: 1

   * - quantity
     - reva-place-5
     - reva-place-6
   * - ``clk_core`` setup WNS, TNS
     - -0.304 ns, -2.1 ns
     - -0.442 ns, -2.7 ns
   * - overflowing grid cells at global route (probe, five rounds)
     - not probed (about 10,350 for the same plan in reva-echo-1's table)
     - 7,989 (reva-echo-2)
   * - Metal5 straps over the standard cells
     - none
     - Metal4 and Metal5 pairs at 75.6 um

Diagnosis
---------

``clk_core`` is 5.2% of the period short at placement, at the edge of the 5% target, on the echo canceller, the FFT butterfly and the echo memory wrappers, which the strips put further from their logic.
The overflow is still far from zero, so detailed routing was not started.
