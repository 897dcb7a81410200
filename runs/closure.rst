Closure of revision A
=====================

One row per class of the sign-off run's misses, from the first complete sign-off run (signoff-reva-1 on reva-route-2) to the run named in the last column (signoff-reva-8 on reva-route-8, the clean-checkout run of ``make signoff-reva`` at commit 81e8ff3, unless the row names an earlier run).
Causes and fixes are described in the run records named beside them.
Every class is closed: signoff-reva-8 ends in SIGNOFF PASS with ``signoff/pending`` empty.
For release 1.0, revision A was signed off again with the closure ECO of 9102c83 (signoff-reva-9 on reva-route-9, commit fa6c060, runs/release-1.rst): SIGNOFF PASS, +0.112 ns setup, +0.049 ns fast hold, 118.8 ps clock-pin slew and 0.409 ns port-register offset, and every class stays closed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 26 10 6

   * - class
     - before (signoff-reva-1)
     - cause
     - fix
     - after
     - run
   * - setup, equalizer into the back end's memories
     - 438 endpoints, -2.705 ns
     - ``eq_valid`` selected the FFT buffers' write multiplexer and enabled their wrapper registers in the same cycle, across the die
     - registered fill request at the back end, one copy per buffer (runs/rtl-timing-1.rst)
     - none of these endpoints among the misses
     - signoff-reva-3
   * - setup, window bridge into the rings
     - about 100 endpoints
     - the bridge's request reached the ring arbiter and port B registers combinationally
     - request registered at the rings (runs/rtl-timing-1.rst)
     - none among the misses
     - signoff-reva-3
   * - setup, the back end's window port into its memories
     - not separated in signoff-reva-1
     - ``u_back.u_window`` drives the request registers of every back-end memory wrapper across the east half of the die
     - the wrappers load address, data and mask in every cycle, so the grant reaches only the enables (runs/rtl-timing-2.rst)
     - none among the misses of signoff-reva-6; one path from the decoded target through the read select to ``u_bridge.bridge_rdata`` was the worst in signoff-reva-5 (-0.178 ns) and is repaired in reva-route-6
     - signoff-reva-6
   * - setup, trainer, echo canceller and FFT
     - 123, 102 and 43 endpoints
     - no repair after routing, rebuffer chains from the tree stage's repair (up to 35 cells in series), weak drivers at placement
     - repair after routing on extracted parasitics, chains removed before global routing, placement repair free to change cell widths
     - fitted layer values (runs/correlation-1.rst), a repair after routing that keeps only a better database (runs/reva-route-5.rst, runs/reva-route-6.rst), then a closure ECO that sizes on the extracted values with the wires in place, since the repair's estimates came out 0.26 to 0.48 ns short of the routes (runs/reva-route-7.rst); -0.173 ns on 10 endpoints in signoff-reva-6, +0.120 ns in signoff-reva-7 and +0.114 ns in signoff-reva-8
     - signoff-reva-8
   * - output setup
     - ``tx_ready``, -0.343 ns
     - an AND after the output's register
     - every output straight from a flip-flop (runs/rtl-timing-1.rst)
     - met, +3.373 ns at the slow corner
     - signoff-reva-3
   * - hold
     - -0.050 ns fast, weight_2 memory data pins
     - hold margin 0.03 ns and no repair after routing
     - memories clocked six tree levels ahead of their registers, repair after routing
     - met, +0.047 ns fast, +0.082 ns typical, +0.100 ns slow; the closure ECO puts a delay cell ahead of each endpoint under 0.05 ns (the same in signoff-reva-8)
     - signoff-reva-8
   * - slew
     - 442 pins, worst 4.882 ns
     - no repair after routing
     - repair after routing on extracted parasitics, 20% slew margin
     - 66 pins in signoff-reva-3; none in signoff-reva-6 after the fitted layer values and the repair's buffer at the driver of nets routed far round
     - signoff-reva-6
   * - capacitance
     - 129 pins, worst 889 fF
     - as for slew
     - as for slew
     - 40 pins in signoff-reva-3; none in signoff-reva-6 (``u_weight_2.din_q[63]``, 0.66 pF after a 3.7 mm detour, got a strong buffer; tie cells moved beside their memory pins)
     - signoff-reva-6
   * - clock slew at the typical corner
     - 90 pins over 150 ps
     - memory clock pins on register leaves
     - a buffer of its own for each memory clock pin (runs/closure-1.rst)
     - 56 pins, 359.7 ps in signoff-reva-3 (a tree buffer on the far side of a ring stack from its sinks); 32 pins, 433.9 ps in signoff-reva-5 after far buffers moved beside their loads; 27 pins, 326.3 ps in signoff-reva-6 after nets across a stack were split, the rest from leaf buffers above tap 0 and tap 1 whose sinks lie below them; none over, worst 118.4 ps, in signoff-reva-7 after the closure ECO gave those sinks a buffer of their own beside them; 118.8 ps in signoff-reva-8
     - signoff-reva-8
   * - port register skew
     - met
     - the split buffers of reva-route-6 add insertion delay to a few port registers
     - the closure ECO moves a late port register one tree level up (runs/reva-route-7.rst)
     - 0.542 ns for ``u_ring_2.b_din_q[4]`` in signoff-reva-6; 0.408 ns in signoff-reva-7 and signoff-reva-8
     - signoff-reva-8
   * - RTL proof
     - 115 registers differ, 56 undecided
     - unpacked product arrays read as memories, so synthesis merged and dropped bits
     - packed product registers (runs/rtl-proof-1.rst)
     - pass
     - signoff-reva-3
   * - DRC NW.b1
     - 483 markers
     - rows 2.0 um from the memories, cells' NWell 0.24 um past their sides
     - rows 3.0 um beside and 2.5 um above and below every memory
     - 0 markers
     - signoff-reva-3
   * - router markers
     - 10 shorts against ``VDD`` at FFT buffer 1
     - a memory grid strap across FFT buffer 1's pin edge, in a global-route cell that straddled the edge
     - pin edge on a global-route cell boundary, no upright grid strap within 4 um of a pin edge
     - 0 markers
     - signoff-reva-3

