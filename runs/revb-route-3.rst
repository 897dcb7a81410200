Revision B, the closure ECO from the routed database
====================================================

revb-route-2 left revision B at -0.462 ns of setup with 10 slew and 3 capacitance misses after the repair after routing, and the closure ECO's first round measured worse in hold and was not kept.
This record reads the paths and the ECO round behind those figures, the changes of commit 9102c83 that they led to, and the ECO rounds run with them from two starting points:

- expN: from the repaired database of revb-route-2 (``5_2_route_repaired_1.odb`` of expL), as the flow before 9102c83 would go on;
- expP: from the router's own database (``5_2_route.odb`` of expK, the database that the clean-checkout run at 52a05f6 reproduced), as revision B's flow goes since 9102c83.

Both ran ``make VARIANT=revb repair-route`` with ``ROUTE_REPAIR_INPUT`` naming a copy of the starting database, ``ROUTE_REPAIR_PASSES=0`` and three ECO rounds, on eight (expN) and six (expP) threads.
Figures are the flow's own extracted measure (``reports/5_2_route_repair.rpt``), the slow corner's capacitance scaled by 1.12 as in every run since runs/correlation-1.rst.

What missed
-----------

An extracted timing report of expL's databases (a probe session, not part of the flow) gave the endpoints under 0.05 ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - database
     - worst paths
   * - ``5_2_route.odb`` (-0.832 ns)
     - ``u_ring_port.win_addr_q[4]`` (932, 571 um) into the port-B data and address registers of ring 5 and the other rings, 31 endpoints from -0.832 to -0.660 ns; the trainer's ``state_q[2]`` into its operand and output registers, -0.598 ns
   * - ``5_2_route_repaired_1.odb`` (-0.462 ns)
     - the same window address into ring 1's ``b_din_q``, -0.462 ns; the FFT's split step from ``split_tone[0][55]`` (1734, 302 um) into ``split_im`` and ``split_re``, -0.289 ns
   * - ``5_2_route_eco_1.odb`` (-0.336 ns)
     - the split step, -0.336 ns; the window address paths at -0.016 ns and better

The split-step path runs through 33 cells, east along the band under the previous-spectrum row to x 2675 um and back west to ``split_im[4]`` at x 1984 um; its registers spread from x 1939 to 2671 um.
Paths that start at ``split_im`` had at least 5.70 ns of setup slack, and those that start at ring 1's ``b_din_q`` 6.23 ns, so these registers could take a later clock.

Why the first ECO round measured worse
--------------------------------------

- Hold, -0.166 ns fast at ``u_tap_0.rd_data[50]/SCD`` from ``scan_in[1]``: the round's clock-slew buffer ``eco_clock_buffer_9`` took over two sinks of ``clkbuf_leaf_1209_clk_core_regs``, and the wire into its input alone came to 0.17 ns once routed (0.32 ns of slew at its input). The plan had read the new buffer's nets as wires of no length: the routed parasitics of the old net lacked the new pin, and the new net had none.
- Slew, 28 pins: the hold delay cells in front of memory pins were placed at the memory instance's origin, its far corner, and legalised there; they drove ``u_fftbuf_1`` ``A_DIN[50]`` with 1.93 ns and weight memory pins with 0.84 to 1.36 ns of slew against 0.6 ns.
- The 10 slew and 3 capacitance misses of the repaired database: ``fanout52296``, a ``sg13g2_buf_1`` at (104.6, 786.2) um, drove nine loads up to (352, 1376) um, round ring stack 4, with 0.48 pF and 3.04 ns of slew. The ECO had no step for slew or load.
- A round from the ECO's database with the old code (expM) mended the hold that the first round's clock edits had caused: -0.166 ns to +0.034 ns at the fast corner, with setup at -0.334 ns. The next round measures what a round's new clock wires really do.

Changes (commit 9102c83)
------------------------

``flow/route_eco.tcl``:

- Hold delay cells are placed beside the endpoint pin.
- Slew and load: the driver of each net with a miss takes the smallest larger size of its family that clears the most misses without a hold miss below the floor; where no size clears one (a flip-flop, a memory output), a ``sg13g2_buf_8`` beside the driver takes the net's loads. The misses are read from ``report_check_types``; an unread line or a count that disagrees with the timer's stops the plan (``make test-eco-parser`` plants both).
- Useful skew: a register that sizing leaves under the 0.1 ns margin, that is on no port path, and whose own launches have room, is moved off its clock net behind a chain beside it: a buffer like the net's driver, or ``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd2_1`` and that buffer, the shortest whose planned setup clears the margin by 0.05 ns. Port-path registers are counted through logic as well (591 on revision B, the number sign-off lists), and those that the scan and reset ports reach.
- The nets that the edits create take placement estimates before the hold fix. Nets that only gained or lost a pin keep their extracted values: estimated from placement, the clock net into ``clock_split_33`` read 0.23 ns faster than its route round ring stack 2, and the hold of ring 2's port-B data pins read 0.48 ns worse than on the extracted values (-0.31 against +0.17 ns at the slow corner), in a trial of the plan that estimated every changed net.

``flow/config.mk``: revision B skips the repair after routing and takes four ECO rounds. Revision A keeps one repair pass and two rounds.

Results
-------

