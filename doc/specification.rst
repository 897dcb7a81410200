Unukalhai-TEQ specification
===========================

Unukalhai-TEQ is the upstream receive front end of a 48-line ADSL2+ central-office line card, one instance per chip.
Each line delivers 16-bit samples at 276 kSa/s.
For every line and every symbol the block drops the 4-sample cyclic prefix, shortens the channel with a 32-tap time-domain equalizer, transforms the 64 samples with a real FFT, and removes the echo of the line's own downstream transmission from tones 6 to 31.
It then hands 32 tones to the next block.
A tap trainer computes equalizer taps for one line at a time.
Software reaches registers and memory windows over AXI4-Lite.
Ports and registers are specified in the interface description (doc/interface.rst); this document covers the function, the clocking and the physical plan.

The block is implemented in IHP SG13G2 with OpenROAD-flow-scripts as one flat level, top module ``unukalhai``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
     - logic
   * - ``clk_core``
     - 117.5 MHz
     - 8.5106 ns
     - chip PLL
     - equalizer, FFT, echo canceller, tap trainer, ring read ports, memory window bridge
   * - ``clk_ctrl``
     - 58.75 MHz
     - 17.0212 ns
     - ``clk_core`` divided by two outside the block
     - AXI4-Lite slave, registers, counters, interrupt
   * - ``clk_adc``
     - 35.328 MHz
     - 28.3061 ns
     - converter interface, asynchronous
     - sample intake, ring write ports

The chip delivers ``clk_ctrl`` with its rising edges aligned to every second rising edge of ``clk_core``.
The two domains are therefore synchronous, and every path between them is an ordinary timed path with a two-to-one period ratio.
The skew between the two clock ports must stay within 100 ps at chip level, and the block's constraints add that figure to the uncertainty of every path between the two clocks (see Integration notes).
``clk_adc`` is asynchronous to both.
In the scan shift mode all three clocks run at 25 MHz.

Crossings
~~~~~~~~~

Only these signals cross from ``clk_adc`` to the other domains:

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - scheme
   * - completed-round count, 16-bit Gray code, cyclic over 65,280 counts after the first 128 rounds
     - ``clk_core``
     - two-flop synchronizer, one bit changes per round, the repeat included
   * - ring words
     - ``clk_core``
     - read through port B only behind the round count, so a word is not read while it is written unless the round count has stood still for 2,048 ``clk_core`` cycles (intake section, ring read port)
   * - framing error count, 8-bit Gray code
     - ``clk_ctrl``
     - two-flop synchronizer and one more register, read as 0 while the converter reset is seen (registers section, status counters)
   * - converter reset state
     - ``clk_core``, ``clk_ctrl``
     - two-flop synchronizer in each

Configuration registers in ``clk_ctrl`` that the converter domain reads (none at present) would have to be static while the converter domain runs.

Resets
~~~~~~

Each domain has its own active-low reset pin.
A reset is asserted asynchronously and released synchronously to its own clock through a two-flop synchronizer.
A second two-flop chain of the same pin gives a reset whose assertion is also synchronous.
That one clears the SRAM enables, the request flags of crossing handshakes, and the registers that ``clk_core`` and ``clk_ctrl`` read from each other as synchronous paths (the configuration registers and ``STATUS``).
None of them changes near a clock edge of either clock, and no macro sees a partly cleared address.
The address and data registers of the macros and the payload registers of crossing requests have no reset.
Each domain's reset state reaches the other domains through its own synchronizer, and the receiving side acts on that flag only.
In ``test_mode`` the synchronizers are bypassed and the resets come straight from the pins.

Every reset must be held low for at least 0.5 us while all three clocks run.
That covers 14 cycles of ``clk_adc``, the slowest clock, so each reset chain, each reset-state synchronizer and each pending handshake has settled before the release.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what the other domains do
   * - ``rst_adc_n``
     - intake state, round count, framing state and framing count. ``smp_ready`` is low during the reset.
       After the release the intake discards samples until a sample of line 0 starts a new round.
     - The core treats every open window as lost, stops serving windows, and restarts line scheduling from the first round completed after the release.
       Line-symbols already in the equalizer are dropped without counting an overrun.
       ``FRAMING_COUNT`` reads 0 while the registers see the reset, and ``FRAMING`` is set only if the reset returns the count from 255.
   * - ``rst_core_n``
     - equalizer, transform, echo canceller, trainer, window bridge, tone FIFO.
       ``tx_ready`` and ``rx_valid`` are low during the reset.
       The memory contents are kept.
       After the release every line's symbol boundaries follow ``68k + offset[L]`` from the converter's restart, with the symbol numbers and ring words they would have had without the reset, at any time after the converter reset (since release 1.1).
       Every window that is not yet overrun is then served, including one already served in full before the reset, whose 32 tones then leave a second time and whose transmit tones are requested again.
     - The intake keeps writing the rings.
       The registers answer every memory window access and every access to a register kept in ``clk_core`` with SLVERR while the core is in reset, and a pending window request is dropped.
   * - ``rst_ctrl_n``
     - AXI4-Lite slave, registers (configuration returns to its reset values at the second ``clk_ctrl`` edge after the pin falls), counters, interrupt.
       No AXI4-Lite handshake is accepted during the reset.
     - The core drops a window request that it has not yet executed, keeps running with the reset values of the configuration, and stops counting events until the release.

