Echo canceller
~~~~~~~~~~~~~~

The echo canceller removes the echo of the line's own downstream signal from tones 6 to 31.
For each of these tones it subtracts an estimate made from the transmit tone of the same symbol and the stored transmit tone of the previous symbol, and then adapts the two weights by LMS.
Tones 0 to 5 pass unchanged.
The transmit tones are pulled from the transmit path through a tone FIFO of four entries.

Transmit tones
^^^^^^^^^^^^^^

The intake requests the line-symbols in the order of their ``eq_done``, starting with the one in transform.
Only line-symbols that reached ``eq_done`` are requested, so a dropped line-symbol is never requested.
While ``tx_ready`` is high, ``tx_req_line`` and ``tx_req_symbol`` name the line-symbol whose tones are taken next, tones 6 to 31 in order.
``tx_ready`` is high while a request is open and the tone FIFO has a free entry.
It comes from a flip-flop that takes the next value of both conditions, so the port is driven by a register alone.
That flip-flop takes the core reset with the asynchronous assertion, so ``tx_ready`` falls with the pin, two edges before the rest of the back end is cleared.

A beat is taken at an edge with ``tx_valid`` and ``tx_ready`` high.
The expected tone starts at 6 with each request.

.. list-table::
   :header-rows: 1

   * - beat
     - outcome
   * - requested line and symbol, ``tx_tone`` equal to the expected tone
     - accepted and written into the FIFO, expected tone = ``tx_tone`` + 1
   * - requested line and symbol, ``tx_tone`` above the expected tone
     - the tones in between are missing, the beat is accepted as its own tone, expected tone = ``tx_tone`` + 1
   * - any other beat (other line, other symbol, earlier tone)
     - discarded, ``tx_error_pulse`` is high in the next cycle, the expected tone stays

The request closes when tone 31 is accepted, and the intake requests the next line-symbol that is full or in transform.
A registered transmit path that still presents a beat of the old line in the first cycle of a new request has that beat discarded and counted.

The timeout is counted in cycles with ``tx_ready`` high and no accepted beat.
The count restarts when a request opens and at each accepted beat.
When it reaches ``16*(cfg_tx_timeout + 1)`` cycles, the remaining tones of the line-symbol are given up at that edge and the request closes.
``cfg_tx_timeout`` = 0 disables the timeout.
The count is 12 bits wide and is compared with the limit for equality.
A ``TX_TIMEOUT`` written while a request waits therefore applies at once if the count has not yet reached the new limit.
If the count has passed it, the tones are given up only after the count wraps and reaches it again, up to 4,096 cycles later.
A write of 0 stops the give-up until another value is written.
A given-up line-symbol leaves an end mark in the FIFO, and every tone after the last accepted one is treated as missing.
An accepted beat at the edge that would give up takes precedence.

Cancellation
^^^^^^^^^^^^

A tone ``k`` of line ``L`` and symbol ``s`` enters the echo canceller when its transmit tone is at the head of the FIFO, is known to be missing (the head holds a later tone or the end mark), or ``k`` < 6.
A missing tone is a zero tone that is neither cancelled nor learnt from.

The stored transmit tones of a line are those of the last line-symbol of the line that entered the echo canceller.
They are the previous tones of symbol ``s`` only if symbol ``s-1`` of the line was served, which the line scheduler records for each line and the line-symbol carries as ``eq_follows`` (Line scheduler and equalizer, Scheduler).
The previous tones are used (``use_prev``) when ``eq_follows`` is set, and are otherwise taken as zero.
``use_prev`` is fixed for a line-symbol when its transform starts.

For a tone 6 to 31 with transmit tone ``T``, stored previous tone ``Tp``, and weights ``Wc``, ``Wp`` read from the memories:

.. code-block:: text

   Tp' = Tp if use_prev, else 0
   c   = Wc*T + Wp*Tp'                        (complex, exact)
   est = (c + 2^11) >>> 12                    (each part)
   e   = sat18(tone - est)                    (each part)
   Wc  = sat16(Wc + rnd(e*conj(T),  cfg_mu_shift))
   Wp  = sat16(Wp + rnd(e*conj(Tp), cfg_mu_shift))   only if use_prev
   Tp  = T

``rnd(v, n) = (v + 2^(n-1)) >>> n`` for ``n`` > 0 and ``v`` for ``n`` = 0, applied to each part.
The step size is ``mu = 2^-cfg_mu_shift`` in units of the weight LSB per product LSB.
The output tone is ``e``.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - ``T``, ``Tp``
     - 16-bit integer parts
   * - ``Wc``, ``Wp``
     - 16-bit parts with 12 fraction bits, range -8 to 8
   * - ``c``
     - 34-bit integer parts
   * - ``est``
     - 22-bit integer parts
   * - ``e``, output tone
     - 18-bit integer parts
   * - ``e*conj(T)``, ``e*conj(Tp)``
     - 35-bit integer parts

