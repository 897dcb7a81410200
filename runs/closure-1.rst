Closure round 1: routing reductions, clock tree and margins before the routed run
=================================================================================

The first routed run (reva-route-2) took 3 h 12 min of detailed routing, and its global route left Metal4 and Metal5 mostly empty while Metal2 and Metal3 ran at about half their derated capacity.
This round chose the flow settings that the next routed run uses, each on a global route or a tree of the same placement, before any detailed routing.
The probe database was a tree (``4_cts.odb``) of the RTL between the freeze and the register stages of runs/rtl-timing-1.rst, so only the comparisons within the table below carry over, not the slack.

Global-route reductions
-----------------------

``global_route -congestion_iterations 30 -allow_congestion`` on the same tree, four threads, TopMetal1 in the range at zero capacity as in flow/grt_layers.tcl:

.. list-table::
   :header-rows: 1

   * - reductions Metal2 / Metal3 / Metal4 / Metal5
     - Metal2 demand
     - Metal3 demand
     - Metal4 usage
     - Metal5 usage
     - overflow
     - wire
     - time
   * - 0.3 / 0.2 / 0 / 0 (reva-route-2)
     - 216,344
     - 319,961
     - 15.0%
     - 12.5%
     - 0
     - 7.27 m
     - 110 s
   * - 0.5 / 0.4 / 0.15 / 0.15
     - 176,368
     - 285,043
     - 27.1%
     - 20.3%
     - 0
     - not read
     - 120 s
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 143,197
     - 259,478
     - 33.6%
     - 24.4%
     - 0, after extra rounds
     - 7.63 m
     - 182 s

The last setting moves a third of the Metal2 demand and a fifth of the Metal3 demand up to Metal4 and Metal5 for 5% more wire, and ends without overflow on this tree.
On the tree of the final RTL (reva-grt-4), with the flow's repair after it, the same setting ended after 13 min with 18 tracks over, 16 of them vertical on Metal4 at the memories' pin edges around tap 1 and the southern ring row, where the memories' Metal4 supply pins leave no vertical capacity:

.. code-block:: text

   Metal4          571442        213814           37.42%             0 /  1 / 16
   Metal5          982805        274349           27.91%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

On that tree 0.5 / 0.4 / 0.15 / 0.15 ended without overflow in 153 s, with Metal2 at 184,649 and Metal3 at 295,382 of demand, Metal4 at 29.6% and Metal5 at 21.8%, and 7.88 m of wire.
That setting is the one used for global routing (flow/grt_layers.tcl).
The placer keeps 0.3 / 0.2 / 0 / 0 (flow/fastroute.tcl), because its routability estimate inflates cells where the derated capacity runs short.
Whether detailed routing is faster is measured by the next routed run.

Clock trees
-----------

On the same placement, the built tree had ``clk_ctrl`` 2.08 ns ahead of ``clk_core`` at the slow corner (mean arrivals), and hold repair at the tree stage inserted 1,679 delay cells and still left -1.41 ns on ``cfg_mu_shift[0]`` into the echo canceller.
A chain of the tree's own buffers at the ``clk_ctrl`` pin (flow/post_cts.tcl), sized by the measured gap in up to three rounds, took 22 buffers and left ``clk_ctrl`` 0.065 ns ahead.
The hold misses between the two clocks disappeared, and the worst hold before repair moved to the memory data inputs.

Memory clock pins now hang on buffers of their own.
On the tree of this run the SRAM's input hold of 0.957 ns at the slow corner, with the twin fed from the leaf level, left ``u_ring_3`` ``B_DIN[29]`` at -0.639 ns after the tree stage's hold repair:

.. code-block:: text

   u_front.u_ring_3.b_din_q[29]/CLK      2.673
   hold51684/X (dlygate4sd3_1)           3.622   data arrival
   memory_clock_buffer_15/X              3.319   memory clock
   library hold time                     0.957
   slack                                -0.639

So the twin is fed up to six levels above the leaf (``MEMORY_CLOCK_LEAD``), which clocks the memory ahead of its registers, where its inputs have about 7 ns of spare setup and its read path gains the same time.

Margins
-------

A hold margin of 0.1 ns at the tree stage took 2,444 hold buffers, nearly all on scan paths between neighbouring flip-flops, so the flow keeps 0.05 ns and the repair after routing closes hold on extracted values.
The setup margin is 0.1 ns.

Not measured here
-----------------

Detailed routing time, the correlation of the estimate with extraction and the sign-off figures come from the routed run (runs/closure.rst).
