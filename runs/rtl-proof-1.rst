Register proof against the RTL, echo canceller product registers
=================================================================

The ``rtl`` check of signoff-reva-1 found 115 registers of the final netlist whose next states differ from the RTL, all in the echo canceller's ``prepared_pair``, ``product_sum``, ``product_carry`` and ``product_low``, and two RTL registers without a partner.
The routed database no longer exists, so the check was repeated on a fresh synthesis of the committed sources (commit 1ded039, whose RTL is that of the routed revision), with a copy of the configuration that names the synthesised ``1_synth.odb`` as the final netlist.
That probe gave the same figures and the same register groups as the sign-off run.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 259 s
     fail registers: 115 of 11079 registers' next states differ from the RTL: u_back.u_echo.prepared_pair[0][10], ...
     note: 2 registers of the RTL have no partner: u_back.u_echo.prepared_pair[0][69], u_control.u_trainer.distance_q[0]

Cause
-----

The four groups were unpacked arrays written in loops, so the Verilog reader made small memories of them.
Synthesis then ran its memory optimisation before mapping them to flip-flops.
It dropped a constant lane of ``prepared_pair``, the lowest bit of the stored carry row, and merged the two words into one of 138 bits, so the flip-flop named ``prepared_pair[0][k]`` in the netlist holds a different bit from the RTL's ``prepared_pair[0][k]``.
As the check reads the RTL, ``prepared_pair[0]`` is the 70-bit word of the first sum alone, which is why its bit 69 has no partner, so registers of the same name hold different bits and the product registers behind the pair inherit the difference.
Bit 1 of the stored carry row is constant as well, since the carry row of the last 3:2 level is shifted up by one and two of its three inputs are carry rows themselves.
Synthesis removed both constant bits, which hold an unknown value in the RTL until the first load.
No register was retimed, since the flow does not retime, so a ``[[retimed]]`` entry does not apply.

Fix
---

In ``rtl/echo_canceller.sv`` the product registers are packed vectors, so they stay flip-flops with the RTL's names.
The pair is stored as ``prepared_sum`` and ``prepared_carry``, and the carry row is stored from bit 2, with zeros put back below it.
The cycle behaviour is unchanged, and the model and the unit bench need no change.

The other RTL register without a partner, ``u_trainer.distance_q[0]``, is not read.
The block start is a multiple of 64, and the guard compares the distance only against 64, 126 and 125 (as "at most 125"), none of which depends on bit 0, so synthesis removed the flip-flop.
It causes no difference in the proof, but it stays in the list of points not proved until the trainer keeps only bits 15 to 1.
That file is not changed here.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - registers differing from the RTL
     - 115 of 11,079
     - 0 of 11,076
   * - registers undecided
     - 55 (FFT, round counter, scheduler)
     - 0
   * - RTL registers without a partner
     - 2
     - 1 (``distance_q[0]``)
   * - flip-flops in the synthesised netlist
     - 10,056
     - 10,056
   * - cells after synthesis
     - 121,979
     - 123,620
   * - design area at the floorplan
     - 3,170,647 um\ :sup:`2`
     - 3,177,009 um\ :sup:`2`
   * - derived die, revision A
     - 2753.28 x 1719.90 um
     - 2757.12 x 1723.68 um

After the fix the same probe passes.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 131 s
   registers: 11076 of 11076 registers' next states proved equal to the RTL

The 1,641 extra cells are spread over most cell types of the flat netlist, and a generic synthesis of the echo canceller alone gives 20,043 cells before and 20,037 after, so the growth is ABC's variation on the whole design rather than new logic.
It still widens the derived outline by 3.84 um and raises it by 3.78 um, to 4,752,393 um\ :sup:`2`, which the plan has to take up.

What was run
------------

The unit benches of the front end, back end and control, and ``signoff run --only lock,design,bench``, ran on the working copy with this change and pass (bench 17 of 17, lane cycles 529, tone latency 6).
``signoff run --only mutants`` on the same working copy passes with 28 of 30 caught over all modules and 18 of 20 in control logic, as before, and none of its four survivors lies in the echo canceller.
Both probes ran from a copy of the committed sources, because other RTL files in the shared working copy changed during the synthesis, and the first probe, built from that moving copy, failed on nearly every register.
A probe on ``2_floorplan.odb`` failed on nearly every register as well, because the scan flip-flops there are swapped in without their scan pins connected, so it is not used.
Neither probe is on a routed database, and ``equiv``, ``gatesim`` and the rest of the sign-off were not run on the new netlist.