All three resets together return the block to its reset state.
The memories keep their contents through every reset, so taps, weights and previous tones must be written by software after power-up.

Line schedule
-------------

The converter interface delivers one sample of every line in each round, in line order 0 to 47.
A round lasts 1/276,000 s, about 425.7 ``clk_core`` cycles, and the converter may place its 48 samples anywhere within that period.
The block keeps its rules in rounds, and the cycle figures given for a number of rounds hold for evenly spaced samples.
Rounds are counted from the first round that the intake completes after its reset (round 0).
Sample ``n`` of a line is the one delivered in round ``n``.

Each line has a cyclic prefix offset ``offset[L]`` from 0 to 67 (register ``OFFSET``).
Symbol ``k`` of line ``L`` has its cyclic prefix in samples ``68k + offset[L]`` to ``68k + offset[L] + 3`` and its 64 data samples in the next 64.
The equalizer needs the 31 samples before the data as well, so the window of symbol ``k`` is the 95 samples from ``first = 68k + offset[L] - 27`` to ``last = 68k + offset[L] + 67``.
Windows with ``first`` below 0 are never served.
The symbol number is carried modulo 16 on ``eq_symbol`` and ``tx_req_symbol``.

Ring occupancy
~~~~~~~~~~~~~~

Ring ``r`` holds lines ``8r`` to ``8r+7``.
Line ``L`` uses words ``64*(L mod 8)`` to ``64*(L mod 8) + 63`` of its ring, and sample ``n`` is kept in word ``64*(L mod 8) + (n mod 128)/2``, bits 15 to 0 for an even ``n`` and bits 31 to 16 for an odd one.
Two samples share a word, and the macro does not resolve a read and a write of one word in the same cycle, so a window counts as complete only when the word that holds its last sample is full, that is once round ``last | 1`` has completed.
The word that holds sample ``first`` is overwritten when round ``(first & ~1) + 128`` starts.
That leaves 32 rounds, about 13,600 ``clk_core`` cycles, between the completion of a window and the latest start of its service.

Service order and the offset rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer serves the complete window that completed first.
Windows that completed in the same round are served in line order.
The pipeline serves one line-symbol in at most 540 cycles, so within any 32 consecutive rounds (13,623 cycles) it can serve 25 line-symbols.
The offsets must therefore be chosen so that no more than 25 windows complete in any 32 consecutive rounds.
The line card's default, ``offset[L] = floor(68*L/48)``, completes about 23 windows in every 32 rounds.
If all lines were aligned, 48 windows would complete in one round and about 23 of them would overrun every symbol.

A window is checked while it waits, and again in the cycle that issues the read of its first word.
If the intake has reached the word that holds sample ``first`` by then, the window has been overrun.
Every later read of the line-symbol is of a newer word, at least 4 rounds from being overwritten, and a line-symbol lasts less than 2 rounds, so no later check is needed.
The line-symbol is then dropped, the overrun counter and the ``OVERRUN`` status bit record it, and the interrupt can be raised.
A dropped line-symbol is never requested from the transmit path.

Pipeline
--------

The pipeline has two slots.
The first is the equalizer, which writes its 64 outputs into one of two FFT buffers.
The second is the FFT with the echo canceller, which works in place in the other buffer and writes tones to the output register.
A buffer returns to the equalizer when the last tone of its line-symbol has left the transform.
At ``LANES`` = 4 the equalizer takes ``16*32 = 512`` cycles a line-symbol plus its setup, at most 540.
The second slot takes at most 540 cycles for every value of ``LANES``, with the cycle count given in the FFT section.
The input brings one line-symbol every 603 cycles on average, so the pipeline keeps up with margin.

