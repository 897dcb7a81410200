Scan shift test
---------------

The shift test flushes every scan chain of a laid-out netlist in simulation.
It is run as ``scripts/scan_shift.sh [database]``, where the database defaults to ``build/${VARIANT}/results/6_final.odb`` and any earlier one (``3_place.odb``, for example) can be named instead.
Scratch files go to ``build/scan`` or to the folder in ``SCAN_OUT``, and ``SCAN_THREADS`` (default 4) bounds OpenROAD and the Verilator build.

The netlist is written by OpenROAD without the cells that have no signal pin.
Each chain is then followed from ``scan_in[i]`` through buffers, inverters, delay cells and lockup latches to the next scan input, flop by flop, until it reaches ``scan_out[i]``.
That gives the length and the clock of every chain.
A chain fails the trace if it stops, branches, loops, ends on another chain's output, changes clock without a lockup latch, or is clocked from anything but a clock port.
Every scan flop must lie on exactly one chain, and no flop without scan may remain.

The netlist is simulated with Verilator, using the kit's cell models with their specify blocks replaced by plain assignments.
The macros are replaced by stubs that keep their ports, because no chain passes through them.
``test_mode`` and ``scan_en`` are held high and the resets high, so the reset pins act directly and every flop is out of reset.
All three clocks are pulsed together with a 40 ns period, as in the shift mode constraints.
Each ``scan_in`` receives a 0011 sequence that fills the longest chain plus 32 bits, then a pseudo-random sequence of the same length with a seed of its own, then zeros.
Each ``scan_out`` must return exactly the same bits, delayed by the traced length of its chain.

Verilator has no X state, so the simulation is run three times, with the uninitialized state set to zeros, to ones and to random bits.
A bit that depends on an unknown value fails at least one of the runs.

.. list-table::
   :header-rows: 1

   * - result
     - meaning
   * - ``chain i clock length PASS``
     - the chain traced and shifted correctly in all three runs
   * - ``chain i ... FAIL (reason)``
     - trace failure or the count of wrong bits and the first wrong cycle
   * - ``SCAN PASS`` or ``SCAN FAIL``
     - summary, with exit status 0 or 1

A missing tool, database or model, a failed build or an incomplete simulation also ends in ``SCAN FAIL``.

With ``--self-test`` the script breaks two copies of the netlist and passes only if each copy fails on the broken chain and on no other.
The first copy ties the scan input of the middle flop of chain 2 low, which the trace must catch.
The second ties the scan enable of a flop in the middle of chain 5 low, so that it captures its functional input, which only the simulation can catch.