.. list-table:: ECO rounds, the flow's extracted measure
   :header-rows: 1

   * - run, round
     - planned setup, fast hold
     - measured setup (TNS), hold slow and fast
     - slew, load and clock misses
     - cells new or resized, nets routed again
   * - expN, before
     -
     - -0.462 ns (-6.230), +0.074, +0.020 ns
     - 10, 3, 39
     -
   * - expN, round 1
     - +0.108 ns, +0.050 ns
     - +0.001 ns (0.000), -0.082, -0.145 ns
     - 0, 0, 1
     - 125, 250
   * - expP, before
     -
     - -0.832 ns (-45.422), +0.062, -0.113 ns
     - 0, 2, 40
     -
   * - expP, round 1
     - +0.106 ns, +0.050 ns
     - -0.101 ns (-0.120), -0.175, -0.144 ns
     - 2, 0, 2
     - 326, 660
   * - expP, round 2
     - +0.105 ns, +0.050 ns
     - +0.072 ns (0.000), +0.096, +0.037 ns
     - 0, 0, 0
     - 56, 110
   * - expP, round 3
     - +0.106 ns, +0.050 ns; not made
     - kept: the database of round 2
     -
     -

expN's first round sized 31 cells (worst setup -0.183 ns on the sizing alone), sized two buffers of the placement repair for slew and load (``fanout52296`` and ``fanout52230`` to ``sg13g2_buf_2``), buffered two nets that no size cleared, added ten clock-slew buffers, gave 21 registers of the split step and the FFT datapath a later clock on nine clock nets (mostly ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_16``, about 0.37 ns), and put 63 delay cells ahead of hold endpoints.
Its route reached no violation in the router's 14th round; the 12th to 14th rounds took about 10 min each on one worker, in the band under the previous-spectrum row.
expN was stopped in its second round when the clean-checkout run began, since revision B's flow no longer takes the repair pass.

expP's first round sized 117 cells (-0.832 to -0.046 ns on the sizing alone), one driver for load, buffered one memory output, and gave 26 registers a later clock on 13 nets.
The routed result came 0.21 ns below the plan on the 660 nets it routed again.

expP's second round sized 12 cells, one driver for slew, gave 8 registers on 5 clock nets a later clock (two of them behind a second chain), added one clock-slew buffer and 34 hold delay cells; it routed 110 nets again and came 0.033 ns below its plan.
Its third round planned 2 sized cells and one delay cell, a plan that gains no negative slack and removes no miss, so the flow did not make it and kept the second round's database.
The three rounds took 1 h 50 min on six threads, the first 1 h 17 min of it.

expP's first round ran on the ECO as it stood before the last change of commit 9102c83, which leaves every register on a port path out of the useful skew (before it, only those that a port reaches through buffers and inverters). Its plan is the same, cell for cell, as the first round of the clean-checkout run at 9102c83 (revb-route-4), so that change moved no register here.

Sign-off of expP's database
---------------------------

``make VARIANT=revb final`` took expP's kept database to its GDS, and the steps of ``make signoff-revb`` after it ran on that folder (moved to ``build/revb``): the floorplan and pin check, the four-state reset check, the scan shift simulation, the clock tree check, the views, and ``signoff run signoff/unukalhai.toml -D variant=revb -j 6`` without ``--record`` (run signoff-revb-preview, 22 min).

- The floorplan check failed at first: its scan check traced each chain's clock through buffers, inverters and clock gates only, and read the registers behind the useful-skew chains as clocked from no clock. Commit df91668 lets it pass through delay cells; it then passed 245 of 245 items, the pin comparison against revision A's floorplan among them.
- The sign-off run passed 30 checks and failed one: ``record``, because ``runs/signoff.csv`` had no row for ``unukalhai-revb`` (a first run must be made with ``--record``). Figures: setup slack +0.072 ns, hold slack +0.037 ns, 49,615 timed endpoints, power 107.65 mW, wire length 6.23 m, cell area 1,542,900 um2.
- ``make port-registers`` against reva-route-8 still fails on ``rx_re[0]`` (nearest register 228.6 um from its pin, 44.4 um in revision A) and ``rx_re[7]`` (184.6 um, 69.8 um), as on expK's global-route database. Both pins lie at y 262 to 274 um on the east edge, beside the band under the previous-spectrum row.

Revision A with the same ECO
----------------------------

The ECO of 9102c83 also serves revision A, whose flow keeps its repair pass and two rounds.
Its rounds were run again, on four threads, from the repaired database of reva-route-8 (the database of the clean-checkout run at 81e8ff3, copied to expRA), with three rounds allowed:

- Round 1 made the same plan as reva-route-8's (96 edits, 40 cells new or resized, 84 nets routed again): no slew or load miss to size, no register left under the margin after sizing, so no useful skew. It measured +0.114 ns setup and -0.050 ns fast hold (reva-route-8: +0.114 and -0.058 ns); the delay cells ahead of memory pins now stand beside the pins.
- Round 2 gave 3 endpoints a delay cell and measured +0.112 ns setup and +0.049 ns fast hold (reva-route-8: +0.114 and +0.047 ns), with no slew, load or clock miss.
- Round 3's plan gained nothing and was not made; the flow kept round 2.

Revision A's database was not taken to GDS or signed off again with this code; signoff-reva-8 stays its sign-off run, on the flow of 81e8ff3.
