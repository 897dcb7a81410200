Revision B, placement after the RTL timing rework
=================================================

The netlist of reva-place-3 with the revision B outline, through floorplan, global placement, electrical and setup repair and detailed placement.

.. code-block:: text

   outline: 9465 flops, 9388 tie loads, 274 data ports, cell area 1264321 um2, macro area 1880707 um2
   outline: die 2736.00 x 1625.40, core 2715.84 x 1602.72, keep-out 427.20, revision A height 1708.56, utilization 55.00%
   Took 162 seconds: repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   check_floorplan: 241 passed, 0 failed; die 2736.00 x 1625.40 um, cells 1263722 um2, utilization 54.98%

.. list-table::
   :header-rows: 1

   * - corner, clock
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - slow, ``clk_core``
     - -0.074 ns
     - -0.556 ns
     - 21
     - -0.685 ns
   * - slow, ``clk_ctrl``
     - 1.413 ns
     - 0
     - 0
     - 0.373 ns
   * - slow, ``clk_adc``
     - 8.479 ns
     - 0
     - 0
     - -0.452 ns

The placed netlist has 86,901 standard cells (58,340 logic, 9,465 flip-flops, 9,380 tie cells, 9,716 buffers) in 1,348,901 um\ :sup:`2`.
Floorplan and placement took 6 min 23 s.

Diagnosis
---------

``clk_core`` is within 0.1 ns of the period at placement, well inside the 5% target.
The smaller outline placed the echo memories' read-data registers close enough to their macros, where revision A missed by up to 0.44 ns, and what is left is spread thinly over the echo canceller's gradient (-0.074 ns), the window path into the ring port and the echo memories, the round counter and the FFT.
The revision A result of the same netlist (reva-place-3, -1.219 ns) differs mainly in the echo canceller's LMS update, which the setup repair there did not shorten.
