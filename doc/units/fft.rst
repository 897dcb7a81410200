FFT
~~~

The second pipeline slot transforms the 64 equalizer outputs ``y[0..63]`` of a line-symbol into 32 tones.
The 64-point real FFT is computed as a 32-point complex FFT of ``z[m] = y[2m] + j*y[2m+1]`` followed by a split step.
The complex FFT is a radix-2 decimation-in-time transform on one butterfly, in place in the line-symbol's FFT buffer.
The split step reads the transformed buffer once per tone and delivers the tones in order 0 to 31 to the echo canceller.

Buffers
^^^^^^^

The two FFT buffers (``u_fftbuf_0``, ``u_fftbuf_1``) are used in turn.
Each is free, full or in transform.
A fill pointer names the buffer that the equalizer writes next, and ``eq_buffer_free`` is high while that buffer is free.
The equalizer fills it while it is still marked free.
``eq_done`` stores ``eq_line`` and ``eq_symbol`` with the buffer and moves the fill pointer to the other buffer, and the buffer turns full one cycle later.
The transform takes the full buffers in the same order, one at a time.
A buffer becomes free again at the edge at which tone 31 of its line-symbol enters the transform's output register.

The equalizer sits far from the buffers, so its writes pass through a register stage at the back end's input.
Each buffer has its own copy of the write (valid, index and value), loaded only for a write into that buffer, and the write reaches the buffer's wrapper one cycle after ``eq_valid``.
The buffer is marked full from a registered copy of ``eq_done``, when its last write is already in the wrapper, so neither the transform nor the transmit request sees it full before its last word is written.
The fill pointer moves at ``eq_done`` itself, so ``eq_buffer_free`` keeps the timing that the equalizer sees.

The equalizer output ``y[n]`` is written as it arrives, with the macro's bit mask, so that one write of a 16-bit value does not disturb its neighbour.
Words 0 to 31 hold the complex values in bit-reversed order, and words 32 to 63 are not used.

.. list-table::
   :header-rows: 1

   * - item
     - location
   * - ``y[n]``, ``n`` even
     - word ``bitrev5(n/2)``, bits 31:0, sign-extended from 16 bits
   * - ``y[n]``, ``n`` odd
     - word ``bitrev5((n-1)/2)``, bits 63:32, sign-extended from 16 bits
   * - value after each stage
     - bits 31:0 real, bits 63:32 imaginary, 32-bit two's complement
   * - ``Z[k]`` after the last stage
     - word ``k``

``bitrev5`` reverses the five bits of the index.

Complex FFT
^^^^^^^^^^^

Stage ``s`` (0 to 4) has span ``h = 2^s`` and 16 butterflies, executed in order of their index ``i`` (0 to 15).
Butterfly ``i`` works on the words

.. code-block:: text

   top    = ((i >> s) << (s+1)) | (i & (h-1))
   bottom = top + h
   twiddle index r = (i & (h-1)) << (5-s)

and replaces ``a = x[top]`` and ``b = x[bottom]`` by

.. code-block:: text

   t.re = (b.re*w.re - b.im*w.im + 2^13) >>> 14
   t.im = (b.re*w.im + b.im*w.re + 2^13) >>> 14
   x[top]    = a + t
   x[bottom] = a - t

where ``w = W(r)`` and ``>>>`` is an arithmetic shift, so the rotation is rounded half up.
There is no scaling between stages.
Every value stays within 22 bits, because ``|Z[k]| <= 32 * 2^15 * sqrt(2) < 2^21`` and the twiddle rounding adds less than one part in 2^13.

The twiddle table holds ``W(k) = exp(-2*pi*j*k/64)`` for ``k`` = 0 to 31 as 16-bit two's complement with 14 fraction bits, each part rounded to the nearest integer of ``2^14*cos`` and ``-2^14*sin`` (``W(0) = 16384``).
The butterflies use the even entries, ``W(r)`` being the 32-point twiddle ``exp(-2*pi*j*r/64)``.

The rotation ``b*w`` is formed from three integer products on one multiplier:

.. code-block:: text

   k1 = w.re * (b.re + b.im)
   k2 = b.re * (w.im - w.re)
   k3 = b.im * (w.re + w.im)
   b.re*w.re - b.im*w.im = k1 - k3
   b.re*w.im + b.im*w.re = k1 + k2

