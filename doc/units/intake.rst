Intake and rings
~~~~~~~~~~~~~~~~

The intake runs on ``clk_adc``.
It writes every sample it accepts into its line's ring through port A, with the bit mask selecting the half of the word.
It never stalls, so ``smp_ready`` is high whenever the converter domain is out of reset.
The rings are read on ``clk_core`` through port B by the equalizer, the trainer and the memory window.

Framing
^^^^^^^

The intake expects the lines of a round in order 0 to 47.
A sample is taken when ``smp_valid`` and ``smp_ready`` are both high.
Its line is compared with the expected line, and the outcome follows this table.

.. list-table::
   :header-rows: 1

   * - state
     - sample
     - action
   * - in a round, or between rounds
     - expected line
     - The sample is written as sample ``n`` of its line, where ``n`` is the current round.
       The expected line advances.
       A sample of line 47 completes the round and the count of completed rounds increments.
   * - in a round, or between rounds
     - any other line
     - Framing error.
       The sample is discarded, the framing count increments and the intake starts to hunt.
       If a round was open (its line-0 sample had been taken), that round counts as completed at once.
   * - hunting
     - line 0
     - The hunt ends and the sample is written as the first sample of the next round.
   * - hunting
     - any other line
     - The sample is discarded and nothing is counted.

Lines 48 to 63 are never expected, so they are framing errors.
The intake hunts after its reset in the same way but without counting a framing error, so the first line-0 sample after the release starts round 0.

A framing error in the middle of a round therefore costs the rest of that round, and the rounds stay one per sample period.
The ring words of the lines that were skipped keep their old contents, so the windows that contain those samples are served with stale data.
A framing error at the expected line 0 closes no round, so the count falls one round behind the converter.
The symbol boundaries of every line then move by one sample, and software must correct the offsets.

The framing count is an 8-bit binary counter that wraps.
Its Gray code is registered in ``clk_adc`` and leaves the unit as ``framing_count_gray``.

Ring writes
^^^^^^^^^^^

Sample ``n`` of line ``L`` goes to ring ``L/8``, word ``64*(L mod 8) + (n mod 128)/2``.
The sample is placed in both halves of the write data, and the bit mask enables bits 15 to 0 for an even ``n`` and bits 31 to 16 for an odd one.
The write request is registered in the ring wrapper at the ``clk_adc`` edge that takes the sample, and the macro writes at the next edge.

Round count
^^^^^^^^^^^

The count of completed rounds is kept in binary in ``clk_adc``, 16 bits wide.
It starts at 0 after the converter reset, runs to 65,407 and then continues at 128, so from round 128 on it repeats every 65,280 rounds (changed in release 1.1; release 1.0 counted modulo 2\ :sup:`16`).
Round ``n`` therefore has the count ``n`` below 65,408 and ``128 + (n - 128) mod 65,280`` from there on, and the counts 0 to 127 appear only in the first 128 rounds after a converter reset.
The period of 65,280 rounds is a multiple of the 68 x 16 = 1,088 rounds in which the symbol numbers modulo 16 repeat and of the ring's 128 samples (65,280 = 2,176 x 30), so the count modulo 2,176 is the round number modulo 2,176.
The count is registered as a Gray code, ``b ^ (b >> 1)``, at the same edge at which the write of the sample that completes the round is registered.
The codes of 65,407 and 128 differ in bit 15 alone, because the counts 128 to 65,407 lie symmetric about the middle of the 16-bit range, so exactly one bit of the code changes in every round, the repeat included.
Each bit crosses to ``clk_core`` through its own ``sync_bit``.

The core converts the code back to binary, the converter's count ``b``, and keeps the count that the converter will show next in a register (``b + 1``, or 128 after 65,407).
It takes a new code only when it equals that register, and then adds one to ``round_count[15:0]``, which counts modulo 2\ :sup:`16`.
The first value after a core reset or a converter reset is loaded in the cycle after ``adc_reset_seen`` is first seen low, when the synchronizers of both have settled.
It is ``b`` itself below 128, and ``128 + (b - 128) mod 2,176`` from 128 up, a value from 128 to 2,303.
``round_count`` is therefore always the round number less a shift, modulo 2\ :sup:`16`, where the shift is a multiple of 2,176 rounds, zero until the first core reset after the converter reset.
2,176 rounds are 32 symbols of 68 rounds, a multiple of 16 symbols, and 17 cycles of the ring's 128 samples, so every symbol boundary ``68k + offset[L]``, every symbol number modulo 16 and every ring word that the core derives from ``round_count`` is the one that it derives from the round number.
The first value lies below 2,304, so the line scheduler passes over at most 34 lost windows of each line from its first base, as after a converter reset (equalizer section, resets), and reaches the windows that are still due within about 1,600 cycles.
A shift other than zero comes only with a first value of 128 or more, so the scheduler's rule that windows before round 0 are never served acts only on windows that are overrun already.
A core reset alone therefore keeps the symbol boundaries, symbol numbers and ring words of every line, at any time after the converter reset.
While ``adc_reset_seen`` is high the count is held at zero.
``round_count_valid`` is a register that follows ``~adc_reset_seen``.

