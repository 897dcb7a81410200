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
