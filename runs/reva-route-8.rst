Revision A from a clean checkout
================================

``make signoff-reva NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 81e8ff3, in a folder outside the working tree (``/var/cache/clean_run/main``, with its own empty ``build/``), from synthesis to the sign-off run.
While the flow ran, the clone was moved on to commit 59b273d, which changes only records, committed views and ``signoff/pending`` (signoff-reva-7 had shown the three pending rows would match nothing); no file the flow reads changed.
The routed and repaired database is reva-route-8, and its sign-off run signoff-reva-8.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time on eight threads
   * - synthesis, floorplan, placement, tree
     - ``3_place.odb`` and ``4_cts.odb`` bit for bit those of reva-route-5 and reva-route-6
     - 2 min, under 1 min, 5.5 min, 2.5 min
   * - global route
     - no overflow
     - 14 min
   * - detailed route
     - 0 markers; -0.572 ns extracted (TNS -5.65 ns), hold -0.038 ns fast, 1 slew and 4 capacitance misses, as in reva-route-6
     - 54 min
   * - repair after routing
     - +0.308 ns planned, -0.173 ns after (TNS -1.08 ns), hold +0.042 ns fast, no slew or load miss, as in reva-route-6
     - 28 min
   * - closure ECO, round 1
     - 13 cells sized, ``u_ring_2.b_din_q[4]`` one tree level up, 8 clock buffers, 19 delay cells; +0.108 ns planned, +0.114 ns after; hold -0.058 ns fast on one endpoint
     - 12 min
   * - closure ECO, round 2
     - 5 delay cells; +0.114 ns, hold +0.100 ns slow and +0.047 ns fast, no slew, load or clock miss
     - 11 min
   * - fill, final report, GDS
     - no DRC or router marker, IR drop analysis of the final report
     - 4 min
   * - project checks, views
     - floorplan 240 checks (50.04%), four-state reset 244 checks, scan shift through 8 chains (6 x 1,572 or 1,573 on ``clk_core``, 492, 224), clock tree check with no sink over its limit, views with the LEF check passed
     - 15 min
   * - sign-off run
     - SIGNOFF PASS
     - 21 min

The first round's plan put delay cells on the endpoints it saw under 0.05 ns, but it timed the new tree buffers' nets without wire, and the routed tree clocked the trainer's product registers later than planned: the scan path into ``u_trainer.u_mac.product_q[55]`` measured -0.058 ns at the fast corner.
The second round, on the extracted values, gave it and four others a delay cell.

Sign-off
--------

The run took 2 h 53 min from the clone to the verdict.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 149 s
   PASS  clocks       22 of 22 items passed, 298 s
   PASS  lvs          14 of 14 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS unukalhai-reva: 29 passed; not applicable: lock, frozen, levels, faults, record

Worst slack per path group, function mode (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` setup / hold
     - ``clk_ctrl`` setup / hold
     - ``clk_adc`` setup / hold
     - resets (recovery / removal)
   * - slow_1p08V_125C
     - +0.114 / +0.100
     - +3.677 / +0.264
     - +7.043 / +0.184
     - +0.618 / +0.734
   * - typ_1p20V_25C
     - +2.043 / +0.082
     - +5.361 / +0.130
     - +10.209 / +0.113
     - +3.721 / +0.426
   * - fast_1p32V_m40C
     - +3.041 / +0.047
     - +6.304 / +0.054
     - +11.965 / +0.056
     - +5.472 / +0.258

Clock-pin slew is at most 118.8 ps at the typical corner (``u_trainer.u_mac.operand_b_q[7]``), port registers lie at most 0.408 ns from the mean of ``clk_core`` (``u_ring_2.b_din_q[4]``, slow), power at the sustained workload is 107.74 mW with 56.12 mW in the clock network, and the IR drop is 2.73 mV on ``VDD`` and 1.57 mV on ``VSS``.
The die is 4,736,192 um\ :sup:`2` against the goal of 4,760,000, with 1,551,149 um\ :sup:`2` of cells after routing.
Gate-level simulation passed 24 of 24 runs, mutants 28 of 30 and 18 of 20, coverage 99.7% of lines and 97.4% of branches.

The worst setup path runs from the back end's window target to the bridge's read data:

.. code-block:: text

   Startpoint: u_back.u_window.target[2]$_SDFFCE_PP0P_
   Endpoint: u_control.u_bridge.bridge_rdata[24]$_DFFE_PP_
        2.8677 ^ u_back.u_window.target[2]$_SDFFCE_PP0P_/CLK
   147.5461 fF  1.9978  1.8282  9.6698 v _203411_/Y (sg13g2_nand3_1)
       10.6872 ^ u_control.u_bridge.bridge_rdata[24]$_DFFE_PP_/D
       11.2019 ^ u_control.u_bridge.bridge_rdata[24]$_DFFE_PP_/CLK
        0.1142   slack (MET)

The ECO's last measure (+0.114 ns setup, +0.047 ns hold) equals the sign-off run's at the slow and fast corners.
``runs/signoff.csv`` holds this run's figures, and ``views/reva/`` this database's views (MANIFEST: GDS 110,274,824 bytes, sha256 fc1995ed...).

The picture ``runs/reva_routed.png`` is drawn from this run's GDS.

