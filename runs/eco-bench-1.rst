eco-bench-1: the core reset past the round count's repeat, on release 1.0 and release 1.1
=========================================================================================

The patched bench (eco/core_reset.patch) adds four phases to ``test=long`` after its existing checks, so the bench keeps its twelve runs.
Each phase skims the count forward with pairs of samples, line 0 and then a wrong line, so that the intake completes one round on each framing error every two ``clk_adc`` cycles while ``cfg_run`` is low.
It then delivers 100 rounds of real samples at full speed and continues at line rate, sets ``cfg_run`` 37 rounds before the first reset, and resets the core alone in mid-traffic.
In the first three phases the samples are held during each reset, so the release comes in the round given.
The fourth, ``long_repeat``, resets the core with the samples running and releases it a few ``clk_adc`` cycles before the edge that takes line 47's sample, so the count moves during the scan (design review E4).
A ring read is issued in the first cycle after each release and must answer SLVERR, or OKAY with the sample.
Every line-symbol due by the reset round must then come out, with its symbol number on ``tx_req_symbol`` and its tones (with and without the previous tones) equal to the patched model's, and ``OVERRUN_COUNT`` must stay zero.
After the running resets every window that completes after the release must come out, the checker may pass over only windows due by the release round, ``OVERRUN_COUNT`` must equal the number of windows due before the release that did not come out again (0 and 1 in the run), and the first transmit request must come within 2,233 cycles of the release (16 cycles of release and load, 34 passes of 48 cycles, a pass, the equalizer's 529 cycles and 8 cycles to the request).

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
   * - ``long_repeat``, samples running
     - 195,860 and 195,967 (third cycle)
     - 65,300 and 65,407
     - 2,196 and 2,303, which steps to 2,304 when code 128 arrives during the scan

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
     ...
     BENCH PASS
   release 1.1 RTL, the other eleven runs: BENCH PASS

The ECO's sign-off configuration keeps this as a fault, ``eco/faults/release_1_0_rtl.patch``, which puts release 1.0's intake and round counter back into the patched copy and must fail the bench in every sign-off run.

Mutants of the changed lines
----------------------------

Each patch in ``eco/faults`` changes one line of the patched RTL, or puts release 1.0's RTL back, and is a fault of the ECO's sign-off configuration.
In the sign-off command's run ``--only lock,design,bench,coverage,faults`` on the patched copy (eco-faults-2, commit of this record), the faults check passed 7 of 7: each fault failed ``test=long`` alone, 16 of the bench's 17 items passing.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - failing line
   * - ``release_1_0_rtl``
     - release 1.0's intake and round counter
     - line-symbols due by round 49000 not out, 4 of 26
   * - ``intake_repeat_zero``
     - the count repeats at 0
     - line-symbols due by round 65408 not out, 25 of 27
   * - ``intake_last_early``
     - the last count is 65,406
     - transmit request for line 21 passes over line 20
   * - ``first_span_16``
     - the first count is reduced by multiples of 2,048
     - transmit request for line 21 symbol 10 matches no expected line-symbol
   * - ``first_span_low``
     - the first count lies 128 rounds low
     - transmit request for line 12 symbol 12 matches no expected line-symbol
   * - ``next_compare_early``
     - the next code repeats after 65,406
     - stream stopped at line-symbol 68 of 69
   * - ``count_from_code``
     - a step loads the converter's count
     - stream stopped at line-symbol 26 of 55

The same run's coverage check passed with 99.70% of lines and 97.42% of branches; no line or branch of ``intake`` or ``round_counter`` is in its list of uncovered points.

Run time
--------

At RTL, one run after another, the twelve runs took 9.3 s with release 1.0's bench and 19.4 s with the first three phases, ``test=long`` 1.3 s and 9.6 s.
The fourth phase took ``test=long`` from 8.1 s to 15.0 s, measured side by side on a loaded machine.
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

- The running resets release in rounds with counts 65,300 and 65,407. No running release loads code 128 as its first value; a phase in the fourth cycle for it took ``test=long`` to about 28 s and was left out. The reset at 65,407 takes code 128 through the step logic while the pass runs.
- The running resets' timing ranges (release and load 2 to 16 cycles, a count step 1 to 2 ``clk_adc`` cycles plus 2 to 5 ``clk_core`` cycles, 60 cycles of slack for the pass) are the generator's own bounds; the specification gives only the third or fourth ``clk_core`` edge for the count.
- Which windows due before a running reset are served again and which are counted as overruns is measured, not predicted; the check is that each one not served again counts one overrun.
- Every fault below is caught by the first three phases. The running phase alone was seen failing only on release 1.0's RTL, in a copy of the bench without the earlier phases: ``first line-symbol 4000 cycles after the core reset in round 195860``.
- ``test=long`` runs at seed 1 only, so the two clocks meet at one phase.
- The first ring read after each release answered SLVERR in the runs seen, so the OKAY branch of that check is not shown.
- In ``long_count`` each line's first line-symbol accepts either previous-tone variant, because line-symbols served after the end of the original long stream changed tags that the checker did not follow.
- ``test=long`` is about eight times longer than before, and the gate-level and mutant runs repeat it.
