Release 2.0, both revisions from one netlist (run rel20-2)
========================================================

Commit 2418d39 (the split-step change of runs/fft-split-1.rst), a clean clone with an empty build folder.
``make VARIANT=reva NUM_CORES=7 grt`` and the same for ``revb``, side by side; then ``make signoff-reva NUM_CORES=7 SIGNOFF_ARGS=--record`` and ``make signoff-revb NUM_CORES=7 SIGNOFF_ARGS=--record``, which continue from the global-route databases with the same seven flow threads as ``make signoff``.

Synthesis and placement
-----------------------

134 clock gates and 10,065 flip-flops after synthesis (``1_2_yosys.v``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - utilization at global placement (``scripts/check_floorplan.py``), target
     - 48.59%, 50%: miss
     - 53.51%, 55%: miss
   * - other floorplan items
     - 239 passed
     - 244 passed
   * - placement repair, clk_core setup (placement parasitics)
     - +0.001 ns
     - +0.001 ns
   * - tree stage after its repair, setup and hold
     - -0.090 ns (6 endpoints under the margin, ``multiplicand``); hold -0.464 ns after 1,321 hold buffers, on ``u_weight_1``'s memory data pins
     - +0.006 ns (12 under the margin); hold +0.050 ns
   * - global route, overflow
     - none after 14 extra iterations (32.3% of the tracks used)
     - none after 16 (36.7%)
   * - global route, setup before and after its repair
     - -1.361 ns to -0.286 ns (23 endpoints under the margin)
     - -1.222 ns to -0.249 ns (21 under the margin)
   * - global route, hold after its repair
     - +0.031 ns
     - -0.085 ns on one scan path (``u_front.u_tap_1.din_q[59]``)

Revision A at global route, after the repair
--------------------------------------------

27 endpoints below zero (global-route parasitics, ``report_checks`` on ``5_1_grt.odb``), against 42 on the previous netlist (runs/fft-split-1.rst): ``split_im`` (-0.385 ns to -0.039 ns), ``multiplicand`` (-0.326 ns to -0.174 ns), ``pair_re[23]`` (-0.070 ns), one ``u_echo.difference_im`` bit (-0.050 ns) and three ``u_intake.timer`` bits from the ``tx_tone`` pins (-0.039 ns).
The sum of tone 0 no longer appears.

The worst path, ``split_tone`` to ``split_im[2]``, runs through 26 rebuffer cells in series, each driving only the next, all within 20 um of each other (2.9 ns), and its last net runs 560 um east to the register.
Taking the 54 chained rebuffer cells of the database out, as ``flow/pre_grt.tcl`` does before global routing, and routing their nets again made it worse, not better: -3.804 ns on the same endpoint, with all of ``split_im`` and ``split_re`` below -1.3 ns (a scratch script, not in the flow).
The repair's chain therefore stays, as in runs/revb-grt-5.rst, and the repair after routing starts from it.
