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
