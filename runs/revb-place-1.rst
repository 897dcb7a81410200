Revision B, first placement
===========================

The revision A netlist and scripts with the revision B outline, the scan enable arriving with the clock edge.

.. code-block:: text

   outline: 8062 flops, 8292 tie loads, 274 data ports, cell area 1222956 um2, macro area 1880707 um2
   outline: die 2710.56 x 1610.28, core 2690.40 x 1587.60, keep-out 423.36, revision A height 1693.44, utilization 55.08%
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 549 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose

The floorplan check passed all 240 items, among them every pin against revision A (west, south and east pins in place, north pins at the same x and 83.16 um lower), at 55.05% utilization.
The early sign-off run on ``3_place.odb`` ended in SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passed in both modes.

.. list-table::
   :header-rows: 1

   * - corner, clock
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - slow, ``clk_core``
     - -2.756 ns
     - -3383.2 ns
     - 2930
     - -0.683 ns
   * - slow, ``clk_ctrl``
     - 1.591 ns
     - 0
     - 0
     - 0.358 ns
   * - slow, ``clk_adc``
     - 7.857 ns
     - 0
     - 0
     - -0.465 ns
   * - fast, ``clk_core``
     - 1.533 ns
     - 0
     - 0
     - -0.283 ns

Diagnosis
---------

The smaller outline placed no worse than revision A.
The scan enable paths are gone, and ``clk_ctrl`` now passes.
The ``clk_core`` endpoints left are the same RTL paths as in revision A: the memory window path from ``u_control.u_slave.bridge_write`` into every wrapper (-2.76 ns), the echo canceller's gradient (-2.57 ns) and the FFT multiplier (``factor_1`` to ``product_1``, -2.46 ns).
Setup repair took 549 s here against 130 s in revision A, since it kept trading the same endpoints.
