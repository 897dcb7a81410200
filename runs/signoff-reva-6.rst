Sign-off run signoff-reva-6
===========================

The full sign-off run on reva-route-6 (``build/reva``), with the views of that database built and copied into ``views/reva/`` first (``make VARIANT=reva views``), and the project's own checks beside it.
``signoff run signoff/unukalhai.toml -D variant=reva -j 11 --record --out build/signoff/reva-6``, 25 min.
The pending list at the start held only the setup row.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.17256 ns, u_control.u_trainer.u_mac.operand_b_q[7]$_DFF_P_/Q to
              u_control.u_trainer.u_mac.product_q[107]$_DFFE_PP_/D; 10 of 22227 endpoints miss, by 1.081 ns in all
   FAIL  clocks       19 of 22 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.54164 ns (at most 0.5), u_front.u_ring_2.b_din_q[4]$_DFFE_PP_/CLK at 3.35, mean 2.809
         fail slew/func/typ_1p20V_25C: 326.28 ps (at most 150), u_control.u_trainer.u_mac.product_q[51]$_DFFE_PP_/CLK; 27 of 10152 pins over
   PASS  lvs, drc, routing, antenna, rtl, equiv, gatesim, bench, coverage, mutants, power, ir, goals and the rest
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL unukalhai-reva (not signed off): 28 passed; failed: clocks; open: slack

The clock rows were not in the pending list because the run was started on the expectation that the split tree nets would clear them; they are there now.

.. list-table:: Slack by corner, functional mode (``timing/func/CORNER/sta.tsv``)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - mean insertion delay, clk_core / clk_ctrl / clk_adc
   * - slow_1p08V_125C
     - -0.173 ns
     - +0.100 ns
     - 2.81 / 2.93 / 1.57 ns
   * - typ_1p20V_25C
     - +2.045 ns
     - +0.069 ns
     - 1.80 / 1.87 / 1.01 ns
   * - fast_1p32V_m40C
     - +3.038 ns
     - +0.042 ns
     - 1.24 / 1.31 / 0.70 ns

Power at the sustained workload is 107.66 mW (56.04 mW in the clock network), and the static IR drop 2.7 mV (0.23%).
The die is 4,736,192 um\ :sup:`2` against the 4,760,000 um\ :sup:`2` goal, and 6.34 m of wire is routed.

Own checks on the same database: the floorplan and scan check passed 240 items (50.04%), the four-state reset check 244, the scan shift simulation all 8 chains, and the clock tree check (``make clock-tree STAGE=6_final``) passed.

``runs/signoff.csv`` was written by this run's ``--record``, although the run is not signed off, so that the record check follows the current design until the run that passes records it again.
The ``rebuilt`` check compared the views just built from this database with the copies in ``views/reva/``.
