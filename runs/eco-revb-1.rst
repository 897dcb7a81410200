eco-revb-1: release 1.1's first ECO run on revision B
=====================================================

``make signoff-eco-revb`` started in the same clean checkout once revision B's release 1.0 flow had written its GDS, at commit d6fe70f, beside eco-reva-4.
Its start database is byte for byte the released one (sha256 f0f68f01..., as in ``views/revb/MANIFEST``).
The plan started the round counter's cells at (150, 690) um, the emptiest 60 um tile within 150 um of its registers' centre (90.8, 759.4) um, and the intake's at (30, 630) um.

.. code-block:: text

   made: 642 edits, 271 cells new or resized, 371 nets routed again
   after   slow setup WNS  -1.724 TNS    -7.450  hold WNS   0.096 TNS    0.000
   after   fast setup WNS   3.035 TNS     0.000  hold WNS   0.037 TNS    0.000
   after   slew violations 0, capacitance violations 0

The closure ECO's first round sized 13 cells and gave four clock nets useful skew, and planned -1.134 ns.
The run was stopped there, so that revision A's ECO could finish its checks and sign-off within the session.
Revision B's rows are denser than revision A's round the intake (runs/revb-route-2.rst), and its patch needs a start tile with more room, or fewer cells on the first value's path, before it can close.

eco-revb-2 and eco-revb-3
-------------------------

Two trials of a first version of a new patch and plan on revision B's release 1.0 database, side by side on seven threads each, in scratch clones of commit 8e6f828 (this version was not committed; the committed one, 413c238, adds the changes of eco-revb-4).
The patch reads ``round_count`` and ``next_q`` at their flip-flops' inverted outputs, which release 1.0 leaves free, and the synchronizer through two buffers a bit, since release 1.0's true outputs already drive up to eight inputs; every new net over eight inputs keeps seven or fewer and passes the rest through buffers (7 buffers, 299 cells).
Each cell starts at the mean of the centres of the nets it is on, and the plan legalises the cells on its own copy of the database in four batches: the 33 gates at D pins, then the rest in three batches of 89 by falling chain length.
eco-revb-2 kept the mapping's drive, eco-revb-3 doubled every cell's drive where the kit has a double.

.. code-block:: text

   eco-revb-2  batch 1: 89 cells (chains of 13 to 14 gates), moved by legalisation 48.4 um at the median, 71.7 um at most
               batch 3: 88 cells (chains of 2 to 10 gates), moved by legalisation 87.9 um at the median, 158.3 um at most
               made: 698 edits, 299 cells new or resized, 399 nets routed again
               after   slow setup WNS  -1.656 TNS    -7.621  hold WNS   0.096 TNS    0.000
   eco-revb-3  batch 1: 89 cells (chains of 13 to 14 gates), moved by legalisation 54.7 um at the median, 77.3 um at most
               made: 698 edits, 299 cells new or resized, 399 nets routed again
               after   slow setup WNS  -1.729 TNS    -8.084  hold WNS   0.096 TNS    0.000

Both were stopped in the closure ECO's first round.
Within 60 um of the round counter's registers only 13% of the row length is free, mostly in gaps of one to four sites, so a batch of cells legalised together lands 50 to 90 um from its places, in no order along its chains.
In eco-revb-2 the first value's path from ``g_sync[7]`` to ``round_count[8]`` took 9.58 ns through 15 cells; single-strength XNOR and OAI gates with four to eight inputs took 0.84 to 1.25 ns each, at rising slews up to 1.18 ns.

eco-revb-4
----------