The identities are exact, so the rounded results are those of the four-product form above.
The table therefore holds ``w.re``, ``w.re + w.im`` and ``w.im - w.re`` for each entry, all of which fit 16 bits because ``|w.re| + |w.im| <= 2^14 * sqrt(2) + 1``.

Split step
^^^^^^^^^^

For tone ``k`` the split step reads ``U = Z[k]`` and ``V = Z[(32-k) mod 32]`` and forms twice the 64-point transform ``X``:

.. code-block:: text

   S = (U.re + V.re,  U.im - V.im)
   B = (U.im + V.im,  V.re - U.re)
   P = rotation of B by W(k), rounded as in the butterfly
   X2.re = S.re + P.re
   X2.im = S.im + P.im        for k = 1..31
   X2.im = S.re - P.re        for k = 0

Tone 0 carries the DC value ``X[0]`` in its real part and the Nyquist value ``X[32]`` in its imaginary part.
Both are real, so no information is lost.

The tone is ``X2`` divided by 16 (``X/8``), rounded half up and saturated to 18 bits:

.. code-block:: text

   tone.re = sat18((X2.re + 8) >>> 4)
   tone.im = sat18((X2.im + 8) >>> 4)

``sat18`` clips to -131072 and 131071.
The scaling by 1/8 makes the transform unitary, so a tone has the RMS value of the time-domain samples.
A full-scale sinusoid on one tone reaches the limit.
Each part of a tone is within 7.1 LSB of ``X/8`` of the same input whenever that exact value lies within the 18-bit range.
The bound is the sum of three worst cases: the 14-bit twiddles at full-scale input (5.7 LSB), the roundings of the rotations carried to the tone (0.9 LSB) and the final rounding (0.5 LSB).

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - ``y[n]``
     - 16-bit integer
   * - stage values, ``Z[k]``
     - 22-bit integer, stored in 32 bits
   * - ``S``, ``B``
     - 23-bit integer
   * - rotation products
     - 24-bit by 16-bit, each the sum of four 12-by-8-bit partial products, combined in 41 bits before the rounding shift
   * - ``X2``
     - 24-bit integer
   * - tone
     - 18-bit integer (``X/8``)
   * - twiddle
     - 16-bit, 14 fraction bits

Schedule
^^^^^^^^

The buffer is a single-port macro, so a butterfly costs four accesses: two reads and two writes.
The transform issues one butterfly every 5 cycles, with a fixed pattern in each period.

.. list-table::
   :header-rows: 1

   * - cycle of the period
     - access
   * - 0
     - read ``x[bottom]`` of this butterfly
   * - 1
     - read ``x[top]`` of this butterfly
   * - 2
     - free for a memory window
   * - 3
     - write ``x[top]`` of the butterfly two periods earlier
   * - 4
     - write ``x[bottom]`` of the butterfly two periods earlier

The multiplier takes the three products of a butterfly in cycles 4, 5 and 6 after its first read, and the butterfly's results are written 13 and 14 cycles after that read.
Two butterflies that share a word are at least 8 butterflies apart in the execution order, so every read finds the word already written and the stages follow each other without a gap.
The 80 butterflies and two closing periods take 410 cycles.

The split step then issues one tone every 3 cycles, reading ``U`` in the first cycle and ``V`` in the second.
The third cycle is free for a window.
The three products of a tone take the multiplier in cycles 6, 7 and 8 after its first read, so the multiplier is fully used at one tone every 3 cycles.
``S`` is formed in two cycles: in the cycle after the read of ``V``, ``U.re + V.re`` and ``U.im - V.im`` (``U.im + V.im`` for tone 0) are registered, and in the next cycle ``S`` (``S.re - B.re`` as the imaginary part for tone 0) is registered with the final rounding's constant 8 already added.
It is kept in one of two registers, chosen by the parity of ``k``, until the rotation is done, so the tone's last cycle adds only ``P`` before the shift and the saturation.
A computed tone is placed in a queue of five entries 13 cycles after its first read, and the split step issues a tone only while the queue can take it.
The tone at the head of the queue enters the transform's output register at the next edge, at most one tone every 3 cycles.
For tones 6 to 31 it waits until its transmit tone is in the tone FIFO or has been given up, and until its weights and previous tone have been read.
Every wait for the transmit path is therefore spent in the queue.

