Revision A, clock tree
======================

The revision A placement (scan enable arriving with the clock edge), then the clock tree with the memory clock pins held off it, the constraints read again with the tree built, and setup and hold repair.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 5994 sinks.
   [INFO CTS-0010]  Clock net "clk_ctrl" has 493 sinks.
   [INFO CTS-0010]  Clock net "clk_adc" has 224 sinks.
   Took 23 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 682 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100 -match_cell_footprint -verbose

All 22 memory clock pins (16 port A, 6 port B) went back onto the leaf nets of their own wrappers' registers.
The floorplan check passed all 239 items on ``4_cts.odb``, and the early sign-off run on it ended in SIGNOFF PARTIAL.

.. list-table::
   :header-rows: 1

   * - corner, clock
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - slow, ``clk_core``
     - -1.358 ns
     - -751.3 ns
     - 1478
     - 0.033 ns
   * - slow, ``clk_ctrl``
     - 0.889 ns
     - 0
     - 0
     - 0.248 ns
   * - slow, ``clk_adc``
     - 8.204 ns
     - 0
     - 0
     - 0.071 ns
   * - fast, ``clk_core``
     - 2.149 ns
     - 0
     - 0
     - 0.022 ns

The tree and repair took the cells from 89,697 to 95,715 (1,465,681 um\ :sup:`2`), with 15,030 buffers in all.
The stage took 12 min 46 s.

Diagnosis
---------

Hold is met at both corners with the 30 ps margin.
Setup is 1.36 ns short at the slow corner, on the same RTL paths as at placement: the equalizer lane sum (``first_q[6]`` to ``g_lane[0].u_lane.sum_q[21]``, -1.36 ns), the memory window path from ``u_control.u_slave.bridge_write`` into the back-end wrappers (-1.21 to -0.83 ns), the echo canceller gradient (-1.06 ns), ``tx_tone[4]`` into the tone FIFO entries (-1.00 ns), the trainer multiplier (-0.96 ns) and the FFT multiplier (-0.89 ns).
