Line scheduler and equalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line scheduler keeps the next window of every line and hands the equalizer one window at a time.
The equalizer computes the 64 outputs of a line-symbol with ``LANES`` multiply-accumulate lanes (4 to 6) and hands them to the FFT.
Both run on ``clk_core``, together with the arbiters of the two tap memories.

Scheduler
^^^^^^^^^

For each line the scheduler keeps the symbol number ``k`` of its pending window as ``68k`` modulo 2\ :sup:`16`, together with a flag that marks the line's first window after a restart (``initial_q``).
``eq_symbol`` is ``k`` modulo 16.
After a core reset, and while ``adc_reset_seen`` is high, every line is set back to ``k = 0`` with ``initial_q`` set.
The scheduler and the equalizer take ``adc_reset_seen`` through registers of their own, so they act on it one cycle after it changes, and each group of eight lines is cleared from its own register.

A second flag of each line, ``follows_q``, is cleared at every write of the line's state (a start, skip, drop or settle of the line), at a core reset and while ``adc_reset_seen`` is high.
It is set at the line's ``eq_done`` only while the line's state is still the one that the line-symbol's start wrote, which a single register (``in_service_q``) records, because the equalizer serves one line-symbol at a time.
The pending window is then the symbol after the finished one.
An offset lowered after a start can complete the line's next window at once, and a skip or drop of that window then writes the state before the ``eq_done``, which leaves the flag clear.
The equalizer takes the flag of the chosen line with the window at its start and gives it out with ``eq_done`` as ``eq_follows``.
``eq_follows`` is therefore set exactly when symbol ``k-1`` of the line reached ``eq_done`` after the last reset, so the echo canceller uses the stored tones only as those of the symbol before.

The scheduler scans the lines in the background, one line a cycle in line order, so a pass takes 48 cycles.
For the pending window of each line it forms ``first`` and ``last`` from the line's offset as read from ``cfg_offsets`` in that pass, and compares them with the value that ``round_count`` had when the pass began.
One count for the whole pass keeps windows that complete in the same round in line order.
All sums and comparisons are made modulo 2\ :sup:`16`, and ``a >= b`` means that ``a - b`` taken modulo 2\ :sup:`16` is below 2\ :sup:`15`.

.. list-table::
   :header-rows: 1

   * - condition
     - definition
   * - complete
     - ``round_count >= (last | 1) + 1``
   * - overrun
     - ``round_count >= (first & ~1) + 128``
   * - before the data
     - ``k = 0`` since the last core or converter reset, with an offset below 27 in this pass, so ``first < 0``

A line enters its first-window state at a restart and leaves it at the first pass that finds its pending window not overrun, or when its window is started.
Whether a window is before the data does not depend on that state.
The scheduler takes a zero ``68k`` for ``k = 0`` until ``round_count`` reaches 2\ :sup:`15` after that reset (``early_q``), since a line returns to a zero ``68k`` only 16,384 symbols later.
The pass takes at most one action for each line.

.. list-table::
   :header-rows: 1

   * - pending window
     - action
   * - before the data
     - skipped, the line moves on to ``k = 1`` without any report
   * - overrun, and the line's first window after a restart
     - skipped without any report, because the window was lost while the core or the converter domain was in reset
   * - complete while ``cfg_run`` is low
     - skipped without any report
   * - overrun while ``cfg_run`` is high
     - dropped, ``overrun_pulse`` with ``overrun_line``, and the line moves on to ``k + 1``
   * - complete while ``cfg_run`` is high
     - candidate, kept if its completion count ``(last | 1) + 1`` is below that of the candidate found so far in the pass

Because a candidate is replaced only by a strictly earlier one, windows that completed in the same round are taken in line order.
At the end of a pass its best window becomes the scheduler's choice.
The choice is withdrawn when the pass drops or skips that line, and when a window is started.

The equalizer starts the chosen window when all of these hold in one cycle: it is idle, ``eq_buffer_free`` is high, ``cfg_run`` is high, ``adc_reset_seen`` is low, ``trn_commit_req`` is low and ``trn_commit_grant`` is low.
The equalizer is idle from the cycle after ``eq_done``, or from the cycle after a drop.
The scheduler applies a start to the line state in the following cycle, from registers: the line moves on to ``k + 1`` and a new pass begins, which finds the next choice within 55 cycles, long before the equalizer is idle again.
A window that completes while the equalizer is idle is started within two passes, 106 cycles.

A changed offset applies to the line's pending window from the next pass, and a window that has been started keeps the bounds that it had.
An offset lowered below 27 while symbol 0 of the line is pending puts that window before the data, so it is skipped and the line's first line-symbol is symbol 1.
While ``cfg_run`` is low, windows are skipped as they complete, and a line-symbol in service is finished.
A window that completes less than one pass before ``cfg_run`` rises can still be served.

