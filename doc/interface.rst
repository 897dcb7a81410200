Unukalhai-TEQ interface description
===================================

Unukalhai-TEQ has three clock domains, each with its own ports.
Samples enter on ``clk_adc``, transmit tones and output tones use ``clk_core``, and software reaches the registers and the memories over an AXI4-Lite slave on ``clk_ctrl``.
Every port is a scalar or a packed vector of the top module ``unukalhai``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 10 60

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``clk_ctrl``
     - in
     - 1
     -
     - control clock, ``clk_core`` divided by two with aligned rising edges
   * - ``clk_adc``
     - in
     - 1
     -
     - converter clock, 35.328 MHz, asynchronous to the others
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - async
     - control domain reset, active low
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - converter domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, so the reset pins act directly
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - per chain
     - scan chain outputs, tied low in the RTL until the layout flow stitches the chains

Samples in
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 10 60

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``smp_valid``
     - in
     - 1
     - ``clk_adc``
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - ``clk_adc``
     - high whenever the converter domain is out of reset, low during its reset
   * - ``smp_line``
     - in
     - 6
     - ``clk_adc``
     - line of the sample, 0 to 47 in line order within a round
   * - ``smp_data``
     - in
     - 16
     - ``clk_adc``
     - sample, two's complement

Transmit tones in
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 10 60

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``tx_valid``
     - in
     - 1
     - ``clk_core``
     - a transmit tone is offered
   * - ``tx_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes a transmit tone, low during the core reset
   * - ``tx_req_line``
     - out
     - 6
     - ``clk_core``
     - line whose tones 6 to 31 the block takes next, valid while ``tx_ready`` is high
   * - ``tx_req_symbol``
     - out
     - 4
     - ``clk_core``
     - symbol number of that line, modulo 16
   * - ``tx_line``
     - in
     - 6
     - ``clk_core``
     - line of the offered tone
   * - ``tx_symbol``
     - in
     - 4
     - ``clk_core``
     - symbol number of the offered tone, modulo 16
   * - ``tx_tone``
     - in
     - 5
     - ``clk_core``
     - tone number, 6 to 31
   * - ``tx_re``, ``tx_im``
     - in
     - 16 each
     - ``clk_core``
     - transmit tone, two's complement

Tones out
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 10 60

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``rx_valid``
     - out
     - 1
     - ``clk_core``
     - an output tone is offered, low during the core reset
   * - ``rx_ready``
     - in
     - 1
     - ``clk_core``
     - the next block takes the tone
   * - ``rx_line``
     - out
     - 6
     - ``clk_core``
     - line of the tone
   * - ``rx_tone``
     - out
     - 5
     - ``clk_core``
     - tone number, 0 to 31, in order within a line-symbol
   * - ``rx_re``, ``rx_im``
     - out
     - 18 each
     - ``clk_core``
     - output tone, two's complement

AXI4-Lite slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 10 60

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1 each
     - ``clk_ctrl``
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 16
     - ``clk_ctrl``
     - write byte address
   * - ``axi_awprot``
     - in
     - 3
     - ``clk_ctrl``
     - ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1 each
     - ``clk_ctrl``
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``clk_ctrl``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``clk_ctrl``
     - byte lanes of the write data
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1 each
     - ``clk_ctrl``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``clk_ctrl``
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1 each
     - ``clk_ctrl``
     - read address handshake
   * - ``axi_araddr``
     - in
     - 16
     - ``clk_ctrl``
     - read byte address
   * - ``axi_arprot``
     - in
     - 3
     - ``clk_ctrl``
     - ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1 each
     - ``clk_ctrl``
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``clk_ctrl``
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``clk_ctrl``
     - read response
   * - ``irq``
     - out
     - 1
     - ``clk_ctrl``
     - interrupt, active high level

Port timing
~~~~~~~~~~~

Inputs are budgeted as the external delay after the active edge of their clock, and outputs as the delay that the receiver needs before the next edge.
Every output listed here comes straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_*``
     - ``clk_adc``
     - 12.7 ns
     - 12.7 ns
   * - ``tx_*``
     - ``clk_core``
     - 3.4 ns
     - 3.4 ns
   * - ``rx_*``
     - ``clk_core``
     - 3.8 ns
     - 3.8 ns
   * - ``axi_*``, ``irq``
     - ``clk_ctrl``
     - 8.5 ns
     - 8.5 ns

