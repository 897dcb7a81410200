Release 1.1 ECO
===============

Release 1.1 changes the round count so that a core reset alone keeps every line's symbol frame at any time after the converter reset (intake section of the specification, round count).
It is made as an ECO on release 1.0's routed databases of both revisions.
The files below run at commit 338785e (release 1.1), whose Makefile includes ``eco.mk`` and whose sources are still release 1.0's, so that ``make signoff-reva`` and ``make signoff-revb`` there build release 1.0 and ``make signoff-eco-reva`` and ``make signoff-eco-revb`` the ECO.
Later commits hold the change in their sources and lay the block out from them, so they keep these files unchanged, outside the build and CI.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``core_reset.patch``
     - the RTL, bench and model changes, applied by ``make eco-src`` (``scripts/eco_src.sh``) to a copy in ``build/eco/src``
   * - ``core_reset_patch.v``
     - the change as logic beside release 1.0's next-state logic, mapped to the kit's cells by ``make eco-patch``
   * - ``core_reset_plan.tcl``
     - the plan: the patch's cells and nets on release 1.0's database, written as an edit list
   * - ``../signoff/unukalhai-eco.toml``
     - the ECO's sign-off configuration, with the locked limits, the ``[frozen]`` table and the ECO's goals

RTL change
----------

The converter's count ``b`` runs from 0 to 65,407 and continues at 128, so it repeats every 65,280 rounds, and its Gray code changes in one bit in every round, the repeat included.
The core keeps ``next_q`` as the converter's next count (128 after 65,407) and steps ``round_count`` by one on each new code.
Its first value after a reset is ``b`` below 128 and ``128 + (b - 128) mod 2,176`` from 128 up.
Two modules change, ``intake`` and ``round_counter``, and no register is added, removed or renamed.

Netlist change
--------------

No tool computes a functional patch, and a netlist resynthesised from the patched RTL differs from release 1.0's in the cones of 6,072 of its 10,152 flip-flops, because the technology mapping runs on the flat design.
The ECO therefore keeps release 1.0's netlist and adds the change beside it, written from the patch in ``core_reset_patch.v``.
Each of its inputs named ``*_d`` is release 1.0's next state of a register, taken at the flip-flop's D pin, and each output replaces it there.
The patch equals the patched RTL in every state, reachable or not, so that the ECO's netlist can be proved equal to the resynthesised netlist register by register.

.. list-table::
   :header-rows: 1

   * - registers
     - release 1.0 next state
     - release 1.1 next state
     - patch
   * - ``u_front.u_intake.round_q[15:8]``, ``round_gray[7]``
     - ``round_q + 1`` when a round completes
     - 128 (Gray code ``0x00C0``) after 65,407
     - gates release 1.0's next state. A round completes exactly when bit 0 of the next state differs from ``round_q[0]``
   * - ``u_front.u_round_counter.next_q[15:8]``
     - the code plus one
     - 128 after 65,407
     - one gate after release 1.0's next state clears the bits
   * - ``u_front.u_round_counter.round_count[15:0]``
     - ``next_q`` on a new code, the code when fresh
     - ``round_count + 1`` on a new code, the code reduced to 128 to 2,303 when fresh
     - its own count and first value, and release 1.0's next state where that holds or clears the count

Release 1.0 converts the synchronized code to binary through a ripple of 15 XOR gates, so its round counter's next states arrive late in the period (7.7 ns of 8.5 at the slow corner in placement estimates).
The patch therefore forms its selects from registers alone, compares the code with ``next_q`` in Gray code, converts the code in four XOR levels of its own, reduces the ring cycle modulo 17 from its digits (256 is 1 and 16 is -1 modulo 17), and passes each of release 1.0's late next states through one gate at the end.
The synchronizer outputs reach it through two buffers each (one for its own conversion, one for the comparison), so that release 1.0's conversion keeps its load, and it reads ``round_count`` and ``next_q`` at their flip-flops' inverted outputs, which release 1.0 leaves free but for two bits, since their true outputs already drive up to eight inputs, the kit's fanout limit.
Each cell that drives a D pin stands at its flip-flop, so that release 1.0's late next state keeps its route to the pin.
A first version that derived its selects from release 1.0's next states missed setup by 2.1 ns in the same estimate.

Synthesis keeps one flip-flop for ``round_q[15]`` and ``round_gray[15]``, and the plan stops if that differs. It keeps one for ``fresh_q`` and the first line group's converter reset copy too, which the patch only reads.
Where a flip-flop keeps the inverse of its register (``next_q[0]``, ``fresh_q``), the plan takes the register from the inverted output and would put an inverter before a D pin that it reads or drives.

Layout change
-------------

``make eco VARIANT=reva`` (and ``revb``) starts from ``build/VARIANT/results/6_final.odb``, release 1.0's database, and works in ``build/eco/VARIANT``:

#. ``core_reset_plan.tcl`` maps the patch's cells and nets onto the database and writes the edit list. No net gets more than eight inputs: a new net over the limit keeps seven or fewer and passes the rest through buffers, and a gate that the kit has in one strength only (XOR, XNOR, OAI, NAND3, NAND4) drives a buffer where it has four inputs or more. A net of release 1.0 that would go over the limit stops the plan. The plan places the cells itself: each free cell goes to the mean of the centres of the nets it is on, and the cells are legalised on the plan's own copy of the database, those at D pins first, then one at a time in three batches of falling chain length (the gates on the longest chain through the cell), each placed again after its predecessors have legal sites.
#. The flow's edit session (``flow/route_repair.tcl``) takes the fill out, adds the cells and nets, legalises the new cells with every other cell locked (they stand on legal sites already), routes the changed nets again with an incremental global route, repairs antennas and places the fill.
#. The flow's measurement session (``flow/route_repair_plan.tcl``) extracts the result and reports setup, hold, slew and load.
#. Where setup, hold, slew or load misses, the closure ECO's rounds follow as in release 1.0's flow, but with no setup or hold margin (``ROUTE_ECO_SETUP_MARGIN=0``, ``ROUTE_REPAIR_HOLD_MARGIN=0``), so that they mend misses only and leave release 1.0's cells as released where the patch meets timing. On revision B one round sizes the intake's ``eco_core_reset_14`` for a slew miss (runs/eco-revb-1.rst); on revision A none runs.
#. The flow's final report and GDS steps write ``6_final.odb`` and ``6_final.gds``.

The plan reports the cells added and the flip-flops re-fed, the edit session the nets routed again, and the sign-off run's ``frozen`` check counts both against the start database.