The new value appears on ``round_count`` at the third ``clk_core`` edge after the ``clk_adc`` edge that registered the Gray code, or at the fourth when the first synchronizer stage resolves late.
A ring read reaches the macro two edges after the cycle in which it is decided.

.. list-table::
   :header-rows: 1

   * - read decided
     - compared with
     - margin at the macro
   * - while ``round_count`` still shows ``C-1``
     - first write of round ``C``
     - at least 14 ns before it
   * - once ``round_count`` shows ``C``
     - last write of round ``C-1``
     - at least 5 ns after it

The margins hold for any phase of the two clocks, also when samples arrive in consecutive ``clk_adc`` cycles.
The round count is therefore an exact guard for every ring read, with no extra round of margin.

Ring read port
^^^^^^^^^^^^^^

Each ring has its own port B arbiter in ``clk_core``.
The equalizer has priority, then the memory window, then the trainer.
The equalizer issues at most two reads in a row on its ring and leaves at least one free cycle in every three.
Each ring's read data passes from the wrapper's output register into a second register (the ring stage) before it is selected for a client.

.. list-table::
   :header-rows: 1

   * - client
     - request
     - ring and word
     - answer
   * - equalizer
     - one read a cycle, never held off
     - ring of its line
     - data in the ring stage 4 cycles after the request
   * - trainer
     - ``trn_ring_req`` held, with ``trn_ring_line`` and ``trn_ring_word``
     - ring ``line/8``, word ``64*(line mod 8) + trn_ring_word``
     - ``trn_ring_ack`` for one cycle, 5 cycles after the request is issued, with ``trn_ring_data``
   * - memory window
     - ``win_req`` held, ``win_addr`` from 0xA000 to 0xCFFF
     - ring ``(win_addr - 0xA000)/0x800``, word ``win_addr[10:2]``
     - ``win_ack`` for one cycle, 5 cycles after the request is issued, with ``win_rdata`` for a read

A trainer or window access to a ring word is held off while ``round_count_valid`` is high, ``round_count`` has changed within the last 2,048 cycles, and the word's index within its line (word mod 64) equals ``round_count[6:1]``.
That is the word which the intake may be writing for every line of the ring.
The hold-off lasts until ``round_count`` has moved on by at most two rounds (852 cycles), after which the access is issued like any other.
At the sample rate two changes of ``round_count`` lie less than three rounds (1,280 cycles) apart, wherever the converter places the samples in their rounds and also when a framing error at the expected line 0 costs a round, so the age of ``round_count`` never ends the hold-off while samples arrive.
When no round is completed, the hold-off ends at most 2,049 cycles after ``round_count`` last changed or ``round_count_valid`` rose, and it applies again from the cycle in which ``round_count`` changes.
Whatever the converter sends, an access is therefore held off for at most 4,098 cycles, and ``win_ack`` comes at most 4,106 cycles after ``win_req`` rises.
A trainer that reads only samples below ``round_count & ~1`` is never held off.
While the converter domain is in reset there is no hold-off.

Window writes to a ring go through port B with the same hold-off.
The ring wrapper has no byte mask on port B, so ``win_strb`` is ignored and all 32 bits are written.
A sample written by software in this way is overwritten by the intake when its round comes again.
Software that loads test data into the rings therefore holds the converter domain in reset.
A window write to a word that a line-symbol in service reads gives that line-symbol an undefined mix of old and new samples.

Once the hold-off has ended because ``round_count`` stood still, an access to the word of the round in progress can meet an intake write of that word in one cycle, if samples resume before ``round_count`` next changes.
The macro does not resolve the two, so a read then returns an undefined word and a write leaves the word undefined.
This needs more than 2,048 cycles between two completed rounds, which a converter that keeps the sample rate never takes.

