Closure of revision A
=====================

One row per class of the sign-off run's misses, from the first complete sign-off run (signoff-reva-1 on reva-route-2) to the run named in the last column (signoff-reva-3 on reva-route-3, sign-off configuration of commit 99d88b4).
Causes and fixes are described in the run records named beside them.
Revision A is not signed off: setup, slew, capacitance and clock slew remain, each with a row in ``signoff/pending``.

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
     - not yet fixed; a register stage at each memory group, as for the rings, is the next RTL change
     - 182 of the 317 failing endpoints start there
     - signoff-reva-3
   * - setup, trainer, echo canceller and FFT
     - 123, 102 and 43 endpoints
     - no repair after routing, rebuffer chains from the tree stage's repair (up to 35 cells in series), weak drivers at placement
     - repair after routing on extracted parasitics, chains removed before global routing, placement repair free to change cell widths
     - 89 failing endpoints start in the echo canceller (its memory requests), 16 in the FFT and 12 in the trainer; all setup together 317 endpoints, -1.429 ns; the estimate's cause found (runs/correlation-1.rst), fitted layer values first in reva-route-4
     - signoff-reva-3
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
     - met, +0.028 ns fast, +0.071 ns slow
     - signoff-reva-3
   * - slew
     - 442 pins, worst 4.882 ns
     - no repair after routing
     - repair after routing on extracted parasitics, 20% slew margin
     - 66 pins, worst 3.849 ns
     - signoff-reva-3
   * - capacitance
     - 129 pins, worst 889 fF
     - as for slew
     - as for slew
     - 40 pins, worst 589 fF
     - signoff-reva-3
   * - clock slew at the typical corner
     - 90 pins over 150 ps
     - memory clock pins on register leaves
     - a buffer of its own for each memory clock pin (runs/closure-1.rst)
     - 56 pins, 359.7 ps: a tree buffer on the far side of a ring stack from its sinks; not yet fixed
     - signoff-reva-3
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