Equalizer
^^^^^^^^^

Each line has 32 taps ``w[t]`` in two's complement with 13 fraction bits, so 8192 stands for 1.0.
For the window ``x[0]`` to ``x[94]`` (samples ``first`` to ``last``) the equalizer computes

    ``y[n] = sat((sum over t of w[t] * x[n + 31 - t] + 4096) >> 13)`` for ``n = 0 .. 63``

where the sum is exact (a 37-bit accumulator cannot overflow), ``>>`` is an arithmetic shift and ``sat`` limits the result to -32768 .. 32767.

The outputs are computed in ``G = ceil(64/LANES)`` groups of 32 cycles.
Lane ``l`` of group ``g`` computes ``y[LANES*g + l]``.
In cycle ``j`` of a group every lane multiplies tap ``31 - j`` by its own sample, and lane ``l`` then holds ``x[LANES*g + l + j]``.
Each cycle one new sample enters the top lane and the others move down by one lane.
The taps come from the tap memory one 64-bit word every four cycles, words 7 down to 0 of the line.
Each lane has its own copy of the tap, recoded into eight radix-4 digits from -2 to 2, and its own copies of the group controls, so that no register drives all lanes.
A digit selects the sample or twice the sample and inverts it when negative, and the one that completes the negation goes into a separate row.
The eight rows, the row of these ones and the accumulator, which is kept as a sum and a carry word of 37 bits each, are reduced to a new sum and carry in five levels of full adders, so no carry propagates within the cycle.
Each row is held 2\ :sup:`16` above its signed value with its top bit inverted, so it needs no sign extension.
The accumulator starts each group at 4096, the rounding constant, less these offsets for the 32 products of the group.
After the last product the sum and carry words are added in two cycles, bits 26 to 0 first, and the saturated bits 28 to 13 go to an output register.

In cycle ``LANES`` of a group the lanes hold the samples that the next group starts with, and these are copied into a preload register.
The next group takes them from there, so groups follow each other without a gap and only the 31 samples that enter the top lane are read from the ring for each group.
Before group 0 the first ``LANES`` samples are shifted into the lanes in ``LANES`` setup cycles.

Samples come from the ring of the line, two to a read.
The path is the wrapper's output register, the ring stage, a 6-to-1 select by ring, a word register and a select of the half by the sample's parity.
The first read of a group fetches the word of its first sample whatever the parity of that sample, so a window may start at an odd sample.
Further reads follow at every even sample, which is at most every other cycle.
In the last group of ``LANES`` = 5 or 6 the samples beyond ``x[94]`` enter as zeros and are not read, and the outputs beyond ``y[63]`` are not handed out.

Timing
^^^^^^

Nothing stalls the equalizer once a line-symbol has started, so its timing is fixed.
Cycle 0 is the cycle in which the window is started.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - groups
     - ``eq_valid`` for ``y[n]``
     - ``eq_done``, ``eq_symbol_cycles``
   * - 4
     - 16
     - cycle ``45 + 32*(n/4) + n mod 4``
     - 529
   * - 5
     - 13
     - cycle ``46 + 32*(n/5) + n mod 5``
     - 434
   * - 6
     - 11
     - cycle ``47 + 32*(n/6) + n mod 6``
     - 371

In general ``y[n]`` comes in cycle ``LANES + 41 + 32*(n/LANES) + n mod LANES`` and ``eq_done`` in cycle ``32*G + LANES + 13``.
The next line-symbol can start in the cycle after ``eq_done``, so at ``LANES`` = 4 line-symbols follow each other every 530 cycles.
The ring and tap requests leave the equalizer from registers, a cycle after the sequencer decides them, and that cycle is included in these figures.

``eq_valid``, ``eq_index`` and ``eq_data`` carry one output a cycle, in index order.
``eq_done`` is high for the cycle after ``y[63]``, with ``eq_line``, ``eq_symbol`` and ``eq_follows``.
``eq_symbol_pulse`` is high in the same cycle, with ``eq_symbol_cycles`` holding the number of cycles from the start to ``eq_done``.
Between outputs ``eq_index`` and ``eq_data`` keep their last values.

Overrun
^^^^^^^

The equalizer checks its window against sample ``first`` two cycles after the start, in the cycle that issues the read of the word of ``first``, so no extra margin is needed (see Intake and rings).
The window is overrun when ``round_count >= (first & ~1) + 128``.
The comparison is registered, and the drop follows in the next cycle.

A later group needs no check of its own.
Nothing stalls the equalizer, so a line-symbol ends within two rounds of its start, and the oldest sample that group ``g`` reads from the ring, ``first + LANES*(g+1)``, is at least 8 samples (4 rounds) newer than ``first``.
The intake can therefore not reach it.