The special cases are:

.. list-table::
   :header-rows: 1

   * - case
     - output
     - weights
     - previous tone
   * - tone 0 to 5
     - the tone
     - not read or written
     - not read or written
   * - missing transmit tone
     - the tone
     - unchanged
     - zero
   * - ``cfg_cancel`` low
     - the tone
     - unchanged
     - ``T``
   * - ``cfg_adapt`` low
     - ``e``
     - unchanged
     - ``T``
   * - ``use_prev`` false
     - ``e`` with ``Tp'`` = 0
     - ``Wp`` unchanged
     - ``T``

``cfg_cancel`` and ``cfg_adapt`` are sampled per tone as it enters the echo canceller.
A write to ``MU_SHIFT`` applies to the tones that enter after it.
A tone that is in the canceller at the write may update ``Wc`` and ``Wp`` with the old or the new value each, because the two updates read ``cfg_mu_shift`` separately.
The transmit tones are pulled and stored as previous tones whether or not cancellation is on, so the line-symbol after one that was not cancelled still has its previous tones.

Products
^^^^^^^^

Each real or imaginary part of a complex sum, such as ``Wc.re*T.re - Wc.im*T.im``, has its own multiplier.
It adds the two products as radix-4 Booth rows of the weight or error, selected by the digits of the tone parts.
The digits are decoded when the operands are loaded, and every multiplier keeps its own copy, with the sign of a subtracted product folded in.
The 16 Booth rows, a row with the +1 of every negated row, and for ``Wp*Tp'`` the rounding constant are added modulo 2^35 in carry-save form.
Each row is held 2^18 above its value with its top bit inverted, so it needs no sign extension, and the constant row takes the offsets off again.

