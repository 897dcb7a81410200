Closure of revision A
=====================

One row per class of the sign-off run's misses, from the first complete sign-off run (signoff-reva-1 on reva-route-2) to the run named in the last column.
Causes and fixes are described in the run records named beside them.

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
     - AFTER_EQ
     - RUN
   * - setup, window bridge into the rings
     - about 100 endpoints
     - the bridge's request reached the ring arbiter and port B registers combinationally
     - request registered at the rings (runs/rtl-timing-1.rst)
     - AFTER_BRIDGE
     - RUN
   * - setup, trainer, echo canceller and FFT
     - 123, 102 and 43 endpoints
     - no repair after routing, rebuffer chains from the tree stage's repair (up to 35 cells in series), weak drivers at placement
     - repair after routing on extracted parasitics, chains removed before global routing, placement repair free to change cell widths
     - AFTER_UNITS
     - RUN
   * - output setup
     - ``tx_ready``, -0.343 ns
     - an AND after the output's register
     - every output straight from a flip-flop (runs/rtl-timing-1.rst)
     - AFTER_OUT
     - RUN
   * - hold
     - -0.050 ns fast, weight_2 memory data pins
     - hold margin 0.03 ns and no repair after routing
     - memories clocked six tree levels ahead of their registers, repair after routing
     - AFTER_HOLD
     - RUN
   * - slew
     - 442 pins, worst 4.882 ns
     - no repair after routing
     - repair after routing on extracted parasitics, 20% slew margin
     - AFTER_SLEW
     - RUN
   * - capacitance
     - 129 pins, worst 889 fF
     - as for slew
     - as for slew
     - AFTER_CAP
     - RUN
   * - clock slew at the typical corner
     - 90 pins over 150 ps
     - memory clock pins on register leaves
     - a buffer of its own for each memory clock pin (runs/closure-1.rst)
     - AFTER_CLKSLEW
     - RUN
   * - RTL proof
     - 115 registers differ, 56 undecided
     - unpacked product arrays read as memories, so synthesis merged and dropped bits
     - packed product registers (runs/rtl-proof-1.rst)
     - AFTER_RTL
     - RUN
   * - DRC NW.b1
     - 483 markers
     - rows 2.0 um from the memories, cells' NWell 0.24 um past their sides
     - rows 3.0 um beside and 2.5 um above and below every memory
     - AFTER_DRC
     - RUN
   * - router markers
     - 10 shorts against ``VDD`` at FFT buffer 1
     - a memory grid strap across FFT buffer 1's pin edge, in a global-route cell that straddled the edge
     - pin edge on a global-route cell boundary, no upright grid strap within 4 um of a pin edge
     - AFTER_DRT
     - RUN