The AXI4-Lite budgets add up to the whole ``clk_ctrl`` period, so no AXI4-Lite input reaches an output without a flip-flop in between.

Address map
-----------

The slave decodes 16-bit byte addresses.
Bits 1 and 0 of an address are ignored, and every access is to a 32-bit word.

.. list-table::
   :header-rows: 1

   * - range
     - contents
     - served by
   * - 0x0000 to 0x0FFF
     - registers
     - registers unit
   * - 0x1000 to 0x1FFF
     - tap memories
     - front end
   * - 0x2000 to 0x23FF
     - FFT buffers
     - back end
   * - 0x4000 to 0x6FFF
     - echo weight memories
     - back end
   * - 0x8000 to 0x97FF
     - previous-tone memories
     - back end
   * - 0xA000 to 0xCFFF
     - line rings
     - front end
   * - all other addresses
     - nothing, answered with DECERR
     -

Memory windows
~~~~~~~~~~~~~~

A memory window gives word access to one memory.
In the 64-bit memories, bit 2 of the address selects the upper half (bits 63 to 32) of the word when it is set.
Write strobes act as byte masks on the memory.

.. list-table::
   :header-rows: 1

   * - window
     - memory
     - word
     - contents of the word
   * - taps, 0x1000 + 0x800*m + 8*w
     - ``m`` = 0 or 1
     - ``w`` = 0 to 255
     - words 0 to 191 hold lines ``24m`` to ``24m+23``, 8 words a line, tap ``t`` of line ``L`` in word ``8*(L mod 24) + t/4``, bits ``16*(t mod 4)+15`` to ``16*(t mod 4)``.
       Words 192 to 255 are the trainer's working memory.
   * - FFT buffers, 0x2000 + 0x200*b + 8*w
     - ``b`` = 0 or 1
     - ``w`` = 0 to 63
     - layout in the FFT section
   * - echo weights, 0x4000 + 0x1000*m + 8*w
     - ``m`` = 0 to 2
     - ``w`` = 0 to 511
     - line ``16m + j`` in words ``32j`` to ``32j+31``, word ``32j + tone``, layout in the echo canceller section
   * - previous tones, 0x8000 + 0x800*m + 4*w
     - ``m`` = 0 to 2
     - ``w`` = 0 to 511
     - line ``16m + j`` in words ``32j`` to ``32j+31``, word ``32j + tone``, layout in the echo canceller section
   * - line rings, 0xA000 + 0x800*r + 4*w
     - ``r`` = 0 to 5
     - ``w`` = 0 to 511
     - line ``8r + j`` in words ``64j`` to ``64j+63``, sample ``n`` in word ``64j + (n mod 128)/2``, bits 15 to 0 for an even ``n`` and 31 to 16 for an odd one

Taps are 16-bit two's complement with 13 fraction bits (1.0 is 8192).
Sample ``i`` of the training symbol is at byte address ``0x1600 + 2*i``.

Registers
---------