An overrun drops the line-symbol.
No further ``eq_valid`` and no ``eq_done`` is given for it, and ``overrun_pulse`` is high for one cycle with ``overrun_line``.
When the equalizer and the scan find an overrun in the same cycle, the equalizer's is reported and the scan finds its own again in a later pass.
When the scan drops the window that the equalizer starts in the same cycle, only the equalizer reports it.

The back end is not told of a drop.
The buffer that was reserved for the line-symbol stays reserved, and the next line-symbol is written into it, all 64 outputs, before its ``eq_done``.
The back end must therefore hold a buffer for the equalizer from its first ``eq_valid`` until ``eq_done`` and take the outputs by ``eq_index``.
It must also update ``eq_buffer_free`` in the cycle after ``eq_done``, because the equalizer may start again one cycle after it.

Tap memories
^^^^^^^^^^^^

Tap ``t`` of line ``L`` is held in tap memory ``L/24``, word ``8*(L mod 24) + t/4``, bits ``16*(t mod 4) + 15`` to ``16*(t mod 4)``.
Each memory has its own arbiter, which gives the equalizer priority, then the memory window, then the trainer.
The equalizer reads one word every four cycles while a line-symbol is in service, so every other client waits at most one cycle.

.. list-table::
   :header-rows: 1

   * - client
     - request
     - word
     - answer
   * - equalizer
     - one read every four cycles
     - words of its line
     - data in the wrapper's output register 3 cycles after the request
   * - trainer
     - ``trn_tap_req`` held, with ``trn_tap_write``, ``trn_tap_addr`` and ``trn_tap_wdata``
     - memory ``trn_tap_addr[8]``, word ``trn_tap_addr[7:0]``, all 64 bits
     - ``trn_tap_ack`` for one cycle, 4 cycles after the request is issued, with ``trn_tap_rdata`` for a read
   * - memory window
     - ``win_req`` held, ``win_addr`` from 0x1000 to 0x1FFF
     - memory ``win_addr[11]``, word ``win_addr[10:3]``, bits 63 to 32 when ``win_addr[2]`` is set and 31 to 0 otherwise
     - ``win_ack`` for one cycle, 4 cycles after the request is issued, at most 5 cycles after ``win_req`` rises

A window write sets only the bytes of the selected half that ``win_strb`` enables, through the macro's bit mask.

The trainer may use words 192 to 255 at any time.
It uses words 0 to 191 only during a commit.
``trn_commit_grant`` rises when ``trn_commit_req`` is high and the equalizer is idle, and it falls in the cycle after ``trn_commit_req`` falls.
No line-symbol starts while either is high.

A window write to the taps of a line is executed like any other access, also during a commit.
The trainer writes whole words and the window writes bytes, so where both write the same byte the one that reaches the memory last is kept.
Software must therefore not write the taps of a line while the trainer commits.
A window write to the taps of the line in service takes effect from the next read of that word, which may be within the line-symbol.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - scheduler, equalizer and tap memories
     - ports
   * - ``rst_core_n`` alone
     - Every line returns to ``k = 0`` in its first-window state with ``follows_q`` clear, the choice is cleared and the equalizer and the arbiters become idle.
       The scan then passes over the windows that were lost, one a pass for each line, without reporting them, until it reaches the first window that is not overrun.
       The comparisons are made modulo 2\ :sup:`16`. ``round_count`` starts below 2,304 after the reset, as the round number less a multiple of 2,176 rounds (intake section, round count), so the pass over lost windows takes at most 34 passes for each line and the symbol boundaries keep following ``68k + offset[L]`` from the converter's restart, at any time after it.
       (Release 1.0 loaded the converter's count modulo 2\ :sup:`16` as it was, so that after a core reset alone later than 32,768 rounds after the converter's release the boundaries no longer followed ``68k + offset[L]``, and a first value near 32,767 took 482 passes, in which windows completed after the release could be overrun unreported.)
       The memory contents are kept.
     - ``eq_valid``, ``eq_done``, ``eq_symbol_pulse``, ``overrun_pulse``, ``trn_tap_ack``, ``trn_commit_grant`` and ``win_ack`` are low.
   * - ``rst_adc_n`` alone
     - While ``adc_reset_seen`` is high, a line-symbol in service is dropped without ``overrun_pulse`` and without ``eq_done``, every line returns to ``k = 0`` with ``follows_q`` clear and no line-symbol starts.
       Tap accesses of the trainer and the window go on.
       Scheduling resumes with round 0 of the intake.
     - ``eq_valid`` and ``eq_done`` are low.
   * - both
     - Both sets of actions.
     - As for ``rst_core_n``.

The scheduler, the equalizer's control and the arbiters use the core reset whose assertion is synchronous, because they drive the request inputs of the memory wrappers.
The datapath registers have no reset.

