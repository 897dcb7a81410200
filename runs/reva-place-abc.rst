Revision A, ABC script at placement
===================================

Two placements of the same RTL (commit f80713d) with the floorplan of that time, differing only in the ABC script of synthesis, each on three threads.
Both back-end engineers had found the area script mapping wide adders as near ripple chains (about 0.18 ns a bit at the slow corner) whatever the delay target.

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk ABC_AREA=1 place   # build/lead/reva_area
   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk ABC_AREA=0 place   # build/lead/reva_speed

Slow corner, ideal clocks, placement parasitics, flow constraints (``flow/report_timing.tcl``):

.. code-block:: text

   ABC_AREA=1  slow clk_core setup WNS  -0.594 ns  TNS    -4.996 ns  failing    35  hold WNS  -0.662 ns
   ABC_AREA=0  slow clk_core setup WNS  -0.096 ns  TNS    -0.865 ns  failing    21  hold WNS  -0.673 ns

.. list-table::
   :header-rows: 1

   * - quantity
     - area script
     - speed script
   * - logic cells after synthesis
     - 63,063
     - 58,375
   * - standard-cell area for the outline
     - 1,252,869 um\ :sup:`2`
     - 1,292,426 um\ :sup:`2`
   * - die
     - 2729.28 x 1704.78 um
     - 2753.28 x 1719.90 um
   * - ``clk_core`` setup WNS, TNS
     - -0.594 ns, -5.0 ns
     - -0.096 ns, -0.87 ns
   * - ``clk_ctrl`` setup WNS
     - 1.619 ns
     - 1.379 ns
   * - synthesis time
     - 1 min
     - 2 min

The speed script gives fewer but larger cells, 3% more area, and brings ``clk_core`` within 1.2% of the period at placement, well inside the 5% target.
What is left lies in the FFT's split step (``split_tone`` to ``split_re``, -0.10 ns) and one echo subtraction (-0.02 ns), which the tree and repair are expected to absorb.
The flow now uses the speed script (``ABC_AREA = 0``).
