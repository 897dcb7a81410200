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

Detailed route and closure
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - detailed route
     - 1 h 03 min, no violation left, no antenna violation; 6 cells moved to their memory's pin side beforehand
     - 1 h 48 min, no violation left; 11 cells moved
   * - extracted setup and hold of the routed database (``5_2_route_repair.rpt``)
     - -0.585 ns (TNS -15.7 ns), fast hold -0.068 ns
     - -0.840 ns (TNS -37.9 ns), fast hold -0.046 ns
   * - repair after routing
     - planned -0.157 ns, measured -0.787 ns once routed, so the database was dropped
     - not run (``ROUTE_REPAIR_PASSES`` = 0)
   * - closure ECO, round 1
     - planned -0.325 ns, measured -0.315 ns
     - planned -0.475 ns, measured -0.834 ns, fast hold -0.096 ns
   * - closure ECO, round 2
     - planned and measured -0.317 ns; +0.049 ns fast hold
     - stopped while routing, to give revision A's closure the threads
   * - ``make clock-tree`` on ``6_final.odb``
     - fails: 52 tree pins over 150 ps at the typical corner (worst 0.393 ns at ``clkbuf_leaf_172_clk_core_regs/A``), 16 of them inputs of the ECO's own clock buffers; clock pins of registers and memories pass (worst sink slew 0.132 ns) and port registers lie within 0.366 ns of their clock's mean
     - not reached

The ``make signoff-reva`` step stopped at the clock tree check, so the sign-off command was run by hand on the final database (``signoff run signoff/unukalhai.toml -D variant=reva -j 4``, 34 min beside the other runs), as signoff-rel20-reva-1.

Sign-off of revision A, signoff-rel20-reva-1
--------------------------------------------

``SIGNOFF FAIL``: every check that failed outright failed only because ``signoff/pending`` still held its row from before routing (``nothing fails under the pending row``); the checks themselves passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow / typical / fast
     - -0.317 ns on ``b_re[0]`` to ``multiplicand[17]`` (2 of 22,181 endpoints, TNS -0.457 ns) / +2.045 ns / +2.947 ns
   * - hold, slow / typical / fast
     - +0.087 / +0.080 / +0.048 ns
   * - power at the sustained workload, typical
     - 41.23 mW (clock 19.78 mW, sequential 13.08 mW, logic 7.08 mW, macros 1.29 mW), goal 86.0 mW; release 1.1 107.74 mW
   * - static IR drop
     - 1.87 mV (0.156%)
   * - DRC, LVS, antenna, router
     - 0 DRC markers, LVS clean (memories as black boxes), antenna passes, 0 router violations
   * - structure, crossings, placement, macros, grid, electrical, corners, parasitics, clocks, SDC, constraints, exceptions, equivalence, goals
     - pass
   * - RTL against the netlist (``rtl``)
     - 6 of 11,093 registers' next states differ, all through 5 RTL registers that synthesis merged into equal ones (``u_back.u_echo.product_fourth[139]``, ``[419]``, ``[699]``, ``[979]``, ``u_control.u_trainer.distance_q[0]``); open
   * - bench, coverage, mutants, faults, gate-level simulation
     - open on the locked tone checker's ``test=long`` (bench 16 of 17, lane cycles 529, tone latency 6, overruns 0; gate-level 22 of 24, both misses ``test=long``)
   * - rebuilt, record
     - open: no release 2.0 views committed, release 1.1's record
   * - die, cells
     - 2753.76 x 1719.90 um (4,736,192 um\ :sup:`2`), 112,487 synthesis cells, 82,172 placed cells, 6.45 m of wire

Revision A with the weak-driver step of the closure ECO (run rel20-3)
---------------------------------------------------------------------

Commit 6b35ad5 adds ``eco_weak_drivers`` to the closure ECO and sends revision A straight to three ECO rounds.
Its stages up to detailed routing are those of 2418d39, so revision A's build folder of rel20-2 was copied with everything after ``5_2_route.odb`` deleted, and the closure and the finish ran on seven threads: ``make VARIANT=reva NUM_CORES=7 repair-route``, then the flow's ``do-finish do-gds`` (a plain ``make final`` would have started synthesis again, since the clone's sources are newer than the copied results; it was stopped at once, and its only output, ``1_1_yosys_canonicalize.rtlil``, is not read by any later stage).

.. code-block:: text

   round 1  7 gates without a larger size buffered (_128958_ sg13g2_a221oi_1 1.615 ns edge, two xnor2_1 1.878 and 1.966 ns, four o21ai_1)
            planned -0.394 ns, made 494 edits, 478 nets routed again
            after   slow setup +0.034 ns, fast hold -0.032 ns
   round 2  after   slow setup +0.105 ns, fast hold +0.049 ns (96 edits)
   round 3  after   slow setup +0.105 ns, fast hold +0.050 ns (6 edits)

``make VARIANT=reva clock-tree STAGE=6_final`` fails with 56 tree pins over 150 ps at the typical corner (47 on ``clk_core``, 9 on ``clk_adc``, worst 0.393 ns at ``clkbuf_leaf_172_clk_core_regs/A``), 20 of them inputs of the ECO's own clock buffers; the worst clock pin of a register or memory is 0.128 ns, and the port registers lie within 0.365 ns of their clock's mean.

Sign-off of revision A, signoff-rel20-reva-2
--------------------------------------------

``signoff run signoff/unukalhai.toml -D variant=reva -j 12`` on rel20-3's final database (about 25 min), with ``signoff/pending`` of commit 6b35ad5.
``SIGNOFF FAIL``, for the same reason as signoff-rel20-reva-1: the failed checks failed only on pending rows from before routing; the checks themselves passed, ``slack`` included.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow / typical / fast
     - +0.105 / +2.045 / +2.947 ns
   * - hold, slow / typical / fast
     - +0.087 / +0.080 / +0.050 ns
   * - power at the sustained workload, typical
     - 41.21 mW (clock 19.76 mW, sequential 13.08 mW, logic 7.08 mW, macros 1.29 mW), goal 86.0 mW
   * - static IR drop
     - 1.87 mV (0.156%)
   * - DRC, LVS, antenna, router
     - 0 DRC markers, LVS clean (memories as black boxes), antenna passes, 0 router violations
   * - open
     - bench, coverage, mutants, faults and gate-level ``test=long`` (locked tone checker); ``rtl`` 6 registers through 5 merged ones; ``rebuilt`` (no views); ``record`` (release 1.1's)

With this commit's ``signoff/pending`` only ``rebuilt`` and ``record`` were run again (``--only``), and both came out open; no full run was made with it.
