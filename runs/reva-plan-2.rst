Revision A, no line of macros across the block
==============================================

FFT buffer 1 leaves the row on the keep-out and stands over FFT buffer 0 in the southeast, 80 um above it and 200 um west of the east core edge.
Tap 1 stays on the keep-out alone, so the intake channel and the south logic area now meet along 1,100 um instead of through an 80 um gap and a 222 um passage.
The echo columns are turned so that column 1 stands against the east core edge and faces column 0 across a 200 um channel, and column 2 backs onto column 0 and faces the open logic area.
The channel between ring rows 1 and 2 and the echo channel take cells only in 40 um strips along their pin edges.
The grid over the standard cells is TopMetal1 only, joined to the Metal1 rails by via stacks, and the global router's layer reductions are 0.3, 0.2, 0 and 0 on Metal2 to Metal5.
The netlist is that of reva-place-6.

Why
---

A global route of 40 rounds on the reva-echo-2 placement, taken with the old reductions (0.5, 0.35, 0.15 and 0.15) and with the new ones, gave these totals:

.. code-block:: text

   old reductions   Total   2198131   950284   43.23%   13 / 14 / 16414
   new reductions   Total   2736892   926820   33.86%   12 /  9 /  7923

With the new reductions the remaining overflow sat in three places.
There were 1,635 grid cells over column 3, which carried the horizontal buses from the two channels east of it.
There were 1,716 grid cells over ring rows 2 and 3, from logic in the middle of the ring channel.
And there were 1,598 grid cells across the row on the keep-out, with nets from the intake channel to the south area routed through the keep-out itself.
Four Metal5 grids over the standard cells were tried on the floorplan database.
Every one stopped pdngen with ``PDN-0179``, because the via stacks from TopMetal1 to the rails fail within about 9 um of a Metal5 strap that runs along the rails.
The Metal4 straps that had stood in for them are not allowed by the grid rule, which puts the grid on Metal5 and TopMetal1 only.

Result
------

``make place`` on eight threads, then global route for 10 rounds on ``3_place.odb``:

.. code-block:: text

   240 passed, 0 failed; die 2753.28 x 1719.90 um, cells 1291827 um2, utilization 50.03%
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          465787        206761           44.39%             0 /  1 / 126
   Metal3          661024        328021           49.62%             1 /  0 /  2
   Metal4          699783        135585           19.38%             0 /  1 / 90
   Metal5          915115        157099           17.17%             6 /  0 / 314
   Total          2741709        827466           30.18%             7 /  2 / 532

   slow clk_core setup WNS  -0.261 ns  TNS    -3.082 ns  failing    29  hold WNS  -0.675 ns
   slow clk_ctrl setup WNS   0.896 ns  TNS     0.000 ns  failing     0  hold WNS   0.376 ns
   slow clk_adc  setup WNS   6.269 ns  TNS     0.000 ns  failing     0  hold WNS  -0.485 ns

.. list-table::
   :header-rows: 1

   * - quantity
     - reva-place-6 (reva-echo-2 plan)
     - this run
   * - overflowing grid cells at global route
     - 6,940 after 30 rounds (new reductions)
     - 339 after 10 rounds
   * - ``clk_core`` setup WNS, TNS at placement
     - -0.442 ns, -2.7 ns
     - -0.261 ns, -3.1 ns

That placement had FFT buffer 1 against the east core edge.
Of the 339 grid cells left, 216 were vertical edges over FFT buffer 1, where nets from buffer 0's channel turned north across it.
With the buffer moved 200 um west of the edge, the same probe gave:

.. code-block:: text

   Metal2          465861        209497           44.97%             0 /  0 /  0
   Metal3          661042        323079           48.87%             1 /  0 /  2
   Metal4          699889        128945           18.42%             0 /  0 /  0
   Metal5          914981        147310           16.10%             6 /  0 / 282
   Total          2741773        808831           29.50%             7 /  0 / 284

The 120 grid cells left are Metal5 edges in two north-south lines over columns 2 and 0, about 35 um and 47 um inside their pin edges, with a capacity of 0 there.
No supply shape or obstruction of the database lies in those grid cells, so the cause is not found yet.
The worst setup path is now the transmit FIFO's read pointer, which fans out to the echo canceller's previous-tone write data.
