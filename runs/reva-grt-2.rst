Revision A, clock tree and global route on the reva-plan-2 placement
====================================================================

``make cts grt`` on eight threads from the reva-plan-2 placement, with FFT buffer 1 200 um west of the east core edge.
The memory clock pins now join only a leaf net with fewer than 8 loads.
Each clock tree is built on its own, so the trees of ``clk_core`` and ``clk_ctrl`` are not balanced against each other.

Clock trees
-----------

``make clock-tree STAGE=4_cts`` at the slow corner, placement parasitics:

.. code-block:: text

   clock      sinks  buffers  min ns  max ns mean ns skew ns   slew ns
   clk_core    9356     1746   2.734   3.288   2.966   0.554     0.368
   clk_ctrl     492      102   1.050   1.355   1.243   0.306     0.178
   clk_adc      230       89   1.446   1.916   1.693   0.470     0.420
   CLOCK TREE PASS

No clock net drives more than 8 loads, and the worst sink slew is 0.42 ns.
With ``CLOCK_MAX_FANOUT=4`` the same script fails on 1,675 clock nets, which shows that the fanout check works.
``clk_core`` reaches its registers about 1.7 ns later than ``clk_ctrl`` reaches its own.
The two clocks are synchronous with aligned edges, so the difference counts fully against hold on every path between them.

Timing after the tree
---------------------

``make timing STAGE=4_cts``, propagated clocks, placement parasitics, after the repair in the tree stage's hook:

.. code-block:: text

   slow clk_core setup WNS  -0.884 ns  TNS    -5.804 ns  failing    94  hold WNS  -0.129 ns
   slow clk_ctrl setup WNS   0.273 ns  TNS     0.000 ns  failing     0  hold WNS   0.306 ns
   slow clk_adc  setup WNS   6.587 ns  TNS     0.000 ns  failing     0  hold WNS   0.104 ns
   fast clk_core setup WNS   2.498 ns  TNS     0.000 ns  failing     0  hold WNS  -0.319 ns
   fast clk_ctrl setup WNS   4.967 ns  TNS     0.000 ns  failing     0  hold WNS   0.032 ns
   fast clk_adc  setup WNS  11.410 ns  TNS     0.000 ns  failing     0  hold WNS   0.032 ns

One setup path stands out, from ``u_fft.partial_ll[13]`` to ``u_fft.product[24]`` at -0.884 ns.
The next path from the same register, to ``product[28]``, is at -0.111 ns through the same adder, so the outlier comes from the physical path rather than from the logic.
The rest are within -0.31 ns (FFT operand select, the ``tx_tone`` input into the transmit intake, and the memory window's target into the FFT).
Hold repair in the tree stage started from 7,682 failing endpoints and a worst of -1.357 ns, mostly between ``clk_ctrl`` registers and ``clk_core`` ones, and stopped with ``RSZ-0064``.

Global route
------------

.. code-block:: text

   Metal2          465861        229131           49.18%             0 /  1 /  2
   Metal3          661042        348532           52.72%             1 /  0 / 31
   Metal4          699889        159241           22.75%             1 /  1 / 53
   Metal5          914981        166726           18.22%             2 /  1 / 62
   Total          2741773        903630           32.96%             4 /  3 / 148
   [ERROR GRT-0116] Global routing finished with congestion.

The 139 overflowing grid cells lie in two north-south lines over echo columns 2 and 0 (x near 1994 um and 2304 um), where the router gives Metal5 a capacity of 0, and in 24 grid cells at the east edge of the west ring stack (x 630 to 690 um, y 1000 to 1200 um).
Detailed routing was not started.

Open
----

- The Metal5 lines of capacity 0 over columns 2 and 0 lie 35 to 48 um inside the pin edges, where the short ``VDD!`` pins of the memory end (38.8 um from the pin edge). No supply shape or obstruction of the database covers them, and the cause is not found.
- ``clk_ctrl`` must be delayed by about 1.7 ns at its root to match ``clk_core``, before hold repair.
