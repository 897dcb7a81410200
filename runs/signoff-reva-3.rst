Sign-off run of revision A after closure round 1
================================================

``signoff run signoff/unukalhai.toml -D variant=reva -j 5 --out build/signoff/reva-3`` on the database of reva-route-3 (``6_final.odb``, ``6_final.gds``, ``1_2_yosys.v``), configuration of commit 99d88b4 with the pending list of signoff-reva-2, both modes at the slow, typical and fast corners, 29 min on five threads.

Results by check
----------------

.. code-block:: text

   PASS  lock, design, size, structure, bench (17), antenna, placement, crossings, coverage,
         equiv, parasitics, grid, corners, constrained, exceptions, sdc, power (106.58 mW),
         gatesim (24 of 24), routing, macros, ir, mutants, lvs (14 of 14), goals (4 of 4)
   FAIL  rtl      6 of 7: the register proof passes; only the pending row is left to remove
   FAIL  drc      3 of 4: no marker; only the NW.b1 pending row is left to remove
   FAIL  slack    38 of 41: setup at the slow corner, and the hold and output rows to remove
   OPEN  clocks   20 of 22: clock slew at the typical corner
   OPEN  electrical 11 of 19: slew and capacitance
   FAIL  record   14 of 18: setup slack, power, wire length and excepted endpoints moved
   SIGNOFF FAIL unukalhai-reva (not signed off): 24 passed; failed: rtl, drc, slack, record;
         open: clocks, electrical

Four of the failures are rows of the old pending list that now match nothing: the register proof against the RTL (runs/rtl-proof-1.rst), DRC NW.b1 (no marker, with rows 3.0 um beside the memories), hold and output setup.
The pending list now has a row for each remaining miss and none for those that pass; ``--only slack,clocks,electrical,record`` with it (build/signoff/reva-3-pending) leaves slack, clocks and electrical OPEN.
Its record check flags the power, wire and endpoint rows as matching nothing because a partial run does not produce those figures; the full run above does.

Timing, functional mode (worst slack by kind over all clocks, from ``timing/func/CORNER/sta.tsv``):

.. code-block:: text

   corner   setup              hold     recovery  removal  output setup  output hold
   slow     -1.429 (317 ep.)   +0.071   +1.027    +0.945   +3.373        +0.392
   typ      +2.003             +0.054   +4.034    +0.539   +3.812        +0.221
   fast     +3.016             +0.028   +5.717    +0.321   +4.046        +0.131

By capture clock, from the flow's functional SDC on ``6_final.odb`` with this run's slow and fast SPEF read into OpenROAD (``report_checks -to [get_clocks CLOCK]``; the typical corner was not taken):

.. code-block:: text

   corner  clock      setup     hold
   slow    clk_core   -1.43     +0.07
   slow    clk_ctrl   +1.36     +0.27
   slow    clk_adc    +6.60     +0.15
   fast    clk_core   +2.96     +0.03
   fast    clk_ctrl   +5.62     +0.06
   fast    clk_adc   +11.75     +0.06

The worst setup path runs from ``u_back.u_window.target[2]`` to ``u_fftbuf_0.ren_q`` through long nets (runs/correlation-1.rst).
The repair stage's last measurement of the same database was -1.404 ns, 0.025 ns from this run's figure.

Electrical: 66 pins over the slew limit at the slow corner (worst ``u_fftbuf_0.ren_q`` D, 3.849 ns against 2.507 ns), none at typical or fast; 40, 12 and 7 pins over the capacitance limit (worst ``u_front.u_tap_0.rd_data[36]`` Q, 589 fF against 300 fF at the slow corner).
Clocks: 56 of 10,152 clock pins over 150 ps at the typical corner (worst ``u_front.u_ring_0.b_ren_q``, 359.7 ps).
Its tree buffer ``clkbuf_8_81_0_clk_core_regs`` stands at y = 896 um, below ring row 3, and drives five loads at y = 1,361 to 1,474 um above ring row 2, so its net runs about 580 um around the ring stack.
DRC: no marker in any deck that runs (main, front end, back end); the extra rules and density were not run, as in signoff-reva-2.

Figures: 123,120 synthesised cells, die 4,759,000 um2 (goal at most 4,760,000), cell area 1,556,500 um2, wire 6,431,900 um, power 106.58 mW, setup slack -1.4293 ns, hold slack +0.0282 ns.
``runs/signoff.csv`` was not re-recorded, since the run does not sign off; its four moved figures stand as pending rows.
