eco-bench-1: the core reset past the round count's repeat, on release 1.0 and release 1.1
=========================================================================================

The patched bench (eco/core_reset.patch) adds three phases to ``test=long`` after its existing checks, so the bench keeps its twelve runs.
Each phase skims the count forward with pairs of samples, line 0 and then a wrong line, so that the intake completes one round on each framing error every two ``clk_adc`` cycles while ``cfg_run`` is low.
It then delivers 100 rounds of real samples at full speed and continues at line rate, sets ``cfg_run`` 37 rounds before the first reset, and resets the core alone in mid-traffic.
Samples are held during each reset, so the release comes in the round given.
A ring read is issued in the first cycle after each release and must answer SLVERR, or OKAY with the sample.
Every line-symbol due by the reset round must then come out, with its symbol number on ``tx_req_symbol`` and its tones (with and without the previous tones) equal to the patched model's, and ``OVERRUN_COUNT`` must stay zero.

.. list-table::
   :header-rows: 1

   * - phase
     - core reset in round
     - converter count
     - first core count
   * - ``long_count``
     - 49,000
     - 49,000
     - 1,128
   * - ``long_wrap``
     - 65,407, 65,408, 65,409
     - 65,407, 128, 129
     - 2,303, 128, 129
   * - ``long_again``
     - 130,660 (second cycle), then the traffic crosses the second repeat without a reset
     - 65,380
     - 2,276

The expected data come from the patched model (``python3 build/eco/src/tests/cases/gen_cases.py tests/cases``, which writes the 16 earlier files byte for byte as before and the three new ones, ``expected_long_count.hex``, ``expected_long_wrap.hex`` and ``expected_long_again.hex``).
The model's own check, ``python3 build/eco/src/model/teq_model.py --self-test``, passes on the patched model, and on a copy whose count repeats at 0 it stops with ``codes of rounds 65407 and 65408 differ in more than one bit``.

Release 1.0 against release 1.1
-------------------------------

The patched bench was built with Verilator on release 1.0's RTL and on the patched RTL, the files, define and time scale as design.json gives them, and each run of design.json ran from the project's root.

.. code-block:: text

   release 1.0 RTL, +test=long
     core reset in round 49000 with a line-symbol in flight
     [5342825000] %Error: unukalhai_tb.sv:222: Assertion failed in unukalhai_tb.fail: line-symbols due by round 49000 not out, 4 of 26
   release 1.0 RTL, the other eleven runs: BENCH PASS

   release 1.1 RTL, +test=long
     long_count: line-symbols checked 160 up to round 49040
     long_wrap: line-symbols checked 258 up to round 65450
     long_again: line-symbols checked 347 up to round 130720
     line-symbols checked 347, tones checked 11172, unchecked 0, skipped 0, mismatches 0
     BENCH PASS
   release 1.1 RTL, the other eleven runs: BENCH PASS

The ECO's sign-off configuration keeps this as a fault, ``eco/faults/release_1_0_rtl.patch``, which puts release 1.0's intake and round counter back into the patched copy and must fail the bench in every sign-off run.

Mutants of the changed lines
----------------------------

Each patch in ``eco/faults`` changes one line of the patched RTL; each fails ``test=long`` alone, and the other eleven runs pass.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - failing line
   * - ``intake_repeat_zero``
     - the count repeats at 0
     - line-symbols due by round 65408 not out, 25 of 27
   * - ``intake_last_early``
     - the last count is 65,406
     - transmit request for line 21 passes over line 20
   * - ``first_offset_power``
     - the first count takes off 32,768
     - transmit request for line 12 symbol 13 matches no expected line-symbol
   * - ``first_select_bit14``
     - the first count's offset is selected by bit 14
     - line-symbols due by round 49000 not out, 4 of 26
   * - ``next_compare_early``
     - the next code repeats after 65,406
     - stream stopped at line-symbol 68 of 69
   * - ``count_from_code``
     - a step loads the converter's count
     - transmit request for line 35 passes over line 29

Run time
--------

At RTL, one run after another, the twelve runs took 9.3 s with release 1.0's bench and 19.4 s with the patched one, ``test=long`` 1.3 s and 9.6 s.
The sign-off command's bench check on the patched copy passed 17 of 17 items.

Resets of the changed registers
-------------------------------

The four-state reset check passes on the patched RTL (``sh scripts/xcheck_reset.sh build/eco/src/rtl``).
Copies with one register's reset taken out show what each check sees:

.. list-table::
   :header-rows: 1

   * - reset taken out
     - four-state check
     - bench runs that fail
   * - ``round_q``
     - passes
     - ``reset_min``, ``reset_min +seed=2``, ``reset_alone``, ``framing``
   * - ``round_gray``
     - fails
     - ``framing`` from a zero start, ``reset_min``, ``reset_alone`` and ``long`` from random starts
   * - ``round_count``, ``next_q``, ``fresh_q``
     - passes
     - none

The three core registers are also cleared while ``adc_reset_seen`` is high, and that flag's synchronizer resets high, so their own reset values never reach an output and no test can see one lost.

Weaknesses
----------

- Samples are held during each reset, so a core reset while the count moves is not covered at high counts.
- The first ring read after each release answered SLVERR in the runs seen, so the OKAY branch of that check is not shown.
- In ``long_count`` each line's first line-symbol accepts either previous-tone variant, because line-symbols served after the end of the original long stream changed tags that the checker did not follow.
- ``test=long`` is about eight times longer than before, and the gate-level and mutant runs repeat it.
