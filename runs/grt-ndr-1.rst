Global routing without the tree's non-default rule
==================================================

Release 2.0's trial routes of the built tree (reva-tree-1, revb-tree-1) did not converge, and this session's repeat on the same netlist (commit 03a4a0d's RTL, six and five threads) did the same: revision A stood at 594 overflowing tracks after 20 extra iterations and revision B at 1,077 after 25.
The congestion reports show where.
Each revision has one clock net whose every grid cell over a memory carries 300 tracks over, with capacity 0: ``clknet_0_clk_adc_regs`` in revision A, from the trunk buffer in the ring channel at (703.7, 1011.1) to a buffer 5 um below ring 4's pin edge at (555.2, 894.2), and ``clknet_1_0_1_u_control.u_registers.u_write_gate.gated_clk`` in revision B, from (802.6, 432.9) beside tap 1 to a buffer 5 um above its pin edge at (509.1, 554.0).
Both carry the tree builder's non-default rule (``CTS_NDR_*``), which it sets on the upper nets of every tree (489 nets in revision A, 521 in B).
The rest of the overflow lies at the same memories' pin edges, one track over in most cells.

The same databases were routed again with the rule taken off every net before ``pin_access`` (a scratch script on ``4_cts.odb`` with ``flow/pre_grt.tcl`` and the flow's layer reductions):

.. list-table::
   :header-rows: 1

   * - revision
     - with the rule
     - without
   * - A
     - 1,608 tracks over after 10 extra iterations, 594 after 20, not converging
     - 24 after 10, none after 14 (Metal2 56.5%, Metal3 50.6%, Metal4 28.9%, Metal5 15.6% used)
   * - B
     - 1,526 after 10, 1,077 after 25, not converging
     - 44 after 10, none after 14 (Metal2 60.6%, Metal3 54.6%, Metal4 32.6%, Metal5 18.2% used)

The tree is now built with ``-apply_ndr none`` (``CTS_ARGS`` in ``flow/config.mk``).
Sign-off checks no spacing rule of the clock nets, and the clock tree check judges their slew at every pin.
Timing at global route was read on these databases before any repair and is not a result: -4.68 ns (A) and -4.38 ns (B) with the placement's reset and operand nets at up to 2.4 ns of slew, which the repair at global route takes first.