Closure of revision B
=====================

Revision B shares revision A's netlist, constraints and flow, on an outline 23 rows lower (runs/revb-place-4.rst).
There was no complete sign-off run of revision B before the one that passed, so the "before" column gives the flow's extracted measure of the first routed database (revb-route-1, and the same database in the clean-checkout run of revb-route-4), and the last column the run that closed the class.
signoff-revb-1 is the sign-off run of the clean-checkout run of ``make signoff-revb`` (runs/revb-route-4.rst).
For release 1.0, signoff-revb-2 on revb-route-5 (commit fa6c060, runs/release-1.rst) repeated it on a final database that is byte for byte the same, with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 26 10 6

   * - class
     - before (routed database)
     - cause
     - fix
     - after
     - run
   * - global route overflow
     - overflow in the intake channel under ring row 3 and in the FFT buffers' pin channels (revb-grt-1 to revb-grt-4)
     - 87 um less height for the same logic; the FFT logic spilled into the channel under FFT buffer 1
     - the ring channel narrowed from 140 to 100 um, FFT buffer 0's pin channel blocked but for a strip along its pins, lower Metal3 and Metal5 reductions (runs/revb-grt-5.rst)
     - no overflow, -0.198 ns at global route
     - revb-grt-5
   * - router stall after the repair
     - 1 short left after 40 rounds at previous-spectrum buffer 2's south-west corner (revb-route-1); 2 after rip-up rounds (revb-route-2)
     - the band under the previous-spectrum row is 187 um high and its cells fill 88% of it after routing; the last short lay where buffer 2's Metal5 grid strap (y 414.76 to 417.57 um) ends on its pin edge beside the lowest pins (a reading, not tested by a fix)
     - revision B skips the repair after routing, whose estimates came out 0.79 ns below its plan, and goes from the router to the closure ECO, which routes only the nets it changes (runs/revb-route-3.rst)
     - ECO routes end with no violation
     - revb-route-4
   * - setup, window address into the rings' port-B registers
     - -0.832 ns, 31 endpoints
     - ``u_ring_port.win_addr_q[4]`` drives every ring's port-B data and address registers through weak fanout buffers across the ring stacks
     - the closure ECO sizes the fanout buffers on the extracted values with the wires in place
     - met
     - signoff-revb-1
   * - setup, trainer
     - -0.598 ns
     - ``u_trainer.state_q[2]`` into the operand and output registers
     - as above
     - met
     - signoff-revb-1
   * - setup, FFT split step
     - -0.289 ns after the repair (revb-route-2), -0.046 ns after the ECO's sizing
     - a 33-cell carry path spread 900 um along the band, and ``split_im`` registers spread from x 1939 to 2671 um
     - useful skew: registers under the margin after sizing, with room in their own launches, take their clock through a delay cell and a buffer (flow/route_eco.tcl, runs/revb-route-3.rst)
     - +0.072 ns over all clocks at the slow corner, +2.015 ns typical, +3.031 ns fast
     - signoff-revb-1
   * - hold
     - -0.113 ns fast
     - no hold repair on extracted values; the ECO's own clock edits, whose new nets the plan read as wires of no length, moved captures later
     - delay cells beside each endpoint under 0.05 ns, the new nets estimated, and the next ECO round measuring the routed result
     - +0.096 ns slow, +0.072 ns typical, +0.037 ns fast
     - signoff-revb-1
   * - slew and capacitance
     - 0 and 2 (10 and 3 after the repair in revb-route-2)
     - weak drivers of the placement repair on nets round a ring stack, memory outputs, delay cells placed at a memory's far corner
     - the ECO sizes the driver or buffers the net beside it, and puts delay cells beside the pin
     - none
     - signoff-revb-1
   * - clock slew
     - 40 clock pins over 0.16 ns at the slow corner
     - leaf buffers legalised away from their sinks
     - the ECO's buffer beside the sinks, as in revision A
     - none over 150 ps at the typical corner
     - signoff-revb-1
   * - port register skew
     - ``u_ring_2.b_din_q[3]`` 0.549 ns after the mean of ``clk_core``
     - as in revision A, the split buffers of the tree stage
     - the ECO moves the register one tree level up
     - met
     - signoff-revb-1
   * - record
     - no row for ``unukalhai-revb`` in ``runs/signoff.csv`` (signoff-revb-preview)
     - a first run of the revision
     - the clean-checkout run with ``--record``
     - recorded
     - signoff-revb-1