With the transmit tones ahead in the tone FIFO, ``rx_ready`` high and no window access, the transform of a line-symbol takes 517 cycles from its first buffer read to the release of the buffer.
The next transform starts with the cycle after the release, so a full buffer is served every 518 cycles.
The count does not depend on ``LANES``.
The last tone reaches ``rx_valid`` 4 cycles after the release.
A window access during the split step can delay the transform by one cycle, and one to the weights or previous tones can delay a tone's entry by one cycle.

Buffer windows
^^^^^^^^^^^^^^

The buffers are visible at 0x2000 to 0x23FF.
``addr[9]`` selects the buffer, ``addr[8:3]`` the word and ``addr[2]`` the half (1 for bits 63:32).
The window port registers the request's address in its first cycle and the decoded memory, word and half in its second.
The access is then executed in a cycle in which the datapath does not use the buffer.
During the complex FFT that is cycle 2 of each period, and during the split step the transform holds back its next tone while a window access to its buffer waits.
The access therefore waits at most 4 cycles after the decode, and ``win_ack`` follows 3 cycles after it is executed, with the read data taken straight from the macro's output register.
A buffer that is being filled serves the window in a cycle without an equalizer write.
The equalizer must leave such a cycle at least every 8 cycles, so that the wait stays within the 8 cycles of the memory plan.
A window write into a buffer that is being filled or transformed corrupts that line-symbol.

Resets
^^^^^^

The back end takes the core reset whose assertion is synchronous, so no macro request changes near a clock edge.
A core reset alone empties the fill stage, frees both buffers, points the fill pointer at buffer 0, and stops the transform and the split step.
The line-symbols in the back end are abandoned, and their tones are delivered in full only if their windows are served again after the release.
The buffer contents are kept.

Clock gates
^^^^^^^^^^^

The registers of the buffers, the window port and the transform are clocked through ``clock_gate`` cells with the test enable on ``scan_en``, so that each group takes a clock edge only when it loads.
The transform's clocks stop between line-symbols.
Most enables are the group's own load condition.
The sequence and split groups take a broader enable, in which the registers that do not change reload their own value.
The multiplier stages, the rotated result and the split tone hold their last value between rotations instead of following the datapath in every cycle.
Each of them is read only in the cycle after a load under its enable, so the tones are unchanged.