The window bridge sits far from the rings, so the window request (``win_req``, ``win_write``, ``win_addr`` and ``win_wdata``) is registered beside them and reaches the arbiter one cycle after ``win_req``.
The registered request falls with ``win_ack``, one cycle before the bridge drops ``win_req``, so an answered access is never issued twice.
A window access that is not held off waits at most 2 cycles for the equalizer, so ``win_ack`` comes at most 8 cycles after ``win_req`` rises.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - intake and rings
     - ports
   * - ``rst_adc_n`` alone
     - The framing state, the framing count and the round count are cleared, and the intake hunts for line 0 after the release.
       The core holds ``round_count`` at zero while ``adc_reset_seen`` is high, and ring accesses are not held off.
     - ``smp_ready`` falls with the reset whose assertion is synchronous, two ``clk_adc`` edges after the pin, and rises one cycle after its release.
       ``framing_count_gray`` is zero, ``round_count_valid`` is low.
   * - ``rst_core_n`` alone
     - The intake keeps writing the rings.
       The ring arbiters, the window request stage, the ring stage and the round count extension are cleared.
       After the release ``round_count`` is loaded from the synchronized count as set out under round count, so it is the round number less a multiple of 2,176, modulo 2\ :sup:`16`, and the symbol boundaries are unchanged.
     - ``trn_ring_ack`` and ``win_ack`` are low, ``round_count`` is zero and ``round_count_valid`` is low.
   * - both
     - Both sets of actions, and the count restarts at zero with the intake.
     - As above.

The intake's state is cleared by the converter reset whose assertion is synchronous, because it drives the write enable of port A.
For the same reason the core-side arbiters use the core reset whose assertion is synchronous.

Clock gating
^^^^^^^^^^^^

Register groups that load in a minority of cycles are clocked through a ``clock_gate`` on their own clock, ``clk_adc`` for the intake and port A and ``clk_core`` for port B and the ring port, with the test enable on ``scan_en``.
Each enable is the group's load condition or a wider condition built from registers.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - covers every load because
   * - ``u_intake.u_count_gate``
     - ``round_q``, ``round_gray``, ``framing_q``, ``framing_count_gray``, 48 bits
     - the sample that completes a round, a framing error, or ``adc_rst_sync_n`` low
     - Outside the reset it is the load condition, and the reset holds the registers at zero.
   * - ``u_ring_N.u_sample_gate``
     - ``a_addr_q``, ``a_din_q``, ``a_mask_q``, 73 bits
     - ``write_valid``
     - It is the load condition.
   * - ``u_ring_N.u_data_gate``
     - ``b_din_q``, 32 bits
     - a window write to ring ``N`` that is waiting to be issued (``win_req_q``, ``win_write_q`` and no access in progress)
     - The data register loads only with a write on port B, and only the window writes there.
   * - ``u_ring_N.u_read_gate``
     - ``rd_data``, 32 bits
     - ``b_read_q``
     - It is the load condition.
   * - ``u_ring_port.g_stage[N].u_stage_gate``
     - ``ring_stage`` of ring ``N``, 32 bits
     - ``rd_valid`` of ring ``N``
     - The ring's output register changes only when ``b_read_q`` loads it, and ``rd_valid`` follows in the next cycle.
   * - ``u_ring_port.u_window_gate``
     - ``win_ring_q``, ``win_rdata``, 35 bits
     - ``win_req_q`` with no window access in progress, or ``win_tag_q[4]``
     - An access is issued only from that state, and the data loads with the tag.
   * - ``u_ring_port.u_trainer_gate``
     - ``trn_data``, 32 bits
     - ``trn_tag_q[4]``
     - It is the load condition.

The data register of port B loads only with a write, because the macro reads ``B_DIN`` only then (release 1.1 loaded it with every request).
The ring stage takes a ring's word only in the cycle after a read of that ring (release 1.1 loaded it in every cycle).
It therefore differs from the output register only before the first read after power-up, or after a core reset that falls in the cycle after a read.
No client reads the stage in those cycles, since every client takes a ring's stage four cycles after its own read of that ring.

The two enables on ``clk_adc`` are formed from the sample ports through the framing comparison in a few gates.
The ports arrive 12.7 ns into the 28.3 ns period, so the enables still reach their latches well ahead of the next edge.
The Gray codes of the round and framing counts cross to ``clk_core`` and ``clk_ctrl``, so outside the converter reset their enable is exactly their load condition and the codes keep their value in every cycle.
The reset term opens the gate while the reset holds the counts and codes at zero, so that a simulation that starts in reset without a falling edge of ``adc_rst_sync_n`` clears them as well (clock gating rule 4).
``adc_rst_sync_n`` is the reset whose assertion is synchronous, so the term changes only at ``clk_adc`` edges.
In the cycle after the converter reset is released ``smp_ready`` is still low, so no sample and no count loads, as in release 1.1.
A window access opens the ring port's window gate from its issue to its answer, the data gate of a written ring, and the read and stage gates of a read ring.

The window request stage and the address register of port B are not gated.
The window request comes from the window bridge, far from the rings, and the address loads in the cycle of a trainer's or window request, after the hold-off comparison, so neither has a short enable from registers near the rings.
The arbiters' busy and tag registers, ``trn_ring_q`` and the enables of both ports load in every cycle or are narrower than four bits.
The age of ``round_count`` (``count_age_q`` and ``count_bit_q``, 13 bits) changes in nearly every cycle and is not gated either.
The synchronizers of the Gray codes are in ``clk_core`` and are never gated.
