RTL register stages for the routed setup misses
===============================================

Sign-off run signoff-reva-1 found three groups of setup misses at the slow corner that come from the RTL's structure rather than from placement.
This run adds a register stage at the far end of each of them and checks that the block's function at its ports is unchanged.
It is the first change to ``rtl/`` after the freeze at commit 61bac5e, made on top of commit bb905f1.

Causes
------

The equalizer's ``eq_valid`` selected the write multiplexer of the two FFT buffers and enabled the address, data and mask registers of their wrappers in the same cycle.
The equalizer sits far from the FFT buffers, so 438 endpoints failed, the worst at ``u_fftbuf_0.ren_q``:

.. code-block:: text

   setup: -2.705 ns at slow_1p08V_125C in both modes (eq_valid into fftbuf_0.ren_q), 1,067 of 22,035 endpoints

The window bridge's ``front_win_*`` outputs reached the ring arbiter and the port B registers of the ring wrappers through the hold-off compare and the arbiter, about 100 failing endpoints.

The output ``tx_ready`` was ``open && fifo_room`` in the transmit intake, ANDed with ``core_rst_n`` in the back end, and missed its output budget:

.. code-block:: text

   setup to a port: -0.343 ns at slow_1p08V_125C, u_back.u_intake.open to tx_ready, 1 of 110 outputs

Changes
-------

The back end registers the equalizer's writes at its input, with a copy of valid, index and value for each FFT buffer.
A copy loads only for a write into its own buffer, so ``eq_valid`` reaches two flip-flops and two load enables in the back end and no wrapper input.
A buffer is marked full from a registered copy of ``eq_done``, one cycle after its last write has entered the wrapper, so the transform and the transmit request never see a buffer full before its last word is written.
The fill pointer still moves at ``eq_done``, so ``eq_buffer_free`` and the equalizer's start keep their timing, and so do the status pulses, which the equalizer gives itself.

The ring read port registers the window request (``win_req``, ``win_write``, address bits 13 to 2 and ``win_wdata``) before the hold-off compare and the arbiter.
The registered request falls with ``win_ack``, one cycle before the bridge drops its request, so an answered access is not issued again.
A ring window access now takes one cycle more, at most 8 cycles from ``win_req`` to ``win_ack``.
``win_strb`` is not registered, because port B has no byte mask and the ring port ignores it.

``tx_ready`` is now a flip-flop in the transmit intake that takes the next value of ``open`` and of the FIFO's room, with the core reset whose assertion is asynchronous, so the port shows the same value in every cycle as before.
The intake's own handshake uses the same flip-flop, so in the two cycles between the reset pin and the synchronous reset it no longer takes a beat that the port does not show as taken.

Output ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - driving register
     - logic after it
   * - ``smp_ready``
     - ``u_front.u_intake.smp_ready``
     - none
   * - ``tx_ready``
     - ``u_back.u_intake.tx_ready``
     - none (was an AND of ``open``, the FIFO count compare and ``core_rst_n``)
   * - ``tx_req_line``, ``tx_req_symbol``
     - ``u_back.u_intake.tx_req_line``, ``tx_req_symbol``
     - none
   * - ``rx_valid``
     - ``u_back.u_echo.rx_valid_port``
     - none (was the echo canceller's ``rx_valid`` ANDed with ``core_rst_n`` in the back end)
   * - ``rx_line``, ``rx_tone``, ``rx_re``, ``rx_im``
     - ``u_back.u_echo`` output register
     - none
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - ``u_control.u_slave``, one flip-flop each
     - none
   * - ``axi_bresp``, ``axi_rresp``, ``axi_rdata``
     - ``u_control.u_slave`` response registers
     - none
   * - ``irq``
     - ``u_control.u_registers.irq``
     - none
   * - ``scan_out``
     - tied low in the RTL, the last flip-flop of each chain after stitching
     - none in the RTL

``rx_valid`` had an AND gate after its register as well.
The echo canceller now keeps a copy of its ``rx_valid`` flip-flop for the port, with the same next value and ``core_rst_n`` as its asynchronous reset, so the port falls with the reset pin as before and the canceller's own logic still uses the original.
The bench passed 17 of 17 with it (bench_lane_cycles 529, bench_tone_latency 6, bench_overruns 0), and the unit benches passed.

Results
-------

Every check ran on the working tree with these changes, each into its own folder under ``build/rtl-t``.
The echo canceller changed in the same tree during the mutant run. The bench passed again afterwards with the same figures, and the other checks were not repeated.
The figures before come from the same commands on a copy of commit bb905f1's RTL, or from the README where marked.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``make unit``
     - all pass
     - all pass: front (6 runs), back (7), control (7)
   * - back end slot and tone latency (unit bench)
     - 518 cycles, 6, window wait 8
     - 518 cycles, 6, window wait 8
   * - ``signoff run --only lock,design,bench``
     - PASS, 17 of 17
     - PASS, 17 of 17
   * - ``bench_lane_cycles``, ``bench_tone_latency``, ``bench_overruns``
     - 529, 6, 0
     - 529, 6, 0
   * - ``signoff run --only mutants``
     - 28 of 30, 18 of 20 (README)
     - 28 of 30, 18 of 20, the same four survivors
   * - ``signoff run --only coverage``, lines
     - 99.70%, 1970 of 1976
     - 99.70%, 2004 of 2010
   * - branches
     - 97.47%, 809 of 830
     - 97.39%, 822 of 844
   * - ``make xcheck``
     - pass (signoff-reva-1)
     - XCHECK PASS, 244 checks
   * - synthesised cells (``make synth``)
     - 121,979, of them 10,056 flip-flops
     - 122,746, of them 10,151 flip-flops

The synthesised cell counts come from ``make VARIANT=reva WORK=... synth NUM_CORES=4`` with the flow settings of the working tree.
signoff-reva-1 counted 121,963 cells on commit e67ad8b.
The change adds 95 flip-flops and 767 cells in all, 0.6%.
Eight of the drawn mutants fell in the three changed files and all were caught, two of them in the new lines (the ``tx_ready`` flip-flop and the fill stage's valid).

Coverage lost one branch: the line scheduler's report of an overrun found by the equalizer's own check at its first read (``line_scheduler`` 350).
With the back end and transmit intake of bb905f1 and the rest of this change the branch is covered again, so the later release of each FFT buffer moves the top-level overrun run by a cycle and the scheduler drops that window while it waits.
The item is listed as open in the coverage record.

Open
----

- Only the RTL was checked. Timing of the new paths has not been measured, because no placement or routing was run.
- The gate-level simulations, the register proof and the mutant draw on the netlist were not run.
- The front-end unit bench still holds ring window reads to 7 cycles, although the specification now allows 8. It passed as it stands.
