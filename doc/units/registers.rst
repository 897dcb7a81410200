Registers
~~~~~~~~~

The registers unit is part of ``control``.
It contains the AXI4-Lite slave and the configuration registers in ``clk_ctrl``, and the window bridge and the status counters in ``clk_core``.
Registers, fields and responses are listed in the interface description.

Slave
^^^^^

The slave captures the write address, the write data and the read address in their own registers.
Each ready output is a flip-flop that is high while its channel has nothing captured and no response of its kind is pending.
An access engine executes one captured access at a time.
When it is idle and a complete write is waiting, it takes the write, and otherwise a waiting read.
The address is decoded into four targets: a register in ``clk_ctrl``, a register in ``clk_core``, the front end's windows and the back end's windows.
Unmapped addresses are answered with DECERR at once.
A register in ``clk_ctrl`` is read or written in the engine's first cycle, and its response is registered at the same edge.

Crossing to the core
^^^^^^^^^^^^^^^^^^^^

Every other access crosses to ``clk_core`` as a four-phase handshake on synchronous paths.
The engine sets a request flag in ``clk_ctrl``.
Its payload (target, direction, address, write data and strobes) is held in the slave's capture registers, which have no reset and do not change until the response is given.
The request flag is cleared by the control reset whose assertion is synchronous, two ``clk_ctrl`` cycles after ``rst_ctrl_n`` falls, so it never falls near a ``clk_core`` edge.

On the core side the window bridge takes the request when it is idle, sees the request flag high and does not see the control reset (``ctrl_reset_seen``).
It copies the payload into its own ``clk_core`` registers and then drives ``front_win_req`` or ``back_win_req`` from a flip-flop until the unit's ``win_ack``, so the units see the payload only from registers in their own clock.
A register in ``clk_core`` acknowledges in the cycle of the request.
The bridge stores the read data and sets its done flag, which the engine reads at its next edge.
The engine then registers the response and clears the request flag, and the bridge clears the done flag at the next ``clk_core`` edge.
A new request starts only when the bridge is neither busy nor done.

The engine answers a core access with SLVERR without a request while it sees the core in reset (``core_reset_seen``).
If it sees the core reset while a request is pending, it answers SLVERR and clears the request flag.
The bridge's flags are cleared by the core reset whose assertion is synchronous, so no unit sees a request rise or fall near an edge.

Configuration outputs
^^^^^^^^^^^^^^^^^^^^^

The ``cfg_*`` outputs come straight from the register flip-flops in ``clk_ctrl`` and are read on ``clk_core`` edges as synchronous paths.
The registers therefore take the control reset whose assertion is synchronous, and so do the slave's flags from which their gate enable and load condition come (``aw_full_q``, ``w_full_q``, ``ar_full_q`` and ``waiting_q``).
They change only at ``clk_ctrl`` edges, and a control reset returns them to their reset values at the second edge after ``rst_ctrl_n`` falls.

.. list-table::
   :header-rows: 1

   * - output
     - register
   * - ``cfg_run``
     - ``CONTROL.RUN``
   * - ``cfg_cancel``
     - ``CONTROL.CANCEL``
   * - ``cfg_adapt``
     - ``CONTROL.ADAPT``
   * - ``cfg_mu_shift``
     - ``MU_SHIFT``
   * - ``cfg_tx_timeout``
     - ``TX_TIMEOUT``
   * - ``cfg_offsets[7L+6:7L]``
     - ``OFFSETL``

Status counters
^^^^^^^^^^^^^^^

The status pulses of the units are single ``clk_core`` cycles, so they are counted in ``clk_core``.
Each pulse is registered where it enters the unit, together with ``overrun_line`` and ``eq_symbol_cycles``, because it comes from across the die.
The registered pulse increments its 16-bit counter and sets its ``STATUS`` bit one cycle after the unit gives it.
``irq`` samples ``STATUS`` on ``clk_ctrl`` edges as a synchronous path, so the counters and ``STATUS`` take the core reset whose assertion is synchronous and change only at ``clk_core`` edges.

.. list-table::
   :header-rows: 1

   * - input
     - counter
     - ``STATUS`` bit
   * - ``overrun_pulse``
     - ``OVERRUN_COUNT``, with ``overrun_line`` stored in ``OVERRUN_LINE``
     - ``OVERRUN``
   * - ``tx_error_pulse``
     - ``TX_ERROR_COUNT``
     - ``TX_ERROR``
   * - ``eq_symbol_pulse``
     - ``EQ_SYMBOL_COUNT``, and ``LINE_CYCLES_MAX`` takes ``eq_symbol_cycles`` when it is larger
     -
   * - ``tone_symbol_pulse``
     - ``TONE_SYMBOL_COUNT``
     -
   * - trainer stop
     -
     - ``TRAINER_DONE``

The framing error count arrives as an 8-bit Gray code from ``clk_adc``.
Each bit passes through its own ``sync_bit`` into ``clk_ctrl``, and the binary value of the code takes one more register, ``framing_count_q``.
Because one bit changes per count, the synchronized code is a value that the count held, except while a converter reset clears the count.
The reset clears all bits at one ``clk_adc`` edge, and they arrive apart, so one ``clk_ctrl`` edge can catch a partly cleared code.
The converter reset state reaches ``clk_ctrl`` through a two-flop synchronizer of its own (``adc_reset_seen``), and ``FRAMING_COUNT`` is ``framing_count_q``, or 0 while ``adc_reset_seen`` is high.
The reset state leaves ``clk_adc`` at the edge that clears the code, and the constraints bound its path to one ``clk_ctrl`` period, so ``adc_reset_seen`` is high by the edge at which a partly cleared code enters ``framing_count_q``.
Every value of ``FRAMING_COUNT`` is therefore one that the count held.
The synchronizers and ``framing_count_q`` have no reset, so a control reset does not disturb them.

