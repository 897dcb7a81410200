Revision A, routed run 3
========================

The netlist of runs/rtl-timing-1.rst and runs/rtl-proof-1.rst, taken from synthesis to GDS with the flow settings of runs/closure-1.rst and the repair after routing.
``make VARIANT=reva route NUM_CORES=10`` after ``make VARIANT=reva grt``, on an empty build folder except for synthesis and the first floorplan step, which were built earlier in the session from the same sources; every later stage was rebuilt after the floorplan's macro step changed (commit 10ddadc and the flow commits before it).

Stages before routing
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup (slow), before and after its repair
     - hold
     - other figures
     - time
   * - placement (ideal clocks, placement parasitics)
     - +0.003 ns, 0 endpoints, after repair
     - not judged
     - 50.06% utilization, 240 floorplan checks passed, 83 cells kept out of the ring stack gaps by the floorplan's blockages
     - 7 min
   * - clock tree (placement parasitics)
     - -0.405 ns (323) to -0.015 ns (5)
     - +0.050 ns at the 0.05 ns margin, 931 hold buffers
     - ``clk_ctrl`` 2.096 ns ahead of ``clk_core`` before its root chain, 0.084 ns after (22 buffers); 22 memory clock pins on buffers of their own
     - 3 min
   * - global route (global-route parasitics)
     - -1.539 ns (410) to -0.344 ns (34), worst ``u_fft.sum_im[0][22]``
     - +0.040 ns, 4 hold buffers
     - no overflow, 7.95 m of wire; 50 chained rebuffer cells removed before it; 586 diodes
     - 11 min

Global routing ran on 0.5 / 0.4 / 0.15 / 0.15:

.. code-block:: text

   Metal2          332351        186748           56.19%             0 /  0 /  0
   Metal3          505651        299242           59.18%             0 /  0 /  0
   Metal4          571442        172806           30.24%             0 /  0 /  0
   Metal5          982805        213258           21.70%             0 /  0 /  0

Detailed route
--------------

``make VARIANT=reva route NUM_CORES=10``: the router went from 30,250 markers after its first round to 0 after its thirteenth, in 26 min.
Three rounds of antenna repair (62, 11 and 3 diodes) each routed again to 0 markers, ``flow/pre_route.tcl`` moved 13 cells to their memory's pin side beforehand, and the memory-pin ECO found no marker to act on.
The router's own report ends with no marker, against 10 in reva-route-2, which took 3 h 12 min on eight threads to reach its 10.
The whole routing stage took 46 min.

Repair after routing
--------------------

``flow/pre_fill.tcl`` in the fill step (26 min, ten threads), from ``reports/5_2_route_repair.rpt``:

.. code-block:: text

   before  slow setup WNS  -2.591 TNS  -326.249  hold WNS  -0.095 TNS   -0.347
   before  fast setup WNS   2.947 TNS     0.000  hold WNS  -0.096 TNS   -1.971
   before  slew violations 150, capacitance violations 98
   planned slow setup WNS  -1.224 TNS    -1.224  hold WNS   0.075 TNS    0.000
   planned slew violations 21, capacitance violations 27
   pass 1: 1476 edits, 596 cells new or resized, 1479 nets routed again
   after   slow setup WNS  -1.404 TNS   -96.941  hold WNS   0.076 TNS    0.000
   after   fast setup WNS   3.006 TNS     0.000  hold WNS   0.043 TNS    0.000
   after   slew violations 60, capacitance violations 37

Hold closed at both corners.
Setup did not: the plan left one endpoint (``u_fftbuf_0.ren_q``) at -1.224 ns, and the nets it buffered and resized came out of the new routes slower than its placement estimates, which use the platform's layer values (runs/correlation-1.rst), so 60 slew pins and a spread of setup misses came back.
The plan's own estimate for the nets it changes is the part of this stage that the fitted layer values (flow/layer_rc.tcl) correct for the next run.

GDS and sign-off
----------------

``make VARIANT=reva final NUM_CORES=4`` streamed the GDS in 4 min.
The project's checks on ``6_final.odb``:

.. code-block:: text

   clock tree   PASS  clk_core 2.165 to 3.444 ns, clk_ctrl 2.963 to 3.115 ns, clk_adc 0.768 to 1.670 ns (slow corner, the final report's SPEF)
   scan shift   PASS  8 chains
   floorplan    231 passed, 9 failed: the repair after routing had sized 32 scan flip-flops to sg13g2_sdfrbp_2,
                which the scan check refuses and whose chains it then does not trace (fixed in the flow since)

The sign-off run is runs/signoff-reva-3.rst: setup -1.429 ns at the slow corner on 317 endpoints, hold, DRC, routing, LVS, antenna, the register proof and the IR drop all pass, and clock slew at the typical corner, slew and capacitance remain.
The routed layout picture (runs/reva_routed.png) comes from this run's GDS.

.. list-table:: Against reva-route-2
   :header-rows: 1

   * - figure
     - reva-route-2 (signoff-reva-1)
     - reva-route-3 (signoff-reva-3)
   * - detailed routing
     - 3 h 12 min, ends with 10 markers
     - 26 min of routing, 46 min with antenna rounds, ends with none
   * - setup, slow corner
     - -2.705 ns, 1,066 endpoints
     - -1.429 ns, 317 endpoints
   * - hold
     - -0.050 ns fast
     - +0.028 ns fast
   * - slew and capacitance pins over, slow
     - 442 and 129
     - 66 and 40
   * - clock pins over 150 ps, typical
     - 90
     - 56
   * - DRC markers
     - 483 (NW.b1)
     - 0
   * - register proof against the RTL
     - 115 differ, 56 undecided
     - pass
