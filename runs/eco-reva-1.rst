eco-reva-1: release 1.1's first ECO run on revision A
=====================================================

The first run of ``make signoff-eco-reva`` started in the clean checkout that had just rebuilt release 1.0 (commit f286e39, fast-forwarded to 199ac63).
Its start database, ``build/reva/results/6_final.odb``, is byte for byte the released one (sha256 17884c66..., as in ``views/reva/MANIFEST``).

The plan placed the patch's 325 cells at the centres of the registers they serve, (63.7, 831.3) um for the intake and (134.8, 818.4) um for the round counter, and re-fed 33 flip-flops.
The edit session legalised them with every other cell locked (maximum displacement 97.7 um), routed 425 nets again without a router violation, and repaired one antenna on the way.

.. code-block:: text

   made: 750 edits, 325 cells new or resized, 425 nets routed again
   before  slow setup WNS -14.569 TNS  -103.810  hold WNS   0.100 TNS    0.000
   before  fast setup WNS   0.411 TNS     0.000  hold WNS   0.046 TNS    0.000
   before  slew violations 0, capacitance violations 0

Hold, slew and load were met, but 25 endpoints of the round counter missed setup at the slow corner.
The worst path ran from the synchronizer's bit 15 through the patch's Gray conversion and the first value's reduction modulo 17, which the mapping had built as a divider of 27 single-drive cells, each driving tens of micrometres of wire with slews up to 1.36 ns, to ``round_count[10]`` at 25.42 ns against 10.85 ns.
The placement estimate of eco-plan-1 had stacked the new cells on one point and did not show it.
The closure ECO's first round sized 39 cells, most of them the patch's, and was stopped: a sizing round could not recover 14.6 ns.

The next patch reduces the ring cycle modulo 17 from its digits (256 is 1 and 16 is -1 modulo 17), 13 cell levels instead of 27, and the plan places every cell of the patch at double drive where the kit has one (commit d6536a0).

eco-reva-2
----------

The second run (commit d6536a0) placed 255 cells, routed 355 nets again without a router violation, and measured:

.. code-block:: text

   made: 610 edits, 255 cells new or resized, 355 nets routed again
   after   slow setup WNS  -1.227 TNS    -9.490  hold WNS   0.100 TNS    0.000
   after   fast setup WNS   3.048 TNS     0.000  hold WNS   0.046 TNS    0.000
   after   slew violations 0, capacitance violations 0

The first value's path now met its period, and the worst path was release 1.0's own: the synchronizer's bit 15, whose output now drove 19 pins (1.02 ns), the ripple of 15 XOR gates, the select, and a route from release 1.0's last gate to the patch's final gate at the centre of the counter and on to ``round_count[3]`` (0.65 and 0.62 ns), 12.02 ns against 10.80 ns.
The run was stopped in the closure ECO's first round.
The third patch takes the synchronizer outputs through a buffer each and starts each final gate at its flip-flop (commit of this record).

eco-reva-3
----------

The third run (commit a54a4fe) placed 271 cells and routed 371 nets again without a router violation:

.. code-block:: text

   made: 642 edits, 271 cells new or resized, 371 nets routed again
   after   slow setup WNS  -0.938 TNS    -2.587  hold WNS   0.100 TNS    0.000
   after   fast setup WNS   3.047 TNS     0.000  hold WNS   0.046 TNS    0.000

Release 1.0's own path met its period again, and six endpoints of the first value missed, ``round_count[7]`` to ``[15]``, the worst by 0.938 ns through 14 cells.
Their single-drive XOR gates drove 0.03 to 0.07 pF each, because the round counter's registers sit where the cells fill 95% of a 120 um square and legalisation spread the patch's cells from x 10 to 340 um and y 737 to 869 um.
The run was stopped in the closure ECO's first round, which had sized one of the patch's buffers.
The fourth plan starts the round counter's cells at the emptiest 60 um tile within 150 um of its registers, (210, 810) um, with 1,372 um2 free, instead of at their centre.

eco-reva-4
----------

