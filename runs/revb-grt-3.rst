Revision B, a narrower ring channel
===================================

Revision B on the netlist of revb-grt-2, with the channel between ring rows 1 and 2 narrowed for revision B only, from the floorplan to global routing.
Synthesis was taken over from revb-grt-2, and each try ran ``make VARIANT=revb WORK=build/revb_fp NUM_CORES=4 floorplan place cts grt`` on four threads.
Revision A keeps its 140 um channel and was not run again.

Cause
-----

Ring rows 2 and 3 hang from the north edge as one stack, so in revision B the ring channel and the intake channel under ring row 3 share 403 um of height (140 um and 263 um), where revision A had 490 um.
Any east-west bus that leaves the west half of the ring stacks, the intake or tap 1 for the rest of the block crosses x 600 to 700 um on its way to the gap between the stacks.
The grid cells over lie in two columns there, x 626 to 641 um, under the TopMetal1 strap pair at x 627 and 634 um.
The via stacks from those straps to the rails leave 21 east-west tracks in a grid cell where its neighbours have 24, and the two columns overflow in both channels at once:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:21 usage:24 overflow:3
   	bbox = (626.4000, 597.6000) - (633.6000, 604.8000) on Layer -

Change
------

``flow/plan.tcl`` sets the ring channel to 100 um when the variant is revision B.
Ring rows 2 and 3 then stand at y 1082.08 and 852.31 um (1042.08 and 812.31 um before, 1129.02 and 899.25 um in revision A), and the intake channel is 303 um high.
The 40 um cell strips stay, with 20 um free of cells between them.
In both tries the floorplan check passed 245 items, and the pin comparison with revision A found no difference in any group (west 26, south 143, east 49, north 59, supply 72).

A first try at the 80 um minimum gave the intake channel 323 um, with the ring channel filled by the two strips.
Its overflow there fell to about 100 grid cells, but the ring channel took over: east-west at x 547 to 648 um, where the channel's buses turn into the gap between the stacks, and then north-south straight across rings 0 and 2, where the capacity is zero.
After 25 extra rounds 822 cells were over, 613 of them vertical over the ring rows, and the try was stopped in round 26.

With 100 um the ring channel stays clear, but global routing still does not converge.
The overflow stops falling after 15 extra rounds at about 260 to 300 grid cells, half of them in the intake channel (the strap columns and ring row 3's pin edge at y 800 to 870 um) and the rest around tap 1 and echo column 2.
After 30 rounds the router went on as in revb-grt-2:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_2_clk_core_regs
   [INFO GRT-0102] Start extra iteration 1/30

The new set started at 1,240 grid cells over after 5 rounds, and the run was stopped in its round 6.

.. list-table::
   :header-rows: 1

   * - ring channel
     - intake channel
     - cells (tracks) over after 10 extra rounds
     - after 15
     - after 20
     - after 25
     - end
   * - 140 um (revb-grt-2, first try)
     - 263 um
     -
     -
     - 1,518 (2,039)
     -
     - stopped after five more sets
   * - 80 um
     - 323 um
     - 794 (898)
     - 480 (535)
     - 456 (535)
     - 822 (877)
     - stopped in round 26
   * - 100 um
     - 303 um
     - 759 (837)
     - 276 (298)
     - 257 (284)
     - 301 (312)
     - stopped in round 6 of the second set

The tries took 14 and 17 minutes to the tree, and 16 and 19 minutes of global routing before they were stopped, 6 of them for pin access.

What is open
------------

No split of the 403 um removes the overflow, because the east-west tracks of the two channels add up to the same count at every split, and the strap columns at x 627 and 634 um are short in both.
The 100 um channel is kept as the best of the three, with about half the grid cells over of the 80 um try and a sixth of revb-grt-2's after 20 rounds, but revision B still needs east-west room or less east-west traffic across x 600 to 700 um.
A 90 um channel was not tried.
Global routing never finished, so there is no final congestion table, no repair at global route and no setup or hold figure after it.
At the tree stage of the 100 um try the last line of the setup repair showed +0.001 ns and 3 violating endpoints, and the hold repair inserted 929 buffers.
No detailed route or sign-off run was made.
