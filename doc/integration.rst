Integration notes
=================

Unukalhai-TEQ is delivered as one hardened block, top module ``unukalhai``, in two revisions that share the netlist and the constraints.
They differ in the outline and in the macros that hang from the north edge.
Revision A comes with its LEF abstract (``views/reva/unukalhai.lef``), Liberty timing models at the slow, typical and fast corners (``views/reva/unukalhai_<corner>.lib``) and the constraints of the function and scan shift modes (``views/reva/unukalhai_func.sdc``, ``views/reva/unukalhai_shift.sdc``).
Its GDS, routed netlists and SPEF files stay in the build area, and ``views/reva/MANIFEST`` lists them with their checksums.
The document Hand-off views describes how the views are written and what the timing models leave out.

Revision A's figures come from run reva-route-9 and its sign-off run signoff-reva-9, the clean-checkout run of ``make signoff-reva`` at commit fa6c060 for release 1.0, which ends in SIGNOFF PASS.

Release 1.1
-----------

Release 1.1 (doc/release-1.1.rst) is an ECO on release 1.0's routed databases: 310 cells added to each revision, none of release 1.0's removed, resized or moved.
Its views are ``views/reva-1.1`` and ``views/revb-1.1``, with their manifests, beside release 1.0's, which stay as released.
Ports, pins, pin order and outline are those of release 1.0 (the sign-off command's ``frozen`` check), so the pin and grid tables below hold for both releases; the abstracts and timing models were written again from the ECO's databases.
For the integrator the change is in the resets: a core reset alone keeps every line's symbol frame (Resets, below).
The figures of release 1.1 come from signoff-eco-reva-2 and signoff-eco-revb-1, the runs of ``make signoff`` for release 1.1, which end in SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, slow, typical, fast
     - +0.111, +2.048, +3.039 ns
     - +0.050, +2.016, +3.032 ns
   * - hold, slow, typical, fast
     - +0.100, +0.081, +0.046 ns
     - +0.096, +0.072, +0.037 ns
   * - power at the sustained workload (typical corner)
     - 107.74 mW
     - 107.66 mW
   * - static IR drop
     - 2.73 mV (0.228%) on ``VDD``
     - 1.84 mV (0.154%) on ``VDD``

Everything else in these notes, unless a figure names its run, describes release 1.0 and holds for release 1.1 as well.

Release 2.0
-----------

Release 2.0 (doc/release-2.0.rst) is in development and not signed off; nothing in this section is a delivered figure.
It keeps release 1.1's ports, pins, pin order, outline and keep-out on both revisions, and its function at every port in every cycle.
For the chip's power budget the tree-stage estimate is 43.4 mW on revision A and 43.4 mW on revision B at the sustained workload (runs/cts-gates-1.rst), against release 1.1's 107.7 mW; the budget should carry the goal of at most 86.0 mW until the sign-off power check on the routed databases gives the figure, with IR drop from the same run.
The block's clock load at its ports does not change: each clock port drives one buffer at its pin.

Clock gates (``sg13g2_slgcp_1``, 134 of them) take ``scan_en`` as their test enable, so every gate is open in scan shift and every chain shifts through its gated flip-flops as before; the chains, their ports and the shift-mode constraints are unchanged.
In capture (``scan_en`` low) the gates act on their functional enables, so a capture cycle clocks only the groups whose enables the shifted state sets; ATPG must model the gates from their Liberty cells.
``test_mode`` still bypasses the reset synchronizers.

Pins and outline
----------------

In the routed database of reva-route-9, revision A's die is 2753.76 x 1719.90 um, with the core 10.08 um in from the west and east edges and 11.34 um in from the south and north edges.
The signal pins lie on the edges given in the floorplan section of the specification.
Each pin is 0.28 um wide and reaches 1 um into the block from the die edge.
Pins are 4 tracks apart, 1.92 um on Metal2 along the south and north edges and 1.68 um on Metal3 along the west and east edges.
The tables come from that database, and the abstract matches it pin for pin.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - count
     - edge
     - layer
   * - ``clk_adc``, ``rst_adc_n``
     - in
     - 2
     - west
     - Metal3
   * - ``smp_valid``, ``smp_line``, ``smp_data``
     - in
     - 23
     - west
     - Metal3
   * - ``smp_ready``
     - out
     - 1
     - west
     - Metal3
   * - ``tx_valid``, ``tx_line``, ``tx_symbol``, ``tx_tone``, ``tx_re``, ``tx_im``
     - in
     - 48
     - north
     - Metal2
   * - ``tx_ready``, ``tx_req_line``, ``tx_req_symbol``
     - out
     - 11
     - north
     - Metal2
   * - ``rx_valid``, ``rx_line``, ``rx_tone``, ``rx_re``, ``rx_im``
     - out
     - 48
     - east
     - Metal3
   * - ``rx_ready``
     - in
     - 1
     - east
     - Metal3
   * - ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``
     - in
     - 4
     - south
     - Metal2
   * - ``axi_awvalid``, ``axi_awaddr``, ``axi_awprot``, ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``, ``axi_bready``, ``axi_arvalid``, ``axi_araddr``, ``axi_arprot``, ``axi_rready``
     - in
     - 79
     - south
     - Metal2
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``, ``irq``
     - out
     - 42
     - south
     - Metal2
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 10
     - south
     - Metal2
   * - ``scan_out``
     - out
     - 8
     - south
     - Metal2
   * - ``VDD``, ``VSS``
     - supply
     - 36 straps each
     - over the core
     - TopMetal1

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins
     - extent along the edge
   * - west
     - 26
     - y 569.38 to 611.66 um
   * - north
     - 59
     - x 1562.74 to 1674.38 um
   * - east
     - 49
     - y 240.10 to 321.02 um
   * - south
     - 143
     - x 1315.06 to 1587.98 um

The supply pins are TopMetal1 straps 3 um wide, in ``VSS`` and ``VDD`` pairs 4 um apart at a 75.6 um pitch, that run north to south over the full height of the core (y 11.12 to 1708.78 um).
The six pairs over the keep-out start just above it, at y 431.72 um.
There is no ring, and TopMetal2 is left to the chip.
The block routes its signals on Metal2 to Metal5, and the abstract obstructs Metal1 to Metal5 over the block, holds only the supply straps on TopMetal1 and carries nothing on TopMetal2.

Keep-out
~~~~~~~~

A 430.08 um square at the southwest corner of the die, from (0, 0) to (430.08, 430.08) um, is reserved for the chip's process and temperature monitor.
The routed database of reva-route-9 closes it with a placement blockage and a routing obstruction on every layer, so it holds no cell, wire, supply strap or pin of the block.
The abstract has no shape in it on any layer.
Revision B keeps the same square.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - frequency
     - period
     - source
   * - ``clk_core``
     - south
     - 117.5 MHz
     - 8.5106 ns
     - chip PLL
   * - ``clk_ctrl``
     - south
     - 58.75 MHz
     - 17.0212 ns
     - ``clk_core`` divided by two, rising edges aligned to every second rising edge of ``clk_core``
   * - ``clk_adc``
     - west
     - 35.328 MHz
     - 28.3061 ns
     - converter interface, asynchronous to both

The block times every path between ``clk_core`` and ``clk_ctrl`` as a synchronous path, so the chip must hold the skew between the two clock ports within 100 ps in both directions.
Those 100 ps come out of the block's clock uncertainty budget.
The function-mode constraints add them to the setup and hold uncertainty of every path between the two clocks, on top of each clock's own uncertainty.

.. list-table::
   :header-rows: 1

   * - paths
     - setup uncertainty
     - hold uncertainty
   * - within ``clk_core``
     - 0.256 ns
     - 0.05 ns
   * - within ``clk_ctrl``
     - 0.511 ns
     - 0.05 ns
   * - ``clk_core`` to ``clk_ctrl``
     - 0.611 ns
     - 0.15 ns
   * - ``clk_ctrl`` to ``clk_core``
     - 0.356 ns
     - 0.15 ns

``clk_adc`` needs no relation to the other two.
In the scan shift mode all three clock ports run at 25 MHz.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The table gives the mean insertion delay of each tree from its port to the clock pins of its registers, with the earliest and latest register in brackets.
It comes from the final tree of reva-route-9 as timed with extracted parasitics in signoff-reva-9 (``scripts/clock_insertion.py build/signoff/reva``).
The means cover 9,436 registers on ``clk_core``, 492 on ``clk_ctrl`` and 224 on ``clk_adc``, and leave out the 22 memory clock pins.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``clk_ctrl``
     - ``clk_adc``
   * - slow_1p08V_125C
     - 2.81 ns (2.51 to 3.52)
     - 2.93 ns (2.81 to 2.95)
     - 1.57 ns (1.21 to 2.02)
   * - typ_1p20V_25C
     - 1.80 ns (1.60 to 2.32)
     - 1.87 ns (1.80 to 1.89)
     - 1.01 ns (0.77 to 1.36)
   * - fast_1p32V_m40C
     - 1.25 ns (1.08 to 1.65)
     - 1.31 ns (1.26 to 1.33)
     - 0.70 ns (0.52 to 0.97)

``clk_ctrl`` carries a chain of buffers at its root that brings its mean arrival close to that of ``clk_core``, 0.12 ns later at the slow corner and 0.07 ns later at the typical and fast corners.
The 100 ps skew budget between the two clocks therefore applies at the ports, and the chip aligns the edges at the two ports, not at the registers.
The registers on port paths lie within 0.41 ns of their tree's mean for ``clk_core``, 0.45 ns for ``clk_adc`` and 0.12 ns for ``clk_ctrl`` at the slow corner.
The block times each port path with its own register's arrival, so the chip needs only the mean.

Resets
------

Each domain has its own active-low reset pin, ``rst_core_n`` and ``rst_ctrl_n`` on the south edge and ``rst_adc_n`` on the west edge.
A reset may be asserted at any time, alone or with the others.
Its assertion clears the domain's registers that have a reset at once, except the SRAM enables, the request flags of the crossings, the configuration registers and ``STATUS``, which a second two-flop chain of the same pin clears on the next two edges of the domain's clock.
Every reset must be held low for at least 0.5 us with all three clocks running.

The release is synchronized to the domain's own clock, so the pin may rise at any time.
The specification sets no release order.
Each domain sees the reset state of the others through a synchronizer of its own and acts as the resets section of the specification describes, so the three resets may be released in any order.
The memories keep their contents through every reset and are not initialized by the block, so after power-up software must write the taps, echo weights and previous tones through the memory windows before it relies on the output.

In release 1.1 a core reset alone keeps every line's symbol boundaries, symbol numbers and ring words at any time after the converter reset, so software need not reset the converter domain with it.
Line-symbols whose windows were overrun while the core was in reset are passed over without a count, in at most 34 passes of 48 cycles after the release, about 1,600 cycles.
In release 1.0 a core reset alone later than 32,768 rounds (119 ms) after the converter's release lost the symbol frame of every line until the converter domain was reset too.

In ``test_mode`` the synchronizers are bypassed and the reset pins act directly on the registers.
For that case each reset pin is timed against its own clock and reaches every register of its domain within one period.

Boundary timing
---------------

The block was closed to the budgets below in both modes, with every input, the clock ports included, driven by ``sg13g2_buf_4`` and every output loaded with 10 fF.
A weaker driver or a heavier load lies outside what was signed off.

Each delay counts from the moment the clock edge reaches the block's registers, that is the edge at the clock port plus the mean insertion delay of the corner given above.
An input must settle no later than its maximum delay after that moment and must not change before it.
An output keeps its old value until that moment and is valid at the latest its maximum delay before the next one.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, maximum
     - output delay, maximum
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
   * - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk_core``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_ctrl``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_adc``
     - 2.0 ns
     - 2.0 ns

The scan shift mode keeps the same budgets against its 40 ns clocks.
In signoff-reva-9 every path met setup and hold at all three corners in both modes, with the worst setup slack +0.112 ns at the slow corner and the worst hold slack +0.049 ns at the fast corner.
Sign-off holds ``scan_en`` and ``test_mode`` constant in each mode, low in the function mode and high in the shift mode.
The implementation flow times them as inputs that change with the clock edge of each domain, but a change of ``scan_en`` is not signed off.

Transmit path and line offsets
------------------------------

The transmit path answers the block's requests.
While ``tx_ready`` is high, ``tx_req_line`` and ``tx_req_symbol`` name the line and the symbol number, modulo 16, whose tones 6 to 31 the block takes next.
Symbol ``k`` of a line is the one whose cyclic prefix starts at round ``68k + offset`` of the block's round count, which starts at the first round of line 0 after the converter domain's reset.
The transmit path must answer with that symbol's tones in tone order, and must drop the rest of a line when the request changes before its last tone.
Beats that do not match the request are discarded and counted, so a transmit path that loses its place costs the cancellation of the affected tones and nothing more.

The line card must stagger the lines' symbol timing so that no more than 25 windows complete in any 32 consecutive sample periods.
The reset values of the offset registers, ``floor(68*L/48)``, meet that rule.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, stitched by location after global placement.
No chain mixes clock domains, so there is no lockup latch.
The memories are on no chain and are tested through the memory windows, with their BIST inputs tied off.
The lengths come from the final database of reva-route-9.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk_core``
     - 1,572
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk_core``
     - 1,573
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk_core``
     - 1,573
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk_core``
     - 1,572
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk_core``
     - 1,573
   * - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk_core``
     - 1,573
   * - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk_ctrl``
     - 492
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_adc``
     - 224

For shift, ``test_mode`` and ``scan_en`` are high, the reset pins are held high, and all three clocks are pulsed together at 25 MHz.
``scan_en`` is also the test enable of every clock gate, and ``test_mode`` makes the reset pins act directly, so a reset pin that falls during test clears its domain at once.
The shift mode gives each clock 1.2 ns of setup and 0.05 ns of hold uncertainty, and signoff-reva-9 met them with +7.684 ns of setup slack at the slow corner and +0.049 ns of hold slack at the fast corner.
The scan shift test on the routed netlist of reva-route-9 shifted 4,783 cycles at 40 ns through all eight chains, with the uninitialized state at zeros, ones and random bits, and every chain returned its bits at its traced length without an error.

Power and IR drop
-----------------

The figures are from signoff-reva-9 and signoff-revb-2, for the sustained 48-line workload of the bench in the function mode at the typical corner typ_1p20V_25C.
The activity comes from a simulation without cell delays, so glitch power is left out.
The IR drop is static, with ideal supplies at the 36 TopMetal1 straps of each net, so it holds when the chip's grid ties every strap.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (signoff-reva-9)
     - revision B (signoff-revb-2)
   * - total power
     - 107.73 mW
     - 107.65 mW
   * - clock network
     - 56.11 mW
     - 55.76 mW
   * - IR drop, ``VDD``
     - 2.73 mV (0.227%)
     - 1.84 mV (0.154%)
   * - IR drop, ``VSS``
     - 1.57 mV (0.131%)
     - 1.76 mV (0.146%)

Revision B
----------

Revision B takes 23 rows (86.94 um) off the north edge of revision A.
Everything anchored to the west, south and east edges keeps its place, and the macros that hang from the north edge move down.
Revision B also narrows the channel between ring rows 1 and 2 from 140 um to 100 um, so that the intake channel under ring row 3 keeps 303 um of its 350 um.
FFT buffer 0's pin channel takes cells only in a strip along its pins, and the global router keeps more of Metal3 and Metal5; neither changes a pin, a strap or the keep-out.
Die, core and keep-out are those of the floorplan section of the specification.

.. list-table::
   :header-rows: 1

   * - dimension
     - revision A
     - revision B
   * - die
     - 2753.76 x 1719.90 um
     - 2753.76 x 1632.96 um
   * - core
     - 2733.60 x 1697.22 um
     - 2733.60 x 1610.28 um
   * - keep-out
     - 430.08 um square
     - 430.08 um square
   * - utilization at global placement
     - 50.04% (reva-route-9)
     - 55.11% (revb-grt-5)
   * - channel between ring rows 1 and 2
     - 140 um
     - 100 um
   * - state
     - routed and signed off (reva-route-9, signoff-reva-9)
     - routed and signed off (revb-route-5, signoff-revb-2)

The west, south and east pins are identical in both revisions.
The north pins keep their order, x positions, layer and size, with y lowered by the change in height, and the supply straps keep their count, layer, x positions and widths (the floorplan check of revb-route-5 on its final database against revision A's floorplan, 245 of 245 items; the comparison is set out pin by pin in runs/revb-pins-3.rst for revb-route-4, whose final database is byte for byte the same).
Revision B's flow goes from the router to the closure ECO without the repair after routing, and its ECO gives 30 internal registers a later clock (useful skew); no register on a port path is moved, so the boundary budgets below hold as for revision A.

Revision B's insertion delays, from the final tree of revb-route-5 as timed with extracted parasitics in signoff-revb-2 (``scripts/clock_insertion.py build/signoff/revb``), over 9,436 registers on ``clk_core``, 492 on ``clk_ctrl`` and 224 on ``clk_adc``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``clk_ctrl``
     - ``clk_adc``
   * - slow_1p08V_125C
     - 2.87 ns (2.54 to 3.60)
     - 2.96 ns (2.83 to 2.98)
     - 1.53 ns (1.34 to 1.89)
   * - typ_1p20V_25C
     - 1.85 ns (1.61 to 2.31)
     - 1.89 ns (1.81 to 1.90)
     - 0.98 ns (0.84 to 1.22)
   * - fast_1p32V_m40C
     - 1.29 ns (1.08 to 1.63)
     - 1.32 ns (1.27 to 1.34)
     - 0.67 ns (0.56 to 0.85)

``clk_ctrl``'s mean arrival lies 0.09 ns after ``clk_core``'s at the slow corner, 0.04 and 0.03 ns after it at the typical and fast corners.
The registers on port paths lie within 0.42 ns of their tree's mean (signoff-revb-2, ``port_skew_ns``).
In signoff-revb-2 every path met setup and hold at all three corners in both modes, with the worst setup slack +0.072 ns at the slow corner and the worst hold slack +0.037 ns at the fast corner.
Its scan chains have the lengths of revision A's (1,572 or 1,573 on each ``clk_core`` chain, 492 and 224), and the scan shift test on its routed netlist passed on all eight.