The core keeps a copy of ``FRAMING_COUNT`` one ``clk_core`` cycle older and sets ``FRAMING`` when ``FRAMING_COUNT`` is the copy plus one.
A converter reset moves ``FRAMING_COUNT`` from its last value straight to 0, so it sets ``FRAMING`` only when it returns the count from 255.

``irq`` is registered in ``clk_ctrl`` from ``STATUS`` and ``INT_ENABLE``.

Clock gates
^^^^^^^^^^^

Registers that load only on an access or an event are clocked through a ``clock_gate`` on their own clock.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - why the enable covers every load
   * - ``u_slave.u_read_gate`` (``clk_ctrl``)
     - ``axi_rdata`` and ``axi_rresp`` (34 flip-flops)
     - ``ar_full_q``, or the control reset
     - a read is answered only while its address is captured
   * - ``u_registers.u_write_gate`` (``clk_ctrl``)
     - ``CONTROL``, ``MU_SHIFT``, ``TX_TIMEOUT``, ``INT_ENABLE`` and ``OFFSET0`` to ``OFFSET47`` (356 flip-flops)
     - ``reg_write_taken``, a write that the engine takes to an address below 0x200, or the control reset
     - every ``clk_ctrl`` register lies below 0x200 and loads only in the engine's first cycle of a write
   * - ``u_bridge.u_payload_gate`` (``clk_core``)
     - direction, target, address bits 15 to 2, write data and strobes (53 flip-flops)
     - the bridge's ``start``
     - the payload loads only when a request is taken
   * - ``u_bridge.u_read_gate`` (``clk_core``)
     - ``bridge_rdata`` (32 flip-flops)
     - ``active_q`` and the target's ``win_ack``
     - the read data loads only when an access is acknowledged
   * - ``u_counters.u_count_gate`` (``clk_core``)
     - ``STATUS``, the four counters, ``OVERRUN_LINE`` and ``LINE_CYCLES_MAX`` (84 flip-flops)
     - a registered status pulse, the trainer's stop, ``FRAMING_COUNT`` and its copy differing, a core register write, ``ctrl_reset_seen``, or the core reset
     - a counter or status bit changes only on its event, its clearing write or the clear while ``ctrl_reset_seen`` is high

The decoded write ``reg_write`` passes through the address decode and the offset check, so the gate of the configuration registers takes the earlier ``reg_write_taken`` from the engine's flip-flops and the captured address.
In the same way the counters' gate opens whenever ``FRAMING_COUNT`` differs from its copy, since the framing step itself needs an increment and a compare.
The bridge's read gate takes the window acknowledges straight from their flip-flops in the front end and the back end, so its enable path is the acknowledge's path into the bridge's flags, shortened by the gate's earlier clock.

The capture registers of the slave are not gated.
They follow the bus while their ready is high, which is most of the time, and the handshake that ends a capture comes from the valid pins.
The channel flags, the request flag, the bridge's flags, the entry registers of the status pulses and their data, ``framing_count_q`` and its copy in ``clk_core``, and the synchronizers stay on the free-running clocks, so every crossing between ``clk_ctrl`` and ``clk_core`` keeps its handshake.
The payload gate's enable includes ``bridge_req`` from ``clk_ctrl``, which is timed as a synchronous path like the payload itself.
The ``cfg_*`` outputs, ``STATUS``, ``bridge_rdata`` and ``axi_rdata`` keep their values in every cycle.

Every gated register with a reset is reset asynchronously, and the reset also opens its gate, so that a simulation that starts with the reset low still loads the reset values.
The clear of the counters while ``ctrl_reset_seen`` is high is synchronous, so it is part of the counters' enable.
In the first cycle after a reset each enable is computed from flip-flops that are already released, so an access that arrives in that cycle opens its gate.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does to the unit
   * - ``rst_ctrl_n``
     - The slave's readies and response flags and ``irq`` return to their reset values as the pin falls, so no port accepts a transfer from the fall.
       The slave's captured-request flags and engine state, the configuration registers and the request flag of a pending core access return to theirs at the second ``clk_ctrl`` edge after it.
       A write or access captured before the fall can still execute at a ``clk_ctrl`` edge before then, and its response is lost with the reset.
       In ``clk_core`` the counters, ``OVERRUN_LINE``, ``LINE_CYCLES_MAX`` and ``STATUS`` are held at zero while ``ctrl_reset_seen`` is high, so no event is counted until the release.
       The window bridge finishes an access that it has already taken and drops it.
       The trainer and its registers keep running.
   * - ``rst_core_n``
     - The window bridge, the counters, ``OVERRUN_LINE``, ``LINE_CYCLES_MAX``, ``STATUS`` and the trainer return to their reset values at the second ``clk_core`` edge after the pin falls.
       The slave answers core accesses with SLVERR, and the ``clk_ctrl`` registers keep their values.
