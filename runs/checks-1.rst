Own checks: clock slew by pin, routed wires, pins of revision B
===============================================================

The clock tree check now judges each sink against its own pin's slew limit, as the tool's slew check gives it (the Liberty ``max_transition`` of the pin, or the library default where the pin has none), at both corners of the flow.
Before, every sink was held to the standard cells' default of 2.51 ns, which is about four times the memories' clock pin limit (0.60 ns slow, 0.38 ns fast).
The floorplan check's self-test now covers its routed-wire items, and the pin comparison of revision B with revision A is exact and writes a table.
All figures come from the working tree after commit 1ded039, with other changes in progress, on ``build/reva/results/4_cts.odb`` as rebuilt for this round.

Clock trees
-----------

``make clock-tree STAGE=4_cts``, placement parasitics:

.. code-block:: text

   clock      sinks  buffers  min ns  max ns mean ns skew ns slew ns   over
   clk_core    9457     1737   2.708   3.288   2.972   0.581   0.422      0
   clk_ctrl     492      105   0.655   0.811   0.791   0.156   0.059      0
   clk_adc      230       91   1.691   2.116   1.965   0.425   0.323      0

   worst sink slew against its own pin's limit
   clock     slew ns limit ns slack ns corner sink
   clk_core    0.037    0.380    0.343 fast   u_front.u_ring_0.u_sram/B_CLK
   clk_ctrl    0.059    2.507    2.449 slow   u_control.u_registers.cfg_offsets[51]$_DFFE_PN0P_/CLK
   clk_adc     0.027    0.380    0.353 fast   u_front.u_ring_1.u_sram/A_CLK

   CLOCK TREE PASS

The sinks, insertion delays and worst slews are the same as the previous script gives on the same database.
The sink with the least slack is now a memory clock pin at the fast corner for ``clk_core`` and ``clk_adc``.

.. list-table:: Slew judgement on the same database
   :header-rows: 1

   * - item
     - before
     - after
   * - limit
     - 2.51 ns for every sink, slow corner
     - each pin's own, at the slow and fast corners
   * - worst figure for ``clk_core``
     - slew 0.422 ns against 2.51 ns
     - slack 0.343 ns (0.037 ns against 0.380 ns, memory clock pin, fast)
   * - memory clock pin at 1.0 ns (self-test)
     - passes
     - fails

``make test-clock-tree`` loads the same database, overloads one ``clk_core`` leaf with nine sinks of other leaves, feeds one ``clk_adc`` register from its port and sets the slew at one memory clock pin to 1.0 ns, all in memory.
It writes to ``build/checks/clock_tree`` and reports each planted fault as caught:

.. code-block:: text

   FAIL net clknet_leaf_57_clk_core_regs drives 17 loads, limit 8
   FAIL clk_core sink u_back.u_fftbuf_0.g_64x64.u_sram/A_CLK slew 1.0000 ns over its limit 0.3800 ns at the fast corner
   FAIL clk_adc sink u_adc_reset.hold_meta$_DFF_P_/CLK is driven straight from a port
   SELF-TEST PASS

A copy of the script that held the slew to 2.51 ns again missed the memory pin, and its self-test ended in ``SELF-TEST FAIL (1 missed)``.

Floorplan check
---------------

``make test-floorplan`` runs six cases and ends in ``self-test passed``.
The new case with routed wires fails on the TopMetal1 signal wire of ``rx_im[0]``, on the ``smp_data[0]`` wire in the keep-out and on one ``VDD`` stripe on TopMetal2, and passes the allowed Metal4 wire and TopMetal1 stripe.
With the wire reader replaced by one that returns nothing, the self-test misses the two wire items and fails.

The pin comparison writes ``reports/pin_compare.txt`` in the work folder, one line for each group:

.. code-block:: text

   group    compared differing  worst um  first difference
   west           26         0     0.000
   south         143         0     0.000
   east           49         0     0.000
   north          59         0     0.000
   supply         73         0     0.000

These lines come from revision A's tree database checked against its own floorplan database in a copy of the flow in ``build/checks``, which only shows that the comparison reads a real database.
On the self-test copies it reports the moved south pin (1.920 um), the two swapped north pins and their order, and the narrower ``VDD`` strap (1.000 um), each in its own group alone.

Not checked
-----------

Revision B's floorplan database does not exist yet, so the comparison has not been run on it.
The clock tree check has not been run on a routed database with SPEF in this round, and its self-test always uses placement parasitics.
The older floorplan cases still come from an earlier plan, so they also fail on the orientation of four back-end memories.
One run of the clock tree check was stopped from outside (``Terminated``) and passed when run again.
