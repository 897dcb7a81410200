Revision A, placement of the landing configuration
==================================================

The placement that ``make ci`` made from a clean clone of commit 4c34709 on four threads: the speed script of ABC, the 160 um ring gap and the 180 um channel between echo columns 1 and 2.
The whole CI run passed all ten steps in 24 minutes, the early sign-off run on ``3_place.odb`` ending in SIGNOFF PARTIAL.

.. code-block:: text

   outline: die 2753.28 x 1719.90 um, core 2733.12 x 1697.22 um, keep-out 430.08 um, utilization 50.05%
   check_floorplan: 240 passed, 0 failed; die 2753.28 x 1719.90 um, cells 1291827 um2, utilization 50.03%
   early: SIGNOFF PARTIAL unukalhai-reva (not signed off): 4 passed; not applicable: placement

Slow corner, ideal clocks, placement parasitics, flow constraints (``flow/report_timing.tcl``):

.. code-block:: text

   slow clk_core setup WNS  -0.304 ns  TNS    -2.103 ns  failing    29  hold WNS  -0.682 ns
   slow clk_ctrl setup WNS   0.669 ns  TNS     0.000 ns  failing     0  hold WNS   0.363 ns
   slow clk_adc  setup WNS   5.684 ns  TNS     0.000 ns  failing     0  hold WNS  -0.524 ns
   fast clk_core setup WNS   2.725 ns  TNS     0.000 ns  failing     0  hold WNS  -0.283 ns

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack
     - path
   * - ``u_back.u_fft``
     - -0.304 ns
     - ``coefficient[3]`` to ``partial_hl[18]``
   * - ``u_back.u_echo``
     - -0.258 ns
     - ``product_carry[3][0]`` to ``sum_im[34]``
   * - ``u_front.u_equalizer``
     - -0.166 ns
     - lane 3 ``high_sum_q[0]`` to ``out_q[3][14]``
   * - ``u_front.u_scheduler``
     - -0.074 ns
     - ``scan_line_q[2]`` to ``s1_offset[6]``
   * - ``u_back.u_tx_fifo``, ``u_back.u_intake``
     - -0.072 ns, -0.037 ns
     - ``tx_tone[0]`` (3.4 ns input budget) into the tone FIFO and the timeout

Diagnosis
---------

``clk_core`` is 3.6% of the period short at placement, inside the 5% target.
The worst paths moved from the echo update (reva-place-abc, same RTL, other floorplan) to an FFT partial product, so the spread between placements of the same RTL is about 0.2 ns.
Global routing was not run on this placement, and the congestion of reva-place-4 around the echo columns is expected to remain.