The FFT presents tone ``k`` of a line-symbol to the echo canceller only once the transmit tone ``k`` of that line is in the tone FIFO (tones 6 to 31) or has been given up (timeout).
Any wait for the transmit path therefore happens before the transform's output register.
From that register to ``rx_valid`` the latency is at most 7 cycles whenever ``rx_ready`` is high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - line rings
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6
     - ring ``r`` holds lines ``8r`` to ``8r+7``, 128 samples each, two samples a word.
       Port A writes on ``clk_adc`` with the bit mask, port B reads on ``clk_core``.
   * - taps
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - memory ``m`` holds lines ``24m`` to ``24m+23``, 8 words of four taps a line (words 0 to 191).
       Words 192 to 255 are the trainer's working arrays.
   * - FFT buffers
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - one line-symbol each, ping-pong
   * - echo weights
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 3
     - memory ``m`` holds lines ``16m`` to ``16m+15``, word ``32*(L mod 16) + tone``, weights on the current and previous tone (16-bit parts)
   * - previous tones
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 3
     - memory ``m`` holds lines ``16m`` to ``16m+15``, word ``32*(L mod 16) + tone``, the line's last transmit tone (16-bit parts)

Every macro sits behind a wrapper (``sram_1p_ram``, ``ring_ram``) whose address, data and enables come from registers and whose read data goes into a register placed at the macro, because a 512-word read takes 6.4 to 6.7 ns of the 8.51 ns period at the slow corner.
A request presented in cycle ``t`` reaches the macro's pins at edge ``t+1``, is executed at edge ``t+2``, and its read data is valid in the wrapper's output register during cycle ``t+3``.
The single-port wrapper (``sram_1p_ram``) clocks its address, data and mask registers through a clock gate opened by ``req_load``, so they load only around a request.
The macro reads them only at the edge after the request, when ``men_q`` is set, so ``req_load`` must be high in every cycle with ``req_valid`` and may be high in others.
The tap memories take their request as ``req_load``.
The back end's memories take the datapath's request or a window access that waits for that memory.
That leaves out the window's grant, which depends on the busy flags of all eight memories and is the latest input of the request, so that the grant drives only the enable registers.
The output register is clocked through a second gate, open while ``read_q`` is set, in the cycle after the macro has executed a read, and in every cycle of the reset.
The wrapper never asks for a write with read, so the macro's output changes only at an edge that executes a read.
The output register therefore holds the macro's output of the cycle before in every cycle after the first edge of the reset.
The reset term covers a reset asserted at the edge that executes a read, which clears ``read_q`` while the macro still delivers the word.

.. list-table::
   :header-rows: 1

   * - gate
     - registers (bits)
     - enable
   * - ``u_request_gate``
     - ``addr_q``, ``din_q``, ``mask_q`` (address width plus twice the word width)
     - ``req_load``
   * - ``u_read_gate``
     - ``rd_data`` (word width)
     - ``read_q`` or the reset

A gate's enable has to reach its latch earlier than a register's input by the insertion delay of the gate's subtree.
A window access opens the request gate while it waits and the read gate with its read.
``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs are tied off.
The memory windows share each macro with the datapath through an arbiter in ``clk_core`` that gives the datapath priority.
Every datapath leaves a free cycle on each of its memories at least every 8 cycles, so a window access waits at most 8 cycles.

Units
-----

.. include:: units/intake.rst

.. include:: units/equalizer.rst

.. include:: units/fft.rst

.. include:: units/echo.rst

.. include:: units/trainer.rst

.. include:: units/registers.rst

Power
-----

At the sustained 48-line workload (bench run ``+test=workload``, typical corner) the block draws at most 86.0 mW on either revision, 79.8% of release 1.1's 107.74 mW.
Nearly all of release 1.1's power is its clock, so release 2.0 stops the clock of each register group in the cycles in which the group does not load.

Clock gating
~~~~~~~~~~~~

A register group is clocked through a ``clock_gate`` wrapper (``sg13g2_slgcp_1``) whose enable is the group's load condition and whose test enable is ``scan_en``.
Every output port shows release 1.1's value in every cycle.
The unit sections list each unit's gates with their registers and enables.
The rules are numbered so that the power analysis and the unit sections can refer to them.

1. A gate's enable is true in every cycle in which one of its registers takes a new value.
   Where the registers keep their own load condition behind the gate, a wider enable only makes them reload their own value.
   Where they load at every edge of the gated clock, the enable is their exact load condition, because a wider one would load them in other cycles.
   Each unit table gives, for each gate, why its enable covers every load of its registers.
