Revision A, routed run 5: wrappers without load enables
=======================================================

The netlist of commit 0ccb1e9 (memory wrappers that load address, data and mask every cycle, runs/rtl-timing-2.rst), placed from the floorplan with the fitted layer values of reva-route-4, in ``build/reva`` with the project's targets (``make VARIANT=reva NUM_CORES=8 synth place cts grt``, then ``NUM_CORES=10 route``).
The tree stage moved tree buffers beside their loads (commit 67bfc57, flow/post_cts.tcl).
The repair after routing ran three times on the same routed database as the stage changed (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup (slow), before and after its repair
     - other figures
     - time
   * - placement (ideal clocks)
     - 1,257 endpoints failing before the repair, +0.001 ns after (reva-route-4: -0.656 ns)
     - 50.04% utilization, die 2753.76 x 1719.90 um, 240 floorplan checks passed
     - 7 min
   * - clock tree
     - 216 endpoints to +0.096 ns
     - 112 tree buffers moved beside their loads, hold met with 882 hold buffers, ``clk_ctrl`` 0.087 ns ahead after its root chain
     - 2 min
   * - global route
     - 432 endpoints to +0.100 ns
     - no overflow after 15 extra rounds, 7.89 m of wire, hold +0.050 ns with 163 more hold buffers
     - 31 min
   * - detailed route
     - -0.387 ns extracted, TNS -3.66 ns
     - 0 router markers; hold -0.039 ns fast; 8 slew and 4 capacitance misses
     - 46 min on ten threads

Global routing met the flow's setup margin for the first time; in reva-route-4 it ended at -0.582 ns on 790 endpoints.
The window port's paths into the wrappers no longer appear among the failing endpoints.

Repair after routing
--------------------

The stage ran three times on the routed database, as it changed in this session (``make VARIANT=reva repair-route``, six threads).

.. list-table::
   :header-rows: 1

   * - form of the stage
     - planned, slow setup / worst hold
     - measured after, slow setup / worst hold, slew and load misses
     - kept
   * - one pass, buffering allowed, legalised plan (commit 67bfc57)
     - +0.107 ns / -0.092 ns
     - -0.178 ns (3 endpoints, TNS -0.311 ns) / +0.016 ns, 8 and 3
     - the repaired database (signoff-reva-5)
   * - pass 1, sizing only, electrical fixes (commit 82fe494)
     - +0.107 ns / -0.092 ns, no misses
     - -0.156 ns (TNS -0.377 ns) / +0.009 ns, 0 and 0
     - the repaired database of pass 1
   * - pass 2 from pass 1's database
     - +0.115 ns / +0.050 ns
     - -0.190 ns (TNS -0.242 ns) / +0.045 ns, 0 and 0
     - not kept (worse setup)

The electrical fixes cleared every slew and load miss: three nets got a ``sg13g2_buf_16`` at their driver, among them ``u_weight_2.din_q[63]``, which the router had taken 3.7 mm round for 850 um between its pins (0.66 pF), and five tie cells of the weight memories' tied-off test inputs moved beside their pins.
Measured against its plan, each pass came out 0.26 to 0.31 ns short on setup, from the estimates of the nets it changed.
The stage now aims its plan at +0.3 ns, and runs one pass, since the second brought nothing and took 55 min, most of it four detailed-routing sessions for antenna repair.
The worst path that remains runs from the window port's decoded target through the 512-bit read select to ``u_bridge.bridge_rdata`` (``sg13g2_a22oi_1`` and ``sg13g2_nand4_1`` driving 68 to 93 fF), which sizing alone cannot speed up.

Sign-off
--------

signoff-reva-5 ran on the first form above (``signoff run signoff/unukalhai.toml -D variant=reva -j 8``, 26 min) and ended SIGNOFF OPEN: 27 checks passed, and slack, clocks, electrical and record are open.

.. code-block:: text

   OPEN  slack     setup/func/slow_1p08V_125C: -0.17836 ns, u_back.u_window.target[0] to u_control.u_bridge.bridge_rdata[0]; 3 of 22227 endpoints miss, by 0.3109 ns in all
   OPEN  clocks    slew/func/typ_1p20V_25C: 433.9 ps (at most 150), u_front.u_ring_2.rd_data[1]$_DFFE_PP_/CLK; 32 of 10152 pins over
   OPEN  electrical  slew and capacitance: u_weight_2.din_q[63] (660.4 fF), u_weight_2 A_BIST_DIN[63] and three more pins

The clock pins over 150 ps are clocked by tree nets that cross the ring stack: ``clkbuf_8_84_0``, legalised below ring row 3, clocks read registers of ring 2 above it through 1,847 um of wire.
The tree stage now splits such nets (reva-route-6).
The rebuilt check passed against views built from reva-route-3's database, which were still in ``build/views``; it says nothing about this run's views.