Registers are 32 bits wide.
Bits outside the listed fields read as 0 and are ignored on a write.
A write changes only the bytes whose strobe is set.
The domain column gives the clock of the register.
A register kept in ``clk_core`` answers every access with SLVERR while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 14 40

   * - offset
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - ctrl
     - 0x5445_5131
     - block identification
   * - 0x004
     - ``CONTROL``
     - RW
     - ctrl
     - 0x0000_0007
     - run, cancel and adapt enables
   * - 0x008
     - ``MU_SHIFT``
     - RW
     - ctrl
     - 12
     - echo canceller step ``mu = 2^-MU_SHIFT``, bits 4 to 0
   * - 0x00C
     - ``TX_TIMEOUT``
     - RW
     - ctrl
     - 32
     - transmit tone timeout, bits 7 to 0, unit and the meaning of 0 in the echo canceller section
   * - 0x010
     - ``INT_ENABLE``
     - RW
     - ctrl
     - 0
     - interrupt enables, bits as in ``STATUS``
   * - 0x014
     - ``FRAMING_COUNT``
     - RO
     - ctrl
     - none
     - framing errors counted by the intake, bits 7 to 0, wraps, cleared only by the converter reset
   * - 0x100 + 4*L
     - ``OFFSET0`` to ``OFFSET47``
     - RW
     - ctrl
     - ``floor(68*L/48)``
     - cyclic prefix offset of line ``L``, bits 6 to 0, 0 to 67
   * - 0x200
     - ``STATUS``
     - W1C
     - core
     - 0
     - sticky event bits
   * - 0x204
     - ``OVERRUN_COUNT``
     - RO, WC
     - core
     - 0
     - overrun line-symbols, bits 15 to 0, wraps
   * - 0x208
     - ``OVERRUN_LINE``
     - RO
     - core
     - 0
     - line of the last overrun, bits 5 to 0
   * - 0x20C
     - ``TX_ERROR_COUNT``
     - RO, WC
     - core
     - 0
     - discarded transmit beats, bits 15 to 0, wraps
   * - 0x210
     - ``EQ_SYMBOL_COUNT``
     - RO, WC
     - core
     - 0
     - line-symbols served by the equalizer, bits 15 to 0, wraps
   * - 0x214
     - ``TONE_SYMBOL_COUNT``
     - RO, WC
     - core
     - 0
     - line-symbols whose last tone has left, bits 15 to 0, wraps
   * - 0x218
     - ``LINE_CYCLES_MAX``
     - RO, WC
     - core
     - 0
     - largest ``eq_symbol_cycles`` since the last clear, bits 9 to 0
   * - 0x300
     - ``TRN_CONTROL``
     - WO
     - core
     - 0
     - trainer start
   * - 0x304
     - ``TRN_CONFIG``
     - RW
     - core
     - 0
     - trainer line, block count, window position and reference tap
   * - 0x308
     - ``TRN_STEP``
     - RW
     - core
     - 0
     - trainer iteration count and step size
   * - 0x30C
     - ``TRN_STATUS``
     - RO
     - core
     - 0
     - trainer state and iterations done
   * - 0x310
     - ``TRN_ENERGY``
     - RO
     - core
     - 0
     - out-of-window energy of the taps last computed, ``floor(E/32)``

The access types are read-only (RO), read and write (RW), write one to clear (W1C), cleared by any write with at least one strobe set (WC) and write-only, reading 0 (WO).
A write to a read-only register changes nothing and is answered OKAY.
Addresses in 0x0000 to 0x0FFF that hold no register are answered with DECERR.

.. list-table:: ``CONTROL``
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``RUN``
     - 1
     - equalizer service enabled (``cfg_run``)
   * - 1
     - ``CANCEL``
     - 1
     - echo cancellation enabled (``cfg_cancel``)
   * - 2
     - ``ADAPT``
     - 1
     - echo weight adaptation enabled (``cfg_adapt``)

With these reset values the block runs all 48 lines as soon as software has written the taps, echo weights and previous tones through the memory windows.

A write to ``OFFSETn`` whose byte 0 strobe is set and whose bits 6 to 0 are above 67 is not executed and is answered with SLVERR.
The register keeps its value.

.. list-table:: ``STATUS`` and ``INT_ENABLE``
   :header-rows: 1

   * - bit
     - field
     - set by
   * - 0
     - ``OVERRUN``
     - a line-symbol dropped by an overrun
   * - 1
     - ``FRAMING``
     - the framing error count advancing by one
   * - 2
     - ``TX_ERROR``
     - a discarded transmit beat
   * - 3
     - ``TRAINER_DONE``
     - the trainer stopping, with or without an error

.. list-table:: ``TRN_CONTROL``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``START``
     - writing 1 starts the trainer with the values of ``TRN_CONFIG`` and ``TRN_STEP``

.. list-table:: ``TRN_CONFIG``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5 to 0
     - ``LINE``
     - line to train, 0 to 47
   * - 10 to 8
     - ``BLOCKS``
     - ``K``, the trainer averages ``2^K`` blocks
   * - 22 to 16
     - ``POSITION``
     - ``D``, first sample of the 5-sample target window of the shortened response, 0 to 90
   * - 28 to 24
     - ``REFERENCE``
     - ``R``, the tap held at 1.0

.. list-table:: ``TRN_STEP``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7 to 0
     - ``ITERATIONS``
     - ``N``, the number of gradient steps
   * - 11 to 8
     - ``STEP``
     - ``S``, the step size is ``2^-S`` of the normalized step

