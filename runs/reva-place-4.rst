Revision A, wider channels against congestion
=============================================

The netlist of reva-place-3 with the gap between the ring stacks widened from 100 to 160 um and the channel shared by echo columns 1 and 2 from 100 to 180 um.
The congestion of each placement was probed by global routing on ``3_place.odb`` with the flow's layer adjustments, without the clock tree.

.. code-block:: text

   reva-place-3 floorplan, five rounds:
   Metal2          321649        180538           56.13%             1 /  4 / 2920
   Metal3          539451        330912           61.34%             4 /  1 / 5956
   Metal4          552856        190792           34.51%             1 /  4 / 9678
   Metal5          731773        225570           30.83%             7 /  1 / 3811
   Total          2145729        927812           43.24%            13 / 10 / 22365

   this floorplan, fourth round:
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (299, 97) usage=65535 limit=3400

.. list-table::
   :header-rows: 1

   * - overflowing grid cells
     - reva-place-3
     - this run
   * - echo columns (x from 2000 um)
     - 9,385
     - 6,590
   * - ring rows (x below 1600 um, y from 800 um)
     - 3,042
     - 1,794
   * - row on the keep-out (y 400 to 600 um)
     - 1,627
     - 2,149
   * - all
     - 14,083 (fifth round)
     - 11,210 (fourth round)

Timing at the slow corner with ideal clocks and placement parasitics:

.. code-block:: text

   slow clk_core setup WNS  -0.327 ns  TNS    -1.780 ns  failing    23  hold WNS  -0.676 ns
   slow clk_ctrl setup WNS   1.346 ns  TNS     0.000 ns  failing     0  hold WNS   0.382 ns
   slow clk_adc  setup WNS   7.018 ns  TNS     0.000 ns  failing     0  hold WNS  -0.518 ns

The floorplan check passed all 240 items (50.06%), and the placed netlist has 87,025 standard cells in 1,350,723 um\ :sup:`2`.

Diagnosis
---------

The wider channels cut the overflow over the echo columns and the ring rows by about a third and brought ``clk_core`` within the 5% target at placement (-0.327 ns, against -1.219 ns).
The worst endpoint is now the read-data register of ``u_back.u_weight_2``, then the echo canceller's estimate (-0.19 ns).
The design still does not route: about 6,600 cells overflow around the echo columns, mostly on Metal3 and Metal4, and the global router stopped on GRT-0228 at one grid edge near column 3.
The echo block needs more than wider channels, for example columns that each face a channel of their own, or fewer memories in the columns.
