Release 2.0, both revisions from a clean clone, and the closure ECO's tree edits (run rel20-4)
=============================================================================================

A clean clone of commit c4fcf2a with an empty build folder: ``make VARIANT=reva NUM_CORES=7 final`` and the same for ``revb``, side by side on seven threads each.
The closure ECO of commit 3014f48 (tree edits on) was pulled into the clone before either revision reached it; it changes only ``flow/route_eco.tcl``, which no earlier stage reads.
Revision A's closure was then run again from its routed database with commit 03e8646 (tree edits off): ``make VARIANT=reva NUM_CORES=7 repair-route`` and ``make VARIANT=reva NUM_CORES=7 final``.

Up to detailed routing
----------------------

Every figure up to the routed database repeats run rel20-2 (runs/rel20-2.rst): revision A's repair at global route ends at -0.286 ns with 23 endpoints under the margin, and the routed databases measure, in the flow's extracted measure (``reports/5_2_route_repair.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - detailed route
     - 1 h 06 min, 0 violations
     - 1 h 44 min, 0 violations
   * - routed database, slow setup, fast hold
     - -0.585 ns (TNS -15.71 ns), -0.083 ns
     - -0.840 ns (TNS -37.90 ns), -0.046 ns
   * - clock misses (register clock pins and tree inputs over 0.16 ns slow, port registers)
     - 168
     - 214

The closure ECO with tree edits (3014f48)
-----------------------------------------

``make clock-tree`` on rel20-3's final database had found 56 tree pins over 150 ps at the typical corner, inputs of leaf buffers and of the ECO's own clock buffers, which the ECO did not judge.
Commit 3014f48 walks the tree as the check does and takes every input over ``ROUTE_ECO_CLOCK_SLEW`` (0.16 ns at the slow corner; on rel20-4's first tree the high tree slews were 1.16 to 1.25 times their typical values): the net's driver takes a larger size (``eco_tree_sizing``), and inputs that no size clears move to a buffer halfway from the driver (``eco_tree_split``).

.. list-table::
   :header-rows: 1

   * - first ECO round
     - revision A
     - revision B
   * - tree edits
     - 12 drivers sized, 35 tree buffers (worst tree input 0.449 ns)
     - 15 drivers sized, 45 tree buffers (worst 0.459 ns)
   * - planned
     - -0.483 ns setup, +0.050 ns fast hold, 9 clock misses
     - -0.475 ns, +0.050 ns, 11 clock misses
   * - routed and measured
     - not measured: the routing stopped with ``[ERROR DRT-1231] Pin u_back.u_fftbuf_1.g_64x64.u_sram/A_DIN[48] does not have access point``, and the stage failed
     - -0.928 ns setup, hold -0.460 ns slow and -0.374 ns fast (TNS -16.68 ns), 110 clock misses; not better than the routed database, which the flow kept (1 h 23 min)

The plan gained what it set out to gain on the clock misses (168 to 9), but the new tree buffers and sizes moved clock arrivals, and on revision B the routed result lost 0.46 ns of hold that the plan, on placement estimates of the new nets, did not see.
Without a revision A result to tell the cause of DRT-1231, the tree edits were put behind ``ROUTE_ECO_TREE`` and left off (03e8646); the clock tree check's tree-pin miss stays in ``signoff/pending``.

Revision A's closure without tree edits
---------------------------------------

From the same routed database, with the flow of c4fcf2a's ECO, the rounds repeat rel20-3 figure for figure:

.. code-block:: text

   eco round 1  after  slow setup WNS 0.034  hold WNS 0.077; fast hold -0.032  (494 edits)
   eco round 2  after  slow setup WNS 0.105  hold WNS 0.087; fast hold  0.049  (96 edits)
   eco round 3  after  slow setup WNS 0.105  hold WNS 0.087; fast hold  0.050  (6 edits)
   kept: the database of eco round 3

``make clock-tree`` on this final database fails as on rel20-3's: 56 tree pins over 150 ps at the typical corner (47 on ``clk_core``, 9 on ``clk_adc``), worst 0.393 ns at ``clkbuf_leaf_172_clk_core_regs/A``, 20 of them inputs of the ECO's clock buffers; register and memory clock pins at most 0.128 ns, port registers within 0.365 ns of their clock's mean.

Sign-off of revision A, signoff-rel20-reva-3
--------------------------------------------

``signoff run signoff/unukalhai.toml -D variant=reva -j 12`` on this final database with ``signoff/pending`` of c4fcf2a, about 22 min: ``SIGNOFF OPEN``, 23 checks passed; open only bench, coverage, mutants, gate-level ``test=long``, ``rtl`` (the 5 merged registers), ``rebuilt`` (no views), faults and ``record`` (release 1.1's), each on its pending row.
Setup +0.105 ns, hold +0.050 ns (worst of the corners), power 41.215 mW, 0 DRC markers, LVS clean (memories as black boxes), IR drop, antenna, clocks, electrical, crossings and equivalence pass.

Revision B: sign-off of the routed database, signoff-rel20-revb-1
-----------------------------------------------------------------

``signoff run signoff/unukalhai.toml -D variant=revb -j 7`` on revision B's final database (the routed database with fill, since the ECO round was dropped), about 21 min.
``SIGNOFF FAIL``: the failures outright were all pending rows of the commit before, written when revision B had no final database, under which nothing now fails; every layout check passes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow
     - -0.840 ns, ``u_front.u_equalizer.eq_line[3]`` to ``u_front.u_ring_5.b_din_q[26]``; 179 of 22,179 endpoints, -37.38 ns in all
   * - hold, typical / fast
     - -0.009 ns (1 endpoint) / -0.047 ns (20 endpoints, scan paths such as ``u_weight_2.rd_data[51]`` to ``u_prev_2.din_q[1]``)
   * - clocks
     - port registers of ``clk_core`` up to 0.598 ns from the mean against 0.5 (48 of 257, slow); 32 register clock pins over 150 ps at the typical corner, worst 305 ps
   * - electrical
     - 13 slew misses (worst 2.712 ns against 2.507, ``u_echo.product_carry[32]/D``), 6 load misses (worst 332.5 fF against 300), one memory pin at 0.570 ns against 0.476 (typical)
   * - power at the sustained workload, typical
     - 41.22 mW (goal 86.0 mW)
   * - static IR drop
     - 1.56 mV (0.13%)
   * - DRC, LVS, antenna, routing, grid, macros, placement, structure, crossings, equivalence, corners, parasitics, SDC, constraints, exceptions, goals
     - pass (LVS with the memories as black boxes)
   * - RTL against the netlist
     - 6 of 11,093 registers differ, through the same 5 merged registers as revision A
   * - bench, coverage, mutants, faults, gate-level ``test=long``
     - open, on the locked tone checker (``signoff/pending``)

Open after this run
-------------------

* Revision B's closure: the ECO without tree edits has not been run on rel20-4's routed database (rel20-2's first round without the weak-driver step measured -0.834 ns).
* The tree pins over 150 ps at the typical corner on revision A, and the cause of DRT-1231 after the tree edits.
* Release 2.0's views and record, and H3 and H4 on both final databases.