2. A group is gated when a gate saves more than it costs at the group's load fraction in the workload (the break-even widths of the power analysis), which comes to at least four bits where the group loads in up to half of the cycles.
3. The enable comes from flip-flop outputs through a few gates, never from a memory read or a wide arithmetic path.
   The gate samples it ahead of its registers' clock edge by the tree below the gate, which was 0.74 to 1.27 ns at the slow corner for release 1.1's gates (1.90 ns across the equalizer's lanes).
   Enables that pass a port or a compare are named in the unit sections and left to the sign-off slack.
   Where the natural condition is too deep, the enable is registered a cycle early, at the cost of one flip-flop.
4. A register with a synchronous clear behind a gate has the clear in the enable.
   Registers with an asynchronous reset are reset with the clock stopped.
   Their gates also open while the reset is asserted, so that a simulation that starts in reset without an edge resets them too, and the enable is correct from the first cycle after the reset ends, including an access in that cycle.
5. A memory window or register access that reaches a unit opens the unit's gates for the cycles it needs.
6. Synchronizers and reset logic are never gated, and a gated register that feeds a synchronizer or a port loads with exactly its own load condition.
7. Gates sit one level below the free-running clock of their domain and never feed another gate.
   In scan shift (``scan_en`` high) every gate is open, so every chain shifts through its gated registers, and in capture the functional enables act.
8. A memory macro is enabled only in a cycle with an access, and its wrapper's address, data and mask registers load only with a request and its read-data register only after a read.

Some registers load in fewer cycles than in release 1.1 and hold an older value between their uses, which no output reads: the ring stage and port B's data register, the single-port wrappers' request and read-data registers, the FFT's multiplier stages, rotated result and split tone, the echo canceller's saved rows, update path and ``shift_less``, and the trainer's operand addresses, ring guard and multiplier operands.
The lockstep simulation with release 1.1's RTL (``make lockstep``) compares every output at every clock edge and shows no difference.

The clock tree is built through the gates, each gate placed at its registers' cluster and driving its own subtree, so that the tree buffers below a closed gate stop with it.

.. include:: units/power.rst

Unit boundaries
---------------

The top level holds the reset synchronizers, the reset-state synchronizers and three units.
``front_end`` holds the intake, the rings, the line scheduler, the equalizer and the tap memories.
``back_end`` holds the FFT buffers, the FFT, the tone FIFO, the echo canceller with its memories, and the output register.
``control`` holds the AXI4-Lite slave and the registers in ``clk_ctrl``, the memory window bridge and the tap trainer in ``clk_core``.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``eq_valid``, ``eq_index[5:0]``, ``eq_data[15:0]``
     - equalizer, FFT
     - one equalizer output ``y[eq_index]`` a cycle, into the buffer that the line-symbol was given
   * - ``eq_done``, ``eq_line``, ``eq_symbol[3:0]``, ``eq_follows``
     - equalizer, FFT
     - one-cycle pulse after the last output of a line-symbol, with its line and symbol number, and whether the line's symbol before reached ``eq_done`` after the last reset
   * - ``eq_buffer_free``
     - FFT, equalizer
     - a buffer is free. The equalizer starts a line-symbol only while it is high, and the buffer stays reserved for it until ``eq_done``
   * - ``trn_ring_*``
     - trainer, ring read port
     - one ring word of a line, held request, one-cycle ``ack`` with the data
   * - ``round_count[15:0]``, ``round_count_valid``
     - line scheduler, trainer
     - rounds completed since the intake's restart less a multiple of 2,176, modulo 2\ :sup:`16` (intake section, round count), valid while the converter domain is out of reset
   * - ``trn_tap_*``
     - trainer, tap arbiter
     - trainer words 192 to 255, and words 0 to 191 during a commit, held request, one-cycle ``ack``
   * - ``trn_commit_req``, ``trn_commit_grant``
     - trainer, equalizer
     - the equalizer grants a commit between two line-symbols and starts no line-symbol until the trainer drops its request
   * - ``front_win_*``, ``back_win_*``
     - window bridge, units
     - one memory window access, byte address and 32-bit data as on the AXI4-Lite bus, held request, one-cycle ``ack`` with read data
   * - ``cfg_*``
     - registers, units
     - configuration in ``clk_ctrl``, read on ``clk_core`` edges as a synchronous path
   * - status pulses
     - units, registers
     - one-cycle pulses in ``clk_core``, counted by the registers unit in ``clk_core`` and read on ``clk_ctrl`` edges

Test
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp_1``).
Chains are stitched by location after global placement and never mix clock domains, so no lockup latch is needed.
No chain ends on the first stage of a synchronizer.
Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.
The macros are tested through the memory windows, not by BIST.

.. include:: units/scan.rst

Sizing
------

.. include:: units/sizing.rst

Floorplan
---------

.. include:: units/floorplan.rst

RTL freeze
----------

The RTL is frozen as of commit 61bac5e.
A later change to ``rtl/`` needs a reason from a timing or sign-off report, a design review finding or a failing test, and the reason is recorded in ``runs/``.
