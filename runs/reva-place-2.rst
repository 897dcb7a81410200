Revision A, placement with setup repair
=======================================

The same netlist as the first placement, with ``test_mode`` out of the flow's timing and a setup repair after the placer's electrical repair.

.. code-block:: text

   [INFO RSZ-0038] Inserted 9222 buffers in 2178 nets.
   repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   [INFO RSZ-0059] Removed 10 buffers.
   [INFO RSZ-0040] Inserted 87 buffers.
   [INFO RSZ-0051] Resized 373 instances: 373 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 130 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose

The floorplan check passed all 239 items (utilization 50.01%).

Timing
------

Ideal clocks, placement parasitics, flow constraints.

.. list-table::
   :header-rows: 1

   * - corner, clock
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - slow, ``clk_core``
     - -3.941 ns
     - -7145.1 ns
     - 3901
     - -0.685 ns
   * - slow, ``clk_ctrl``
     - -0.597 ns
     - -4.2 ns
     - 29
     - 0.375 ns
   * - slow, ``clk_adc``
     - 8.446 ns
     - 0
     - 0
     - -0.479 ns
   * - fast, ``clk_core``
     - 1.507 ns
     - 0
     - 0
     - -0.284 ns

Hold is repaired after the clock tree and is not judged here.

Diagnosis
---------

Setup repair took ``clk_core`` from -22.9 ns to -3.9 ns and then stopped.
The target at placement is about 5% of the period (-0.43 ns for ``clk_core``), so what is left is the RTL's own depth.
Almost every unit has endpoints near -3.5 ns, so no floorplan change can close it.

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack
     - start, end
   * - memory window path into every wrapper
     - -3.94 ns
     - ``u_control.u_slave.bridge_write`` (``clk_ctrl``), address, data and mask registers of ``u_back.u_weight_*``, ``u_prev_*``, ``u_fftbuf_*``, ``u_front.u_ring_*``, ``u_front.u_tap_*``, and ``u_back.u_window``, ``u_front.u_ring_port``, ``u_control.u_bridge``, ``u_control.u_counters``
   * - u_front.u_equalizer
     - -3.90 ns
     - ``tap_q[0]``, lane 2 accumulator ``high_q[23]``
   * - u_front.u_scheduler
     - -3.75 ns
     - ``u_adc_reset_to_core.q``, ``base_q[446]``
   * - u_back.u_echo
     - -3.73 ns
     - ``gradient_t_im[15]``, ``gradient[3][32]``
   * - u_control.u_trainer
     - -3.67 ns
     - ``outer_q[1]``, ``shifted_q[14]``
   * - u_back.u_fft
     - -3.21 ns
     - ``u_back.transform_buffer``, ``b_im[23]``
   * - u_back buffer state, u_back.u_tx_fifo
     - -2.54 ns
     - ``u_back.u_fft.u_queue.read_pointer[0]``, ``u_back.buffer_state[2]`` and ``u_back.u_tx_fifo.count[1]``
   * - u_back.u_intake reset
     - -2.11 ns (recovery)
     - ``u_core_reset.hold_q``, reset pins of ``u_back.u_intake``
   * - scan enable
     - -0.81 ns
     - ``scan_en``, ``SCE`` pins

Fix
---

The RTL owners have the table above.
The memory window path needs a register stage between the bridge in ``clk_ctrl`` and the arbiters in ``clk_core``.
The scan enable was given a 2 ns input delay in the flow, and it now arrives with the clock edge because the tester changes it between captures.