.. list-table:: ``TRN_STATUS``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``BUSY``
     - the trainer runs
   * - 1
     - ``DONE``
     - the last run finished and its taps are committed, cleared when ``START`` is accepted
   * - 2
     - ``ERROR``
     - the last run stopped without a commit, because a block was overwritten before it was read, the converter domain restarted, or ``LINE`` was above 47.
       Cleared when ``START`` is accepted, or set at that edge for a ``LINE`` above 47.
   * - 15 to 8
     - ``ITERATION``
     - gradient steps done in the current or last run, cleared when ``START`` is accepted

The trainer's steps and number formats are given in the tap trainer section of the specification.

AXI4-Lite transfers
-------------------

The slave takes one write and one read at a time.
``axi_awready`` and ``axi_wready`` are high while no write is outstanding, and each falls after its own handshake, so the address and the data may come in either order or together.
A write stays outstanding until its response is taken, and a read until its data is taken.
``axi_arready`` behaves in the same way for reads.
While ``rst_ctrl_n`` is low, and in the first cycle after the control reset is released, all ready outputs are low and ``axi_bvalid`` and ``axi_rvalid`` are low.

Accesses are executed one at a time, in the order in which they became complete (the read at its address handshake, the write at the later of its two handshakes).
A read and a write that become complete at the same edge are executed write first, so a read of the address being written returns the new value.
A register in ``clk_ctrl`` answers in the cycle after the access is executed.
A register in ``clk_core`` and a memory window answer after the crossing to the core, which adds about three ``clk_ctrl`` cycles to the unit's own time.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - register or memory window, executed
     - OKAY
   * - address that holds nothing
     - DECERR
   * - register in ``clk_core`` or memory window while the core is in reset
     - SLVERR, nothing is executed
   * - memory window or register in ``clk_core`` interrupted by a core reset
     - SLVERR, a write may or may not have been executed
   * - ``OFFSETn`` write with a value above 67
     - SLVERR, nothing is written

The slave sees the core in reset from at most four ``clk_ctrl`` cycles after ``rst_core_n`` falls until at most four cycles after it rises.
A control reset clears the request of a window or core register access two ``clk_ctrl`` cycles after ``rst_ctrl_n`` falls, and no response is given for it.
A write to a ``clk_ctrl`` register whose handshakes came before the fall can still be executed in those two cycles, at a ``clk_ctrl`` edge, and the reset then returns the register to its reset value; it gets no response either.
The core never takes a request after that, and an access that it has already taken completes in its unit with its result discarded.

Interrupt
---------

``irq`` is high while any bit of ``STATUS`` is set together with its bit in ``INT_ENABLE``.
It comes from a flip-flop in ``clk_ctrl`` and follows ``STATUS`` and ``INT_ENABLE`` one ``clk_ctrl`` cycle later.
Software clears the cause by writing 1 to the bit in ``STATUS``.
``irq`` is low during the control reset and while the core is in reset, because both resets clear ``STATUS``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI4-Lite read and write to one address, complete at the same edge
     - the write is executed first, the read returns the written value
   * - write of 1 to a ``STATUS`` bit and the event that sets it, in one ``clk_core`` cycle
     - the bit stays set
   * - write to a counter and an event that it counts, in one ``clk_core`` cycle
     - the counter reads 1 afterwards
   * - write to ``LINE_CYCLES_MAX`` and ``eq_symbol_pulse``, in one ``clk_core`` cycle
     - the register holds that line-symbol's ``eq_symbol_cycles``
   * - ``START`` while the trainer is busy
     - ignored, the running training continues
   * - write to ``TRN_CONFIG`` or ``TRN_STEP`` while the trainer is busy
     - ignored, the register keeps its value and the response is OKAY
   * - tap window write to a line's taps and the trainer's commit of that line
     - served in the order in which the tap arbiter takes them, which is free, so the later write of each word stands.
       Software must not write the taps of the line being trained while ``BUSY`` is set.
   * - tap window write to words 192 to 255 while the trainer is busy
     - executed, and the training result is undefined
   * - memory window access and the datapath on one word
     - given in the section of the unit that owns the memory

In this table an event is taken in the ``clk_core`` cycle in which its pulse reaches the registers unit, one cycle after the unit that detects the event gives the pulse.
A write is taken in the cycle in which the window bridge acknowledges it.
