Sign-off run of revision A, first complete picture
==================================================

``signoff run signoff/unukalhai.toml -D variant=reva -j 12 --record`` on the routed database of reva-route-2 (``6_final.odb``, ``6_final.gds``, ``1_2_yosys.v``), configuration of commit e67ad8b, both modes (``func``, ``shift``) at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
The project's own checks ran beside it on the same database: the floorplan check (240 passed), the four-state reset check (pass), the scan shift simulation (8 chains, 10,056 flip-flops, all pass) and the clock tree check (pass).

Results by check
----------------

.. code-block:: text

   PASS  lock, design, bench (17), size, structure, antenna, placement, crossings, grid,
         equiv, coverage, parasitics, corners, macros, exceptions, constrained, sdc,
         gatesim (24 of 24), mutants, power, ir, routing, lvs (14 of 14)
   N/A   frozen (nothing frozen), rebuilt (no view listed)
   FAIL  electrical  7 of 19
   FAIL  slack       33 of 39
   FAIL  clocks      20 of 22
   FAIL  rtl         5 of 6
   FAIL  drc         3 of 4 (NW.b1, 483 markers)
   N/A   levels (no hardened block), faults (none listed), record (first run: 16 figures written)
   PASS  goals       3 of 3

Timing (extracted; worst slack by the endpoint's clock, ``func`` mode, from ``timing/func/CORNER/sta.tsv``):

.. code-block:: text

   corner   clk_core setup   clk_ctrl setup   clk_adc setup   hold
   slow     -2.705 (1,066)   +2.148           +5.420          met (worst +0.013 at a memory pin)
   typ      +1.847           +4.464           +9.308          -0.029 (11 memory data pins of weight_2)
   fast     +2.882           +5.707           +11.487         -0.050 (34 memory data pins), -0.008 (2 clk_core registers)

The setup misses lie in the trainer (123 endpoints), the echo canceller (102), the equalizer's valid into the address and data registers of the back end's memories (438), the window bridge into the rings (about 100) and the FFT (43).
One output misses: ``tx_ready`` from ``u_back.u_intake.open``, -0.343 ns.
Recovery of the reset tree is met (+0.149 ns at the slow corner).
No timing, slew or capacitance repair runs after detailed routing in this flow, so these are the global-route repair's results under extracted parasitics (-0.330 ns there).

Electrical: 442 pins over the slew limit at the slow corner (worst 4.882 ns on ``u_front.u_scheduler.s1_offset[5]``'s D, against 2.507 ns), 32 at typical, 1 at fast (a ring memory's ``B_CLK``, 0.409 ns against 0.38 ns); 129, 63 and 27 pins over the capacitance limit (worst ``fanout16268``, 889 fF against 600 fF).
Clocks: 90 of 10,056 clock pins over 150 ps of slew at the typical corner (worst 352.6 ps).

RTL proof: 115 of 11,079 registers of the final netlist differ from the RTL and 56 are undecided, all in the echo canceller's product pipeline (``prepared_pair``, ``product_sum``, ``product_carry``, ``product_low``); two RTL registers have no partner (``prepared_pair[0][69]``, ``u_trainer.distance_q[0]``).
The proof against the synthesised netlist (``equiv``) passes, as does every gate simulation, so the difference lies between the RTL and synthesis as the two provers read it; it is not analysed yet.

Power and drop: ``power`` passes on the sustained workload (104.45 mW at 8.5106 ns); static drop 0.19% on ``VDD`` and 0.14% on ``VSS``, each fed over its 36 TopMetal1 pin shapes, against the limit of 3%.

Routing: the router's checker, run afresh by the sign-off command, finds no marker, although the router's own report of reva-route-2 ended with 10 markers against ``VDD`` at FFT buffer 1's pin edge; LVS finds no short either.

DRC: the kit's main, front-end, back-end and extra decks run in tiles; only the wells deck marks anything: 483 markers of NW.b1 (PWell between NWells of different nets at least 1.8 um), all along the long edges of the rotated memories of the echo columns (x near 1958, 2352 and 2551 um, spread over their height), where row cells meet the memories' well. The R0 and MX memories have none. Density was not checked.

Figures (``runs/signoff.csv``, written by ``--record``): 121,963 synthesised cells, die 4,735,370 um2, core 4,638,710 um2, cell area 1,549,000 um2 after routing, wire 6,179,890 um, power 104.45 mW, setup slack -2.705 ns, hold slack -0.050 ns.

Verdict: ``SIGNOFF FAIL unukalhai-reva (not signed off): 24 passed; failed: rtl, drc, slack, clocks, electrical``.
The run took 82 minutes (the DRC's extra rules most of it).
``signoff/pending`` was written while the run went on and had no DRC row at its end, so the run could not give SIGNOFF OPEN.
Every failing item now has a row there (grouped by class: setup, output setup, hold, slew, capacitance, clock slew, RTL proof, DRC rule).
A run of ``--only clocks,slack,electrical`` with those rows is below; a full run with the complete list, which would take another 82 minutes, has not been made.

With the rows in place, ``signoff run --only clocks,slack,electrical`` (``build/signoff/reva-pending``) marks all three checks OPEN, each failing item matched by its row, and ends in SIGNOFF PARTIAL, as any run with ``--only`` does.
A second full run (signoff-reva-2) leaves out the kit's extra DRC rules (``[decks] extra_rules = false``), which took 80 of the 82 minutes here and marked nothing; a release run of a block of this size leaves them out too.

signoff-reva-2
--------------

``signoff run signoff/unukalhai.toml -D variant=reva -j 14 --out build/signoff/reva-2`` on the same database, with the complete ``signoff/pending`` and ``extra_rules = false`` (commit 81ff946), 23 minutes:

.. code-block:: text

   OPEN  electrical, slack, clocks, rtl, drc   (every failing item matched by its row)
   PASS  record (18 of 18: the figures equal runs/signoff.csv), and the 24 that passed before
   SIGNOFF OPEN unukalhai-reva (not signed off): 25 passed; open: rtl, drc, slack, clocks, electrical;
         not applicable: frozen, rebuilt, levels, faults

The DRC item is the same (NW.b1, 483 markers) without the extra rules.