The fourth run (commit d6fe70f) started the round counter's cells at (210, 810) um, the emptiest 60 um tile within 150 um of its registers (1,372 um2 free), and the intake's at (30, 750) um:

.. code-block:: text

   made: 642 edits, 271 cells new or resized, 371 nets routed again
   after   slow setup WNS  -0.435 TNS    -0.868  hold WNS   0.100 TNS    0.000
   after   fast setup WNS   3.048 TNS     0.000  hold WNS   0.046 TNS    0.000
   after   slew violations 0, capacitance violations 0

Three endpoints of the first value missed.
The closure ECO's first round then planned from this database: it sized three of the patch's input buffers (to -0.407 ns), clocked ``round_count``'s three late registers later through delay cells on their leaf nets (useful skew, planned +0.041 ns), and gave 13 endpoints under 0.050 ns of hold a delay cell, one of them ``round_count[7]``'s scan input, which the skew took to -0.047 ns.

The first round's edits were made and measured as planned, and the second round found nothing to size:

.. code-block:: text

   eco round 1 from 6_1_eco.odb
   after   slow setup WNS   0.053 TNS     0.000  hold WNS   0.100 TNS    0.000
   after   fast setup WNS   3.048 TNS     0.000  hold WNS   0.048 TNS    0.000
   after   slew violations 0, capacitance violations 0
   after   clock misses 0
   eco round 2 from 5_2_route_eco_1.odb
   eco: 0 cells sized, worst setup 0.053 ns at the slow corner
   kept: the database of eco round 1

On the final database the floorplan and pin check passed 240 of 240 items, the four-state reset check passed on the patched RTL, and the scan shift simulation passed with 10,152 scan flip-flops on chains.
The target then stopped at the clock tree check for want of ``6_final.sdc``, which the ECO stage had not written.
The stage now writes it (commit 2e13115); the file was written as the stage writes it, and the target's remaining commands, the clock tree check, the views and the sign-off run, ran by hand in the same checkout at that commit.
The clock tree check passed.

signoff-eco-reva-1
------------------

``signoff run signoff/unukalhai-eco.toml -D variant=reva -j 7 --record`` on eco-reva-4's database, views and the patched copy ended in ``SIGNOFF FAIL unukalhai-eco-reva``: 29 checks passed, three failed, and ``levels`` and ``record`` were not applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.053, +2.046, +3.039 ns and hold +0.100, +0.082, +0.048 ns at the slow, typical and fast corners; the check failed only because the pending row for the earlier setup miss had nothing left under it, and the row is removed
   * - frozen
     - ports, pins, pin order, outline and placement unchanged, 289 cells added, none removed, resized or moved, 575 nets routed again (goals 440 and 690); the check failed only because ``except = ["FILLER_*"]`` matched no change, since the check leaves fill out of placement itself, and the entry is removed
   * - electrical
     - 18 pins of the patch over the Liberty fanout limit of 8, the worst ``eco_core_reset_84/X`` with 17 and ``eco_core_reset_230/Y`` with 16: the patch's selects each drive the round counter's 16 final gates. This stands in ``signoff/pending`` until the netlist patch buffers its selects and the ECO runs again
   * - equiv, rtl
     - PASS against the resynthesised patched RTL and the patched RTL
   * - bench, gatesim, coverage, mutants, faults
     - PASS (faults 7 of 7)
   * - routing, antenna, drc, lvs, placement, grid, macros
     - PASS
   * - power, ir
     - 107.83 mW (release 1.0: 107.73 mW), IR drop 2.74 mV (0.228%)
   * - goals, rebuilt, crossings, structure, clocks, sdc, constrained, exceptions, corners, parasitics, size, design, lock
     - PASS

The views of release 1.1 for revision A (``views/reva-1.1``) come from this database; ``rebuilt`` passed on them.

eco-reva-5
----------

