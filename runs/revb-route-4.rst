Revision B from a clean checkout: revb-route-4 and signoff-revb-1
=================================================================

``make signoff-revb NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 9102c83, with an empty environment but for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE`` and ``HOME``, and the clone's ``build/`` a plain folder.
It started at 06:57 and ended at 10:55 (machine clock), 3 h 58 min in all, of which the sign-off run took 21 min.

Two things outside ``make signoff-revb`` of 9102c83 happened during the run, both written down here:

- The floorplan check that follows the final stage compares revision B's pins with revision A's floorplan, ``build/reva/results/2_floorplan.odb``, which ``make signoff-revb`` of 9102c83 does not build. ``make VARIANT=reva floorplan NUM_CORES=1`` was run in the same clone, from the same commit, while the router ran. Commit 2df2c91 adds that step to ``make signoff-revb``.
- The floorplan check of 9102c83 reads the registers behind the ECO's useful-skew chains as clocked from no clock (runs/revb-route-3.rst), and would have stopped the run. The clone was moved to df91668 (``git merge --ff-only``) at 08:42, in the main route, before any stage after it had started. Between 9102c83 and df91668 only the Makefile (the step above) and ``scripts/check_floorplan.py`` changed; every flow script that the run read after the move is the same in both.

Flow
----

The stages up to the router's database repeat expK's figure for figure (global-route wire length 7,703,553 um, and the same violation count and wire length in every round of the detailed route), as the clean-checkout run at 52a05f6 did (runs/revb-route-2.rst).

.. list-table:: Closure ECO rounds, the flow's extracted measure (``reports/5_2_route_repair.rpt``)
   :header-rows: 1

   * - round
     - planned setup, fast hold
     - measured setup (TNS), hold slow and fast
     - slew, load and clock misses
     - cells new or resized, nets routed again
   * - before, the router's database
     -
     - -0.832 ns (-45.422), +0.062, -0.113 ns
     - 0, 2, 40
     -
   * - 1
     - +0.106 ns, +0.050 ns
     - -0.101 ns (-0.120), -0.175, -0.144 ns
     - 2, 0, 2
     - 326, 660
   * - 2
     - +0.105 ns, +0.050 ns
     - +0.072 ns (0.000), +0.096, +0.037 ns
     - 0, 0, 0
     - 56, 110
   * - 3
     - +0.106 ns, +0.050 ns
     - not made: the plan gains no negative slack and removes no miss
     -
     -

The repair report equals expP's (runs/revb-route-3.rst) line for line, but for the name of the starting database.
The flow kept round 2's database.

Sign-off
--------

``signoff run signoff/unukalhai.toml -D variant=revb -j 8 --record`` (signoff-revb-1) ended in ``SIGNOFF PASS unukalhai-revb``: 30 checks passed, and frozen, levels, faults and record were not applicable (the record check wrote the run's 16 figures to ``runs/signoff.csv``, committed from this run).
``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-revb-1
   * - setup slack, slow, typical, fast (function mode)
     - +0.072, +2.015, +3.031 ns
   * - hold slack, slow, typical, fast
     - +0.096, +0.072, +0.037 ns
   * - timed endpoints
     - 49,615
   * - worst clock-pin slew at the typical corner
     - 84.2 ps
   * - port registers' largest offset from their clock's mean
     - 0.422 ns
   * - power at the sustained workload (typical corner)
     - 107.65 mW, 55.76 mW of it in the clock network
   * - static IR drop
     - 1.84 mV (0.154%) on ``VDD``, 1.76 mV (0.146%) on ``VSS``
   * - die area, cell area, wire length
     - 4,496,780 um2, 1,542,940 um2, 6.23 m
   * - DRC markers, router violations
     - 0, 0

The project's own steps before it passed: the floorplan check (245 of 245, the pin comparison in runs/revb-pins-3.rst), the four-state reset check, the scan shift test (8 chains, 1,572 or 1,573 flops on each ``clk_core`` chain, 492 and 224), the clock tree check (``CLOCK TREE PASS``; worst sink slew 0.117 ns at the slow corner, ``clk_core`` skew 1.416 ns over its sinks at the slow corner with the useful skew in it), and the views (``views/revb``, runs/views-revb-1.rst).
The final database is byte for byte that of expP (sha256 f0f68f01...), and its GDS differs from expP's only in the stream's dates.
The routed layout, drawn from the GDS by ``scripts/layout_picture.py``, is ``runs/revb_routed.png``.
