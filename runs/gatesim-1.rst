Gate simulation from random start states (bench fixes, no RTL change)
=====================================================================

``signoff run --only gatesim`` on the synthesised netlist and, for the final netlist, on ``5_1_grt.odb`` of reva-grt-3 (a configuration copy that named it as ``files.odb``; the real final netlist is judged in the full run).
The check runs every bench run from three random start states and from all ones.

First probe: 0 of 24 items passed.
Every run stopped at time 0 with ``irq high during the control reset``.
The bench judged ``irq`` (and the AXI4-Lite handshake outputs) at the first ``clk_ctrl`` edge of the power-up reset.
From a random start the reset synchronizer's flops and the register behind ``irq`` hold their start values until that first edge, since the reset pin starts low and has no falling edge, so the outputs are unknown there.
The specification asks for a reset of at least 0.5 us with the clocks running, and the register clears at the first edge.
Fix in ``tb/unukalhai_tb.sv``: before the first release of the control reset these two checks start at the third edge of the reset; after that they judge every edge as before, so an asynchronous clear at a later reset is still checked at once.

Second probe: 22 of 24 passed.
``test=workload`` failed from two starts on each netlist with ``STATUS`` reading ``0x4`` (``TX_ERROR``) at the end.
A trace of the transmit ports showed ``tx_ready`` high at time 0 with a random request for line 43; the bench's transmit source took that request, raised ``tx_valid`` for line 43 and held the beat, as the handshake requires, through the whole reset, until the first real request (line 20) at 353.9 us, which took it as a wrong beat.
Fix in ``tb/transmit_source.sv``: the source takes no request before the first release of the core reset (new port ``rst_n``, tied to ``rst_core_n``).
After it the failing run (``+verilator+seed+3``) passes, as does the all-ones start.

With both fixes, ``signoff run --only lock,design,bench,coverage,mutants,gatesim``: lock, design, bench (17 of 17) and coverage pass; gatesim passes 12 of 12 runs on the synthesised netlist and could not judge the final netlist, for which no ``6_final.odb`` existed yet.
Neither failure came from the design, so the RTL stays frozen.
