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