The patch and plan of commit 413c238 (run from a scratch clone before the commit, whose edit list on revision A equals the committed plan's byte for byte): every free cell is legalised one at a time in its batch, from the registers that start its chain, and placed again after its predecessors have legal sites; and a gate that the kit has in one strength only (XOR, XNOR, OAI, NAND3, NAND4) drives a buffer where it has four inputs or more (18 buffers, 310 cells).

.. code-block:: text

   batch 0: 33 cells (chains of 0 to 0 gates) in 1 steps, 64 passes, moved by legalisation 10.7 um at the median, 26.8 um at most
   batch 1: 93 cells (chains of 13 to 19 gates) in 93 steps, 1927 passes, moved by legalisation 29.9 um at the median, 60.1 um at most
   batch 2: 93 cells (chains of 11 to 13 gates) in 93 steps, 930 passes, moved by legalisation 48.5 um at the median, 85.8 um at most
   batch 3: 91 cells (chains of 2 to 11 gates) in 91 steps, 366 passes, moved by legalisation 59.8 um at the median, 152.9 um at most
   made: 720 edits, 310 cells new or resized, 410 nets routed again
   after   slow setup WNS   0.047 TNS     0.000  hold WNS   0.096 TNS    0.000
   after   fast setup WNS   3.035 TNS     0.000  hold WNS   0.037 TNS    0.000
   after   slew violations 9, capacitance violations 0

Setup was met after the edits, at +0.047 ns.
Nine pins missed the slew limit behind the intake's ``eco_core_reset_14`` (a NOR4 that keeps seven of its nine inputs), and the closure ECO's first round sized it to double drive, sized two of release 1.0's fanout buffers for setup and gave two of release 1.0's endpoints under 0.050 ns of hold a delay cell:

.. code-block:: text

   eco round 1 from 6_1_eco.odb
   after   slow setup WNS   0.097 TNS     0.000  hold WNS   0.096 TNS    0.000
   after   fast setup WNS   3.034 TNS     0.000  hold WNS   0.050 TNS    0.000
   after   slew violations 0, capacitance violations 0
   after   clock misses 0

The round also sized two of release 1.0's buffers for its 0.1 ns setup margin (``fanout40863`` to ``sg13g2_buf_8``, ``fanout42137`` to ``sg13g2_buf_16``) and gave two of release 1.0's endpoints under 0.050 ns of hold a delay cell, though setup and hold were met.
The sign-off command's ``electrical``, ``slack``, ``corners``, ``parasitics``, ``frozen``, ``clocks``, ``constrained``, ``exceptions`` and ``sdc`` checks were run on this database alone (``--only``, scratch output): setup +0.097 ns and hold +0.050 ns, equal to the flow's measure, and no pin over the fanout, slew or load limits; ``frozen`` failed, because legalisation had moved both resized buffers (``fanout40863`` by 3.84 um, ``fanout42137`` by one row).
From commit 6d145ac the ECO stage runs the closure rounds with no setup or hold margin, so that they mend only misses: on this database, the slew miss behind ``eco_core_reset_14``.

eco-revb-5 and signoff-eco-revb-1
---------------------------------

``make -j2 signoff`` ran revision B's ECO beside revision A's (eco-revb-5, runs/release-1.1.rst), with the ECO stage of 6d145ac.
Its plan, edits and measure after the edits equal eco-revb-4's line for line (+0.047 ns, nine slew misses).
The closure round, now with no setup or hold margin, sized only the intake's ``eco_core_reset_14`` to double drive, and the second round found nothing to do:

.. code-block:: text

   eco: sizing round 1, 0 endpoints under 0.000 ns at the slow corner
   eco: eco_core_reset_14 sg13g2_nor4_1 to sg13g2_nor4_2, slew and load misses 9 to 0
   eco: 0 of 0 endpoints under 0.000 ns of hold given a delay cell
   made: 1 edits, 1 cells new or resized, 5 nets routed again
   after   slow setup WNS   0.050 TNS     0.000  hold WNS   0.096 TNS    0.000
   after   fast setup WNS   3.035 TNS     0.000  hold WNS   0.037 TNS    0.000
   after   slew violations 0, capacitance violations 0
   kept: the database of eco round 1

The floorplan and pin check, the four-state reset check on the patched RTL, the scan shift simulation and the clock tree check passed on the final database (sha256 80b7caae...), and the views were written into ``views/revb-1.1``.

``signoff run signoff/unukalhai-eco.toml -D variant=revb -j 7 --record`` (signoff-eco-revb-1) ended in ``SIGNOFF PASS unukalhai-eco-revb: 32 passed; not applicable: levels, record``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.050, +2.016, +3.032 ns and hold +0.096, +0.072, +0.037 ns at the slow, typical and fast corners
   * - frozen
     - ports, pins, pin order, outline and placement unchanged; 310 cells added (one of them sized in the closure round), 0 of release 1.0's removed, resized or moved, 636 nets routed again (goals 440 and 690)
   * - electrical
     - no pin over the slew, capacitance or fanout limits (19 of 19)
   * - equiv, rtl
     - PASS against the resynthesised patched RTL and the patched RTL
   * - bench, gatesim, coverage, mutants, faults
     - as signoff-eco-reva-2 (the same patched RTL); gate-level runs 24 of 24 on this netlist
   * - routing, antenna, drc, lvs, placement, grid, macros
     - PASS, 0 router and DRC markers
   * - power, ir
     - 107.66 mW (55.76 mW in the clock network), IR drop 1.84 mV (0.154%)
   * - clocks
     - worst clock-pin slew 84.2 ps typical, port registers at most 0.421 ns from the mean on ``clk_core``
   * - record
     - 16 figures written to ``runs/signoff.csv``, not compared

``runs/eco_revb.png`` (``make eco-picture VARIANT=revb``) shows the patch on this database, coloured as ``runs/eco_reva.png``: the die's west edge is at the left and a memory along the top; the patch's cells spread among the registers and south and east of them, where the rows have free sites.
