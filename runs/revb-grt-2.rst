Revision B, global route on the current flow
============================================

Revision B on the netlist of commit 0ccb1e9 (memory wrappers without load enables), placed with the flow of reva-route-5, to see whether its outline still routes before any of its closure work.
``make VARIANT=revb NUM_CORES=4 synth place cts grt``.

Placement and tree
------------------

The outline step removed 23 rows (86.94 um), for a die of 2753.76 x 1632.96 um and 55.11% utilization at global placement, and the floorplan check passed 245 items, the pin comparison with revision A among them.
The tree stage moved 112 tree buffers beside their loads, as in reva-route-5, and its repair ended at +0.077 ns setup (slow corner, placement parasitics) with hold met after 831 hold buffers.

Global route
------------

Global routing did not converge.
After the 30 extra rounds of the first try the router went on, disabling the wide-wire rule of one clock net after another, and was stopped after five more sets of 30 rounds:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_2_clk_core_regs
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_3_2_clk_core_regs

The overflow sits in one place.
Revision B's ring stack hangs 87 um lower than revision A's, while the tap row above the keep-out stays where it is, so the logic between ring row 3 (pins facing south) and the tap row (pins facing north) has about 260 um of height instead of 345 um.
The congestion reports put the overflow along ring row 3's pin edge (vertical, x 0 to 700 um, y 800 to 900 um) and in the corner east of the tap row (horizontal, x 600 to 700 um, y 500 to 800 um).

A second try kept more vertical capacity for global routing (reductions of 0.4 on Metal2 and 0.1 on Metal4 instead of 0.5 and 0.15).
It moved the overflow but did not remove it: after 20 extra rounds 1,447 grid cells were still over, most of them now horizontal in the corner east of the tap row, and the 25th round had 18,509 tracks over.
It was stopped, and the change was taken back.

.. list-table::
   :header-rows: 1

   * - try
     - reductions Metal2 / Metal4
     - grid cells over after 20 extra rounds
     - tracks over
   * - first
     - 0.5 / 0.15
     - 1,518 (at 20 rounds of its last set)
     - 2,039
   * - second
     - 0.4 / 0.1
     - 1,447
     - 1,982

What is open
------------

Revision B needs a floorplan change for the band under ring row 3, not a router setting: either a narrower shared channel between ring rows 1 and 2 so the band keeps its height, or the ring port's logic given room elsewhere.
The macro table of the floorplan document must show that change before the script does.
No detailed route, repair or sign-off run was made of revision B in this session.
