Revision A, placement after the RTL timing rework
=================================================

The RTL after the timing rework of the three units (the RTL of commit b378b69, with the trainer being edited for the next commit: window payload copied into ``clk_core``, per-lane tap copies and carry-save lanes, a registered scheduler restart, pipelined back-end products, a carry-save trainer multiplier), through synthesis, floorplan, global placement, electrical and setup repair and detailed placement, on three threads.

.. code-block:: text

   outline: die 2736.00 x 1708.56 um, core 2715.84 x 1685.88 um, keep-out 427.20 um, utilization 50.08%
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 127 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   check_floorplan: 240 passed, 0 failed; die 2736.00 x 1708.56 um, cells 1263722 um2, utilization 50.06%

Timing at the slow corner with ideal clocks, placement parasitics and the flow constraints (``flow/report_timing.tcl``):

.. code-block:: text

   slow clk_core setup WNS  -1.219 ns  TNS   -22.666 ns  failing   124  hold WNS  -0.676 ns
   slow clk_ctrl setup WNS   2.021 ns  TNS     0.000 ns  failing     0  hold WNS   0.384 ns
   slow clk_adc  setup WNS   7.529 ns  TNS     0.000 ns  failing     0  hold WNS  -0.527 ns
   fast clk_core setup WNS   2.745 ns  TNS     0.000 ns  failing     0  hold WNS  -0.280 ns

.. list-table::
   :header-rows: 1

   * - quantity
     - reva-place-2
     - reva-place-3
   * - ``clk_core`` setup WNS
     - -3.941 ns
     - -1.219 ns
   * - ``clk_core`` setup TNS
     - -7145.1 ns
     - -22.7 ns
   * - failing endpoints
     - 3901
     - 124
   * - ``clk_ctrl`` setup WNS
     - -0.597 ns
     - 2.021 ns
   * - flip-flops
     - 8,062
     - 9,465
   * - standard-cell area for the outline
     - 1,222,956 um\ :sup:`2`
     - 1,264,321 um\ :sup:`2`

Diagnosis
---------

Every unit but the back end now meets the period at placement.
What is left is the echo canceller's LMS update products (``gradient_t_re`` to ``gradient_low``, -1.22 to -0.45 ns), a wide select register of the FFT (``split_valid[5]``, -0.23 ns), the round counter's first load (-0.12 ns), and the read-data registers of the echo memories, which take the 6.4 ns macro read and a wire from the macro's pins (-0.44 to -0.01 ns).
The first two are RTL paths and go back to the back end's owners.
The read-data registers are a placement matter, because nothing but a wire lies between the macro's output pin and the register.
Hold is not repaired at placement and is not judged here.