.. list-table::
   :header-rows: 1

   * - cycle after the operands are loaded
     - estimate
     - update
   * - 1
     - 18 rows reduced to 6
     - 17 rows reduced to 6
   * - 2
     - reduced to 2 (with the 2 rows of ``Wp*Tp'`` for ``Wc*T``), bits 11:0 added
     - reduced to 2, bits 11:0 added
   * - 3
     - the tone minus bits 34:12 and the carry from bit 11, giving ``tone - est`` before the clip
     - bits 34:12 added with the carry from bit 11

Two multipliers form the estimate.
They form ``Wp*Tp'`` with the rounding constant as soon as the words of the next tone are at the head of the operand queue, and keep it as two rows.
``Wc*T`` is formed from the cycle after the tone enters, and its second cycle adds those two rows.
A tone 6 to 31 enters only after its ``Wp*Tp'`` has been started, which the reads ahead normally allow well before its transmit tone arrives.
Two more multipliers form ``e*conj(T)`` and then ``e*conj(Tp')`` from the cycle after the error.
Each sum is shifted in the next cycle, rounded and clipped in the one after, and added to its weight in the next.

Output
^^^^^^

The output register drives ``rx_valid``, ``rx_line``, ``rx_tone``, ``rx_re`` and ``rx_im``, 32 tones per line-symbol in tone order.
It holds its tone while ``rx_valid`` is high and ``rx_ready`` is low, and the tones behind it wait.
The port's ``rx_valid`` comes from a copy of the valid flip-flop that takes ``core_rst_n`` as its reset, so it falls with the reset pin, two edges before the rest of the canceller is cleared.
Long backpressure therefore stalls the transform, keeps its buffer from being freed and holds back the equalizer through ``eq_buffer_free``.
``tone_symbol_pulse`` is high for one cycle after the edge at which tone 31 of a line-symbol is taken.

A tone spends 4 cycles from the transform's output register to ``rx_valid`` when ``rx_ready`` is high.
The echo canceller takes a new tone at most every 3 cycles, and only while the output register and a queue of two entries behind it have a place for every tone in the canceller.
``rx_ready`` therefore only moves tones from the queue to the output register, and the datapath never stalls on it.
When the transmit beat of tone ``k`` is the last thing the tone waited for, the tone enters the transform's output register at the next edge.
The tone latency, from the edge that accepts the beat to the edge at which tone ``k`` is taken with ``rx_ready`` high, is therefore 6 cycles.

Weight and previous-tone memories
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Line ``L`` and tone ``k`` use memory ``L/16`` and word ``32*(L mod 16) + k`` of both kinds.

.. list-table::
   :header-rows: 1

   * - memory
     - bits
     - content
   * - ``u_weight_0`` to ``u_weight_2``
     - 15:0, 31:16
     - ``Wc`` real, imaginary
   * -
     - 47:32, 63:48
     - ``Wp`` real, imaginary
   * - ``u_prev_0`` to ``u_prev_2``
     - 15:0, 31:16
     - ``Tp`` real, imaginary

The words of a tone are read up to three tones ahead of its entry into the echo canceller, so that ``Wp*Tp'`` of the next tone can start in the cycle after an entry.
The previous tone is written in the first cycle after the entry, and the weights in the twelfth.
The weights are written as a whole word, computed from the word that was read, so a window write to that word between the read and the write is lost.
The memories keep their contents through every reset and are loaded by software.

.. list-table::
   :header-rows: 1

   * - window
     - memory
     - word
     - half
   * - 0x4000 to 0x6FFF
     - weights ``(addr - 0x4000) / 0x1000``
     - ``addr[11:3]``
     - ``addr[2]`` (1 for bits 63:32)
   * - 0x8000 to 0x97FF
     - previous tones ``(addr - 0x8000) / 0x800``
     - ``addr[10:2]``
     -

A window access is decoded in two cycles, as for the FFT buffers, and then executed in a cycle in which the datapath neither reads nor writes the memory.
The datapath writes a memory at most once every 3 cycles, and the reads ahead hold back while a window access to their memory waits, so the access is granted within 2 cycles of the decode and ``win_ack`` follows 3 cycles after the grant.
``win_strb`` selects the bytes of a write.
A window read returns the memory word half in ``win_rdata`` with ``win_ack``.

Resets
^^^^^^

A core reset alone (the synchronously asserted one, as for the FFT) empties the tone FIFO, closes the request and stops the echo canceller and the output register.
``tx_ready``, ``rx_valid``, ``tx_error_pulse`` and ``tone_symbol_pulse`` are low during the reset.
A window access that has not been acknowledged is dropped.
The weights and previous tones are kept.

The core reset and the converter reset both clear the line scheduler's record of served symbols, so the first symbol of each line after either reset is cancelled without previous tones.
Line-symbols of the old frame that are in the back end when the converter reset comes are finished with the ``eq_follows`` that they carry, and no symbol of the new frame uses their tones.

Clock gates
^^^^^^^^^^^

The transmit intake, the tone FIFO and the echo canceller are clocked through ``clock_gate`` cells with the test enable on ``scan_en``.
A tone adapts when it is cancelled with ``cfg_adapt`` high, and that flag travels with it as ``entry_update``, ``held_update``, ``late_update`` and ``write_update``.
The stages of the update path load only in the two cycles of a tone that adapts and hold their last values otherwise, since only the weight write of such a tone reads them, so the update path stops while ``cfg_adapt`` is low.
The estimate's saved rows and resolved sum likewise load only in the cycle before they are read.
All other enables are the group's own load condition, or a broader one under which the other registers reload their own value.

.. list-table::
   :header-rows: 1

   * - gate
     - registers (bits)
     - enable
     - why the enable covers every load
   * - ``u_intake.u_request_gate``
     - ``tx_req_line``, ``tx_req_symbol`` (10)
     - a request opening, or the reset
     - own load condition
   * - ``u_intake.u_count_gate``
     - ``open``, ``expected``, ``timer`` (18)
     - a request opening, ``tx_ready``, or the reset
     - an open request changes only with ``tx_ready`` high, which every beat and the timeout need, and ``tx_ready`` is high only while a request is open
   * - ``u_tx_fifo.g_entry[n].u_entry_gate``
     - entry ``n`` (38 each)
     - ``push`` into entry ``n``
     - own load condition
   * - ``u_tx_fifo.u_pointer_gate``
     - write and read pointer, count (7)
     - ``push``, ``pop`` or the reset
     - own load condition
   * - ``u_start_gate``
     - ``line``, ``use_prev`` (7)
     - ``start`` or the reset
     - own load condition
   * - ``u_fetch_gate``
     - ``fetch_active``, ``fetch_tone``, ``fetch_credit``, ``fetch_valid``, ``fetch_memory`` (17)
     - ``start``, ``fetch_issue``, an operand pop, a read in flight, or the reset
     - the reads ahead change only at these events, and the memory numbers are read only by the reads in flight
   * - ``u_operands.g_entry[n].u_entry_gate``
     - entry ``n`` of the operand queue (96 each)
     - ``push`` into entry ``n``
     - own load condition
   * - ``u_operands.u_pointer_gate``
     - write and read pointer, count (7)
     - ``push``, ``pop`` or the reset
     - own load condition
   * - ``u_entry_gate``
     - ``entry_*`` (177), ``prev_store_*`` (43)
     - ``tone_take``
     - own load condition
   * - ``u_multiply_gate``
     - estimate operands and digits (128)
     - ``tone_take`` or ``prepare``
     - own load condition
   * - ``u_estimate_rows_gate``
     - ``product_saved`` of the estimate (420)
     - ``prepare_valid[1]`` or ``entry_valid[1]``
     - read only in the next cycle, by the prepared pair and by the estimate's sum
   * - ``u_estimate_pair_gate``
     - ``product_low``, ``product_sum``, ``product_carry`` of the estimate (118)
     - ``entry_valid[2]``
     - read only by the difference at ``entry_valid[3]``
   * - ``u_prepared_gate``
     - ``prepared_sum``, ``prepared_carry`` (136)
     - ``prepare_valid[2]``
     - own load condition
   * - ``u_second_gate``
     - ``x_*``, ``t_*``, ``tp_*``, ``held_*`` (177), ``difference_re``, ``difference_im`` (46)
     - ``entry_valid[3]``
     - own load condition
   * - ``u_error_gate``
     - output queue (94), ``e_re``, ``e_im`` (36)
     - ``entry_valid[4]``
     - own load condition
   * - ``u_pointer_gate``
     - output queue pointers and count (4)
     - queue push, queue pop or the reset
     - own load condition
   * - ``u_output_gate``
     - ``rx_line``, ``rx_tone``, ``rx_re``, ``rx_im`` (47)
     - ``output_load``
     - own load condition
   * - ``u_update_gate``
     - update digits (96)
     - ``entry_valid[4]`` or ``entry_valid[5]``
     - own load condition
   * - ``u_update_rows_gate``
     - ``product_saved`` of the update (420)
     - ``entry_valid[5]`` or ``entry_valid[6]`` with ``held_update``
     - the rows of ``e*conj(T)`` and ``e*conj(Tp')`` of a tone that adapts
   * - ``u_update_pair_gate``
     - ``product_low``, ``product_sum``, ``product_carry`` of the update (118)
     - ``entry_valid[6]`` with ``held_update``, or ``entry_valid[7]`` with ``late_update``
     - one cycle behind the rows
   * - ``u_third_gate``
     - ``late_*`` (76)
     - ``entry_valid[6]``
     - own load condition
   * - ``u_sum_gate``
     - ``sum_re``, ``sum_im`` (70), ``shift_less`` (5)
     - ``entry_valid[7]`` or ``entry_valid[8]`` with ``late_update``
     - one cycle behind the pair, and ``shift_less`` a cycle before the shift reads it
   * - ``u_half_gate``
     - ``half_re``, ``half_im`` (72)
     - ``entry_valid[8]`` or ``entry_valid[9]`` with ``late_update``
     - one cycle behind the sums
   * - ``u_fourth_gate``
     - ``late_wc``, ``late_wp``, ``write_*`` (76)
     - ``entry_valid[9]``
     - own load condition
   * - ``u_step_gate``
     - ``step_re``, ``step_im`` (36)
     - ``entry_valid[9]`` with ``late_update``, or ``entry_valid[10]`` with ``write_update``
     - one cycle behind the shift
   * - ``u_weight_gate``
     - ``new_wc_*``, ``new_wp_*`` (64)
     - ``entry_valid[10]`` or ``entry_valid[11]`` with ``write_update``
     - read only by the weight write at ``entry_valid[12]`` with ``write_update``

The update flags are read in the stage that holds the tone: ``held_update`` up to ``entry_valid[6]``, ``late_update`` from ``entry_valid[7]`` to ``entry_valid[9]`` and ``write_update`` from ``entry_valid[10]``.
Tones enter at least 3 cycles apart, so a stage's flag still belongs to its tone in those cycles.

``tx_req_line``, ``tx_req_symbol`` and the output register drive ports, so their gates take exactly the registers' own load conditions and the ports hold the same values in every cycle as with a free-running clock.
``output_load`` depends on ``rx_ready``, and the FIFO's ``push`` on the ``tx_*`` pins through the beat's compare, both within the input delays of the interface description.
``tone_take`` and the operand pop reach their gates through the entry conditions, as for the entry gate.
The other enables come from registers through a few gates.
The groups with an asynchronous reset take the reset into their enables, so that they also take their reset value in simulation when the reset is low from the start without an edge.
A window access to the weights or previous tones opens the wrapper's request gate while it waits for that memory (see Memories).