Clock gating
^^^^^^^^^^^^

Register groups that load in a minority of cycles are clocked through a ``clock_gate`` on ``clk_core``, with the test enable on ``scan_en``.
Each enable is the group's load condition or a wider condition that is quicker to form, built from registers through a few gates.
Where the enable is wider, the gate also opens in cycles without a load, and the registers then keep their value through their own load condition.

.. list-table:: Scheduler
   :header-rows: 1

   * - gate
     - registers
     - enable
     - covers every load because
   * - ``g_group[g].u_line_gate``, one for each group of eight lines
     - ``base_q``, ``initial_q`` and ``follows_q`` of lines ``8g`` to ``8g+7``, 128 bits
     - ``clear_q`` of the group, or ``start_q`` with ``started_line_q[5:3] = g``, or ``s4_valid`` with ``s4_line[5:3] = g`` and one of ``s4_before``, ``s4_initial``, ``s4_overrun`` and ``s4_complete & ~cfg_run``, or ``eq_done`` with ``eq_line[5:3] = g``
     - A line's state is written at the clear, at a start, and at a skip, drop or settle of the line in stage 4, each of which needs one of the first four conditions, and ``follows_q`` is set only at the line's ``eq_done``.
   * - ``u_started_gate``
     - ``started_line_q``, ``started_next_q``, 20 bits
     - ``choice_valid`` while the equalizer is idle
     - A start needs both.
   * - ``u_pass_gate``
     - ``pass_count_q``, 16 bits
     - ``s2_line`` is 0
     - It is the load condition.
   * - ``u_best_gate``
     - ``best_line_q``, ``best_base_q``, ``best_first_q``, ``best_age_q``, 41 bits
     - a candidate in stage 4
     - Only a candidate can be better.
   * - ``u_choice_gate``
     - ``choice_line``, ``choice_base``, ``choice_first``, 36 bits
     - the end of a pass
     - It is the load condition.
   * - ``u_overrun_gate``
     - ``overrun_line``, 6 bits
     - the equalizer's overrun, or ``s4_valid`` with ``s4_overrun``
     - A reported drop needs an overrun in stage 4.

.. list-table:: Equalizer
   :header-rows: 1

   * - gate
     - registers
     - enable
     - covers every load because
   * - ``u_lane_gate``
     - the registers of every lane (``mac_lane``), 141 bits a lane
     - ``busy_q``
     - Lane values are used only while a line-symbol is in service, from the cycle after its start to its ``eq_done`` or drop.
   * - ``u_start_gate``
     - ``eq_line``, ``eq_symbol``, ``eq_follows``, ``tap_memory``, ``tap_line_q``, ``limit_q``, 33 bits
     - ``choice_valid`` while the equalizer is idle
     - A start needs both.
   * - ``u_stream_gate``
     - ``stream_q``, 32 bits
     - ``ring_tag_q[4]``
     - It is the load condition.
   * - ``u_tap_gate``
     - ``tap_word_q``, 64 bits
     - ``tap_tag_q[3]``
     - It is the load condition.
   * - ``u_output_gate``
     - ``out_q``, ``left_q``, ``out_index_q``, ``16*LANES + 9`` bits
     - ``capture_q[7]``, ``eq_valid``, or ``choice_valid`` while the equalizer is idle
     - The outputs load at a capture or an output, and the index also at a start.
   * - ``u_cycles_gate``
     - ``eq_symbol_cycles``, 10 bits
     - the last output of a line-symbol
     - It is the load condition.

.. list-table:: Tap arbiters
   :header-rows: 1

   * - gate
     - registers
     - enable
     - covers every load because
   * - ``u_window_gate``
     - ``win_rdata``, 32 bits
     - ``win_tag_q[3]``
     - It is the load condition.
   * - ``u_trainer_gate``
     - ``trn_rdata``, 64 bits
     - ``trn_tag_q[3]``
     - It is the load condition.

The enable of a line group includes the group's ``clear_q``, so the clear reaches every line while the converter domain is in reset.
After a core reset ``clear_q`` is set, so the gates are open in the first cycle after the release.
The start gates leave out ``eq_buffer_free``, which comes from the back end, and the commit handshake, so their enables come from two registers through one gate.
``u_best_gate`` opens for every candidate and so leaves the age comparison out of the enable.
A window access to the taps opens ``u_window_gate`` when its data is loaded.
The pipeline of the scan, the sequencer, the lane controls and the cycle count load in every cycle and are not gated.
The arbiters' registers of the memory, the half and the busy state are not gated either, since the request that loads them comes from the window bridge or the trainer in the same cycle.
The scheduler's and the equalizer's copies of ``adc_reset_seen`` are reset logic and are never gated, and neither is the one bit of ``early_q``.
