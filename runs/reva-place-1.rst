Revision A, first placement
===========================

The RTL as it first elaborated, through global placement, electrical repair and detailed placement, with no setup repair.

Outline and area
----------------

The outline step predicted the utilization that the placed netlist then had.

.. code-block:: text

   [INFO RSZ-0026] Removed 73965 buffers.
   outline: 8062 flops, 8292 tie loads, 274 data ports, cell area 1222956 um2, macro area 1880707 um2
   outline: die 2710.56 x 1693.44, core 2690.40 x 1670.76, keep-out 423.36, revision A height 1693.44, utilization 50.04%

The floorplan check read 50.01% on ``3_3_place_gp.odb`` and passed all 239 items, with all eight chains stitched and check_setup clean.

.. list-table::
   :header-rows: 1

   * - cells after placement
     - count
   * - logic
     - 63,788
   * - flip-flops (``sg13g2_sdfrbp_1``)
     - 8,062
   * - tie cells
     - 8,284
   * - buffers
     - 9,486
   * - total, 1,300,653 um\ :sup:`2`
     - 89,620

Timing
------

Slow corner, ideal clocks, placement parasitics, flow constraints.

.. code-block:: text

   slow clk_core setup WNS -22.919 ns  TNS -22458.569 ns  failing  4123  hold WNS  -0.685 ns
   slow clk_ctrl setup WNS  -2.295 ns  TNS  -688.642 ns  failing   430  hold WNS   0.367 ns
   slow clk_adc  setup WNS   8.473 ns  TNS     0.000 ns  failing     0  hold WNS  -0.479 ns

Diagnosis
---------

Two causes stand out.
The placer's electrical repair built the fanout trees of the long nets from chains of ``sg13g2_buf_1`` with slews up to 1.8 ns, and no setup repair ran before the clock tree, so the numbers are raw.
The worst endpoints of almost every memory wrapper start at ``u_control.u_slave.bridge_write`` (``clk_ctrl``) and pass about 25 levels of logic of the memory window path before they reach the wrapper's address and data registers in ``clk_core``.
That path is in the RTL and is reported to its owners by unit below.

The second-worst group was the flow's own: ``test_mode`` was timed against all three clocks through the reset multiplexers into every reset pin (-4.16 ns of recovery).

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack
     - start, end
   * - u_back.u_weight_1 (all eight back-end wrappers alike)
     - -22.92 ns
     - u_control.u_slave.bridge_write, u_back.u_weight_1.din_q[25]
   * - u_back.u_window
     - -16.76 ns
     - u_control.u_slave.bridge_write, u_back.u_window.flight[1]
   * - u_back.u_echo
     - -10.92 ns
     - u_control.u_slave.bridge_write, u_back.u_echo.fetch_credit[1]
   * - u_back.u_fft
     - -10.51 ns
     - u_control.u_slave.bridge_write, u_back.u_fft.outstanding[2]
   * - u_front.u_ring_port, rings 0 to 5
     - -9.69 to -8.02 ns
     - u_control.u_slave.bridge_write, ring read address registers
   * - u_back.u_tx_fifo
     - -7.96 ns
     - u_back.u_tx_fifo.read_pointer[0], u_back.u_tx_fifo.count[1]
   * - u_front.u_scheduler
     - -7.41 ns
     - u_back.buffer_state[3], u_front.u_scheduler.base_q[279]
   * - u_front.u_equalizer
     - -3.88 ns
     - u_front.u_equalizer.tap_q[0], lane 2 accumulator high_q[23]
   * - u_control.u_slave, u_control.u_registers
     - -2.30 ns
     - u_control.u_slave.bridge_write, read data and configuration registers

Fix
---

``test_mode`` is held out of timing in the flow constraints (sign-off holds it by case analysis in both modes), and the reset bounds follow the period of each mode's clock.
A setup repair after the placer's electrical repair was added to the placement step, so that the placed timing shows what the RTL leaves and not the buffer chains.
