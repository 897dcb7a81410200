Release 2.0: seven RTL faults
============================

Seven faults of release 2.0's RTL broke a rule of the requirements or of the specification with legal input.
They were mended before release 2.0 was laid out (commit 0d3ff51), each with a test of the project's own, run on the RTL before and after the mend.
The locked top-level bench is unchanged.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - before the mend
     - after
   * - previous tones after a gap of a multiple of 16 symbols
     - ``tb/unit/back/previous_tones_tb.sv +test=gap`` (RUN low for exactly 1,088 rounds)
     - 48 of 48 lines cancelled with tones 17 symbols old (line 32 symbol 18 with symbol 1's)
     - pass: 235 line-symbols, 139 with previous tones, 96 without
   * - previous tones after a converter reset
     - ``previous_tones_tb.sv +test=converter_reset``
     - 37 lines wrong (20 to 47 at symbol 0 with symbol 15's tones, 0 to 8 at symbol 1 with symbol 16's)
     - pass: 213 line-symbols, one of the old frame still in the back end at the reset
   * - ring access hangs while the converter sends nothing
     - front unit bench ``quiet_ring``
     - held reads not answered in 5,000 cycles
     - pass: answered 2,053 cycles after the round count became valid; a read during rounds of about 1,500 cycles waited 2,998 cycles
   * - window before round 0 served after its offset is lowered
     - front unit bench ``late_offset``
     - symbol 0 of lines 46, 34 and 41 served
     - pass
   * - configuration and ``STATUS`` changed at the reset pin's time
     - control unit bench ``reset_timing`` (``rst_ctrl_n`` at six points of a ``clk_ctrl`` cycle, ``rst_core_n`` at five of a ``clk_core`` cycle)
     - 12 errors in 547 checks, every case
     - pass: 0 errors
   * - framing count read as one more after a converter reset
     - control unit bench ``framing_reset`` (5 counts, 3 phases, 4 bit-arrival orders, 2 arrival times of the reset state)
     - 260 errors in 15,355 checks (2 read as 3, 6 as 7, 131 as 252; ``FRAMING`` set in 34 cases)
     - pass: 0 errors in 15,225; with the extra register bypassed and the guard kept, 130 errors
   * - count gate closed in reset
     - front unit bench ``start_state``, three seeds, the converter reset synchronizer and the intake's counts forced to start values
     - 153 misses each (counts read 1000 and 93, line-symbols before round 96)
     - pass

With one file mended at a time, exactly that fault's front test passed and the other two failed.
Two mutants of the first mend were tried: leaving out the clear at a change of the line state fails ``+test=gap`` (48 misses), and leaving out the clear at the converter reset passes every test, because the first pass after a restart writes every line's state and clears the flag as well.

Other checks on the mended RTL
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - unit benches (``make unit``)
     - front 11 of 11 runs, back 19 of 19, control 10 of 10
   * - lockstep with release 1.1 (``make lockstep``)
     - 12 of 12 runs pass, ``+test=long`` on its listed difference from 4,756,813.425 ns (``rx_re``, ``rx_im``); 156 s
   * - locked bench (``make bench``)
     - 16 of 17: ``+test=long`` fails at line 17 symbol 0 tone 6, got (945, -596), expected (3895, -2421); lane cycles 529, tone latency 6, overruns 0
   * - four-state reset check (``make xcheck``)
     - 244 checks, none unknown
   * - generated cases (``make cases``)
     - unchanged

The failure in ``+test=long`` is the first mend seen through the locked tone checker, which predicts the previous tones from symbol numbers modulo 16: line 17's symbol 960 follows its symbol 719, 240 symbols later with RUN low between.
It stands in ``signoff/pending``.

Flip-flops: the first two mends remove the 48 tags and valid bits of the echo canceller and add a flag per line and three in the datapath (189 fewer), the hold-off bound adds 13 in the ring port and the symbol-0 stamp one in the scheduler, and the framing guard adds 10 and removes 8 (counted on the RTL after ``proc``, before synthesis).
Synthesis of the whole block is in the layout runs that follow.

Releases 1.0 and 1.1
--------------------

Both carry faults 1 to 6: their echo canceller, ring port, scheduler, register file and status counters are the same, and release 1.1's patch touches only the round count.
The new tests fail on their RTL as on release 2.0's before the mend.
Neither carries fault 7, since they have no gate on the intake's counts.
