Integration notes
=================

Unukalhai-TEQ is delivered as one hardened block with its GDS, LEF abstract, Liberty timing views at the slow, typical and fast corners, the routed netlist, SPEF and the constraints of both modes.
Revision A and revision B share the netlist and the constraints and differ only in the outline.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two, with its rising edges aligned to every second rising edge of ``clk_core``.
The block times the paths between the two clocks as synchronous paths, so the chip must hold the skew between the two clock ports within 100 ps in both directions.
The block's constraints add those 100 ps to the setup and hold uncertainty of every path between the two clocks.
``clk_adc`` is asynchronous to both and needs no relation.
In the scan shift mode all three clock ports run at 25 MHz.

Resets
------

Each reset may be asserted at any time, alone or with the others, and must be held low for at least 0.5 us with all three clocks running.
The memories keep their contents through every reset and are not initialized by the block, so after power-up software must write the taps, echo weights and previous tones through the memory windows before it relies on the output.
In ``test_mode`` the reset synchronizers are bypassed and the reset pins act directly.

Transmit path
-------------

The transmit path answers the block's requests.
While ``tx_ready`` is high, ``tx_req_line`` and ``tx_req_symbol`` name the line and the symbol number, modulo 16, whose tones 6 to 31 the block takes next.
Symbol ``k`` of a line is the one whose cyclic prefix starts at round ``68k + offset`` of the block's round count, which starts at the first round of line 0 after the converter domain's reset.
The transmit path must answer with that symbol's tones in tone order, and must drop the rest of a line when the request changes before its last tone.
Beats that do not match the request are discarded and counted, so a transmit path that loses its place costs the cancellation of the affected tones and nothing more.

Offsets
-------

The line card must stagger the lines' symbol timing so that no more than 25 windows complete in any 32 consecutive sample periods.
The reset values of the offset registers, ``floor(68*L/48)``, meet that rule.

Physical
--------

The pins lie on the edges given in the floorplan section of the specification, samples west, transmit tones north, output tones east, and AXI4-Lite, clocks, resets and test south.
Signals use Metal1 to Metal5.
The block's supply pins are TopMetal1 straps over the full height of the block, and TopMetal2 is left to the chip.
The southwest keep-out is reserved for the chip's process and temperature monitor and holds no cell, wire, strap or pin.

Clock insertion delay
---------------------

Mean insertion delay of each tree from its port, from the routed revision A database of reva-route-6 (sign-off run signoff-reva-6):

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
     - 1.80 ns (1.60 to 2.31)
     - 1.87 ns (1.80 to 1.89)
     - 1.01 ns (0.77 to 1.36)
   * - fast_1p32V_m40C
     - 1.24 ns (1.08 to 1.65)
     - 1.31 ns (1.26 to 1.33)
     - 0.70 ns (0.52 to 0.97)

``clk_ctrl`` carries a chain of buffers at its root that brings its tree within about 0.1 ns of ``clk_core`` at the slow corner, so the 100 ps skew budget between the two ports applies at the ports.

Power
-----

At the sustained 48-line workload, revision A draws 107.66 mW, 56.04 mW of it in the clock network, with a static IR drop of 2.7 mV (0.23%) (signoff-reva-6).
These figures come from a database that is not signed off (setup at the slow corner and the clock slew of 27 pins are open) and will be taken again from the run that passes.