The patch and plan of commit 413c238 (eco/README.rst), run from a scratch clone before the commit on seven threads, beside eco-revb-4 (runs/eco-revb-1.rst); its edit list equals the committed plan's byte for byte.
The patch reads ``round_count`` and ``next_q`` at their flip-flops' free inverted outputs, keeps every net at eight inputs or fewer (18 buffers), and the plan legalises the 310 cells itself, those at D pins first and then one at a time by falling chain length:

.. code-block:: text

   batch 0: 33 cells (chains of 0 to 0 gates) in 1 steps, 68 passes, moved by legalisation 6.9 um at the median, 13.4 um at most
   batch 1: 93 cells (chains of 13 to 19 gates) in 93 steps, 1489 passes, moved by legalisation 16.4 um at the median, 40.7 um at most
   batch 2: 93 cells (chains of 11 to 13 gates) in 93 steps, 761 passes, moved by legalisation 21.5 um at the median, 58.7 um at most
   batch 3: 91 cells (chains of 2 to 11 gates) in 91 steps, 331 passes, moved by legalisation 21.6 um at the median, 86.2 um at most
   made: 720 edits, 310 cells new or resized, 410 nets routed again
   after   slow setup WNS   0.111 TNS     0.000  hold WNS   0.100 TNS    0.000
   after   fast setup WNS   3.048 TNS     0.000  hold WNS   0.046 TNS    0.000
   after   slew violations 0, capacitance violations 0
   after   clock misses 0

Setup, hold, slew and load were met after the edits, so no closure round ran.
The sign-off command's ``frozen``, ``equiv``, ``rtl``, ``electrical`` and timing checks were run on this database alone (``--only``, scratch output): all passed but ``electrical``, whose only failing item was the pending row for the fanout miss with nothing left under it (the row is removed in 413c238); setup +0.111 ns and hold +0.046 ns, equal to the flow's measure.

eco-reva-6 and signoff-eco-reva-2
---------------------------------

``make -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` in the checkout that rebuilt release 1.0 (runs/release-1.1.rst) ran the ECO at commit 413c238 with the ECO stage of 6d145ac (eco-reva-6).
Its plan, edits and measure equal eco-reva-5's line for line: 310 cells, 410 nets routed again, +0.111 ns setup and +0.046 ns fast hold after the edits, no slew or load miss, so no closure round ran.
The floorplan check, the four-state reset check on the patched RTL, the scan shift simulation and the clock tree check passed on the final database (sha256 9263095c...), and the views were written into ``views/reva-1.1``.

``signoff run signoff/unukalhai-eco.toml -D variant=reva -j 7 --record`` (signoff-eco-reva-2) ended in ``SIGNOFF PASS unukalhai-eco-reva: 32 passed; not applicable: levels, record``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.111, +2.048, +3.039 ns and hold +0.100, +0.081, +0.046 ns at the slow, typical and fast corners
   * - frozen
     - ports, pins, pin order, outline and placement unchanged; 310 cells added, 0 removed, resized or moved, 573 nets routed again (goals 440 and 690)
   * - electrical
     - no pin over the slew, capacitance or fanout limits (19 of 19)
   * - equiv, rtl
     - PASS against the resynthesised patched RTL and the patched RTL
   * - bench, gatesim, coverage, mutants, faults
     - 12 runs pass; 24 of 24 gate-level runs; 99.70% of lines, 97.42% of branches; 28 of 30 and 18 of 20 control mutants caught; faults 7 of 7
   * - routing, antenna, drc, lvs, placement, grid, macros
     - PASS, 0 router and DRC markers
   * - power, ir
     - 107.74 mW (56.12 mW in the clock network), IR drop 2.73 mV (0.228%)
   * - clocks
     - worst clock-pin slew 118.8 ps typical, port registers at most 0.408 ns from the mean on ``clk_core``
   * - record
     - 16 figures written to ``runs/signoff.csv``, not compared

``runs/eco_reva.png`` (``make eco-picture VARIANT=reva``, ``scripts/eco_picture.py``) shows the patch on this database: its 33 gates at D pins red, its other 277 cells orange, the 96 registers that it reads or feeds blue, release 1.0's cells grey.
