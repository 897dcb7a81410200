Code coverage
=============

Line and branch coverage of the RTL is measured by the sign-off coverage check over every run of the top-level testbench.
The check fails below 90% of lines or of branches, and it runs in the front-end step of the continuous integration script together with the bench and mutant checks.

Figures
-------

The figures below were taken in run rtl-timing-1, on commit ``bb905f1`` with the register stages of that run, with this command:

.. code-block:: sh

   signoff run signoff/unukalhai.toml --only coverage --out build/rtl-t/coverage -j 3

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - total
     - percent
   * - lines
     - 2004
     - 2010
     - 99.70
   * - branches
     - 822
     - 844
     - 97.39

Nine points in constant functions and in code that parameters switch off are not counted.
The coverage check took 36 s of wall time with 3 threads.

Uncovered items
---------------

Every line and branch that no run reaches is listed with the reason, or as open where a test is still missing.
An open item can be covered through the register interface without a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - file and line
     - branch
     - reason
   * - ``line_scheduler`` 350
     - overrun found by the equalizer's own check at its first read
     - Open. The fill stage of run rtl-timing-1 frees each FFT buffer one cycle later, so the equalizer starts one cycle later in the overrun run, and the scheduler now drops that window while it waits.
       A case whose window is overwritten in the cycle in which the equalizer issues its first read reaches the branch.
   * - ``reset_sync`` 33 and 34
     - ``test_mode`` high
     - The reset bypass acts only in scan test, and the testbench ties ``test_mode`` low in every run.
   * - ``status_counters`` 97
     - clear of ``LINE_CYCLES_MAX``
     - Open. No run writes the register, so the clear and the kept event in the clearing cycle are not tested.
   * - ``status_counters`` 118 to 121
     - clear of ``OVERRUN_COUNT``, ``TX_ERROR_COUNT``, ``EQ_SYMBOL_COUNT`` and ``TONE_SYMBOL_COUNT``
     - Open. No run writes the counters, so the write-clear rule of the register table is not tested.
   * - ``tap_trainer`` 135 to 152
     - strobe of one byte low in a ``TRN_CONFIG`` or ``TRN_STEP`` write
     - Open. Every run writes these registers with all four strobes set.
   * - ``tap_trainer`` 386
     - negative saturation of the shortened response
     - Open. The training case never drives the response below -1.0, and a case that does needs a new model vector.
   * - ``tap_trainer`` 633
     - ``START`` with ``LINE`` above 47
     - Open. The ``ERROR`` outcome for a bad line is not tested.
   * - ``tap_trainer`` 640
     - ``round_count_valid`` low after ``START``
     - Open. No run starts the trainer while the converter domain is in reset.
   * - ``tap_trainer`` 659 to 662
     - block overwritten before it is read
     - Open. No run stops the trainer by a lost block.
   * - ``tap_trainer`` 792 and 817
     - multiplier still busy on entry to a drain state
     - Open. Not yet shown to be unreachable.
   * - ``tap_trainer`` 927
     - ``default`` of the sequencer's state case
     - Reached only from an unused state code, which no input can produce.