.. list-table::
   :header-rows: 1

   * - gate
     - registers (bits)
     - enable
     - why the enable covers every load
   * - ``g_fill[b].u_fill_gate``
     - ``fill_index_q[b]``, ``fill_data_q[b]`` (22 each)
     - ``eq_valid`` for buffer ``b``
     - own load condition
   * - ``u_manager_gate``
     - ``buffer_state``, ``buffer_requested``, ``fill_buffer``, ``transform_buffer``, ``request_buffer`` (9)
     - ``eq_done``, ``full_q``, ``engine_start``, the buffer's release, ``request_done`` or the reset
     - the manager changes only at these events
   * - ``u_label_gate``
     - ``buffer_line``, ``buffer_symbol``, ``buffer_follows`` (22)
     - ``eq_done``
     - own load condition
   * - ``u_window.u_address_gate``
     - ``address`` (16)
     - ``win_req`` without ``captured``
     - own load condition
   * - ``u_window.u_decode_gate``
     - ``hit``, ``target``, ``upper``, ``mem_addr`` (14)
     - ``captured`` without ``decoded``
     - own load condition
   * - ``u_run_gate``
     - ``state``, ``bf``, ``phase``, the seven operand strobes, ``rotation_step`` (25)
     - ``start``, a state other than IDLE, or the reset
     - in IDLE only ``start`` moves the sequence, and the strobes and rotation steps are low before DRAIN ends
   * - ``u_split_gate``
     - ``k``, ``slot``, ``outstanding``, ``split_valid``, ``split_tone``, the tone 0 flags ``split_zero`` and ``late_zero`` (79)
     - SPLIT, DRAIN, the last butterfly period (``bf`` = 81), or the reset
     - ``k`` and ``slot`` clear in the last butterfly period and move in SPLIT, and tones are issued, queued and taken only in SPLIT and DRAIN
   * - ``u_write_gate``
     - ``write_words`` (20)
     - ``phase`` = 4
     - own load condition
   * - ``u_operand_a_gate``
     - ``a_re``, ``a_im`` (48)
     - ``load_a``
     - own load condition
   * - ``u_operand_b_gate``
     - ``b_re``, ``b_im`` (48)
     - ``load_b`` or ``form_b``
     - own load condition
   * - ``u_sum_gate``
     - ``pair_re``, ``pair_im``, ``pair_zero``, ``pair_parity`` (50)
     - ``form_sum``
     - own load condition
   * - ``u_late_gate``
     - ``sum_re``, ``sum_im`` (100)
     - ``form_late``, one cycle after ``form_sum``
     - own load condition, with the tone's parity selecting the pair that loads
   * - ``u_twiddle_gate``
     - ``w_re``, ``w_difference`` (32)
     - ``first``
     - own load condition
   * - ``u_multiplier_gate``
     - ``multiplicand``, ``coefficient``, ``b_sum`` (64)
     - ``first``, ``rotation_step[1]`` or ``rotation_step[2]``
     - the three products of a rotation
   * - ``u_partial_gate``
     - four partial products (82)
     - ``rotation_step[1]`` to ``rotation_step[3]``
     - one cycle behind the multiplier's operands
   * - ``u_product_gate``
     - ``product`` (40)
     - ``rotation_step[2]`` to ``rotation_step[4]``
     - one cycle behind the partial products
   * - ``u_product_1_gate``
     - ``product_1`` (40)
     - ``rotation_step[3]`` or ``rotation_step[4]``
     - holds ``k3`` and then ``k2`` for the rotation
   * - ``u_product_2_gate``
     - ``product_2`` (40)
     - ``rotation_step[4]``
     - holds ``k3`` for the rotation
   * - ``u_rotated_gate``
     - ``rotated_re``, ``rotated_im`` (48)
     - ``rotation_step[5]``
     - read by the butterfly sums at ``rotation_step[6]`` and by the split tone at ``split_valid[11]``, one cycle later
   * - ``u_tone_gate``
     - ``split_re``, ``split_im`` (36)
     - ``split_valid[11]``
     - read only by the queue's push at ``split_valid[12]``
   * - ``u_result_gate``
     - ``top_re``, ``top_im``, ``bottom_re``, ``bottom_im`` (96)
     - ``rotation_step[6]`` in BUTTERFLY
     - own load condition
   * - ``u_index_gate``
     - ``tone_index`` (5)
     - ``tone_take`` or the reset
     - own load condition
   * - ``u_queue.g_entry[n].u_entry_gate``
     - entry ``n`` of the tone queue (36 each)
     - ``push`` into entry ``n``
     - own load condition
   * - ``u_queue.u_pointer_gate``
     - write and read pointer, count (10)
     - ``push``, ``pop`` or the reset
     - own load condition

The last tone of a line-symbol is taken no earlier than 13 cycles after its first read, and the split pipeline has shifted its last tone out by then, so ``split_valid`` is zero and ``split_tone`` equals ``k`` whenever the split gate is closed.
After a core reset ``split_tone`` settles to ``k`` only if the reset lasts at least 11 cycles, and otherwise keeps older tone numbers, which the next split step replaces before any use.

Every enable is formed from registers through a few gates, apart from these:

- ``eq_valid`` and ``eq_done``, which come from registers in the equalizer across the die,
- ``tone_take`` and the buffer's release, which pass the echo canceller's entry conditions, as the canceller's own entry gate does,
- ``request_done``, which passes the transmit beat's compare from the ``tx_*`` pins.

Each of them also sets the next state of the same registers, and has to reach the gate's latch earlier than a register's input by the insertion delay of the gate's subtree.

The groups with an asynchronous reset take the reset into their enables.
They are cleared by the reset pin without a clock, and the term only lets them take their reset value in simulation when the reset is low from the start without an edge.
In the first cycle after the release each enable is the group's own load condition.
A window access opens the window port's gates for its address and decode, and a buffer wrapper's request gate while it waits for that buffer (see Memories).
None of these registers drives a port or a synchronizer.
