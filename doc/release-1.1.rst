Release 1.1
===========

Release 1.1 removes the erratum of release 1.0: after a core reset alone more than 32,768 rounds after the converter domain's release, the symbol boundaries no longer followed ``68k + offset[L]``, and software had to reset the converter domain too.
A line card's converter domain runs for months, so nearly every core reset in the field would have broken the framing of all 48 lines.
In release 1.1 a core reset alone keeps every line's symbol boundaries, symbol numbers and ring words at any time after the converter reset.
The change is an ECO on release 1.0's routed databases of both revisions, which stay buildable as released.

Status
------

Release 1.1 is not signed off yet.
The patched RTL, its bench and model, the netlist patch and its proofs are complete (runs/eco-bench-1.rst, runs/eco-plan-1.rst), and a reviewer who had no part in the change worked the cases through it (design review, release 1.1; runs/eco-review-1.rst).
Release 1.0 was rebuilt from a clean checkout to byte-identical databases of both revisions (runs/release-1.1.rst).
The ECO's layout runs on revision A route without a router violation and meet hold, slew and load, but the round counter's first value has not yet met setup at the slow corner (runs/eco-reva-1.rst):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS, slow (flow's extracted measure)
     - hold WNS, slow and fast
   * - eco-reva-1
     - first patch
     - -14.569 ns
     - +0.100, +0.046 ns
   * - eco-reva-2
     - reduction modulo 17 from digits, cells at double drive
     - -1.227 ns
     - +0.100, +0.046 ns
   * - eco-reva-3
     - synchronizer outputs buffered, final gates at their flip-flops
     - -0.938 ns
     - +0.100, +0.046 ns
   * - eco-reva-4
     - the round counter's cells start at the emptiest tile beside its registers
     - -0.435 ns, +0.053 ns after the closure ECO's first round
     - +0.100, +0.048 ns

The sign-off run on eco-reva-4 (signoff-eco-reva-1) passed 29 checks and failed on fanout: 18 pins of the patch drive more than 8 pins, because each of the round counter's selects drives its 16 final gates.
Setup (+0.053, +2.046, +3.039 ns), hold (+0.100, +0.082, +0.048 ns), equiv, rtl, frozen placement, DRC, LVS, gate-level simulation and the faults passed; 289 cells were added and 575 nets routed again, within the goals of 440 and 690; power is 107.83 mW and IR drop 2.74 mV.
Revision B's first ECO run (eco-revb-1) missed setup by 1.724 ns after its edits and was stopped (runs/eco-revb-1.rst).

Change
------

The converter's round count runs from 0 to 65,407 and continues at 128, so after its first 128 rounds it repeats every 65,280 rounds, a multiple of the 1,088 rounds of the symbol numbers and of the ring's 128 samples (intake section of the specification, round count).
Its Gray code still changes in one bit in every round, the repeat included, and the core still takes only the next value.
The core loads the count after a reset as it is in the first 128 rounds, and reduced to 128 to 2,303 after them, and then counts modulo 2\ :sup:`16` on each new code.
Its count is therefore always the round number less a multiple of 2,176 rounds (32 symbols, 17 ring cycles), modulo 2\ :sup:`16`, and the line scheduler, the equalizer's overrun check, the ring guard and the trainer work from it as before.
Because the first value lies below 2,304, the scheduler's pass over the windows lost in the reset takes at most 34 passes, where release 1.0 could take 482 and lose windows that completed after the release.
Ports, the register map, the other resets and the throughput are unchanged.

Only two modules change, ``intake`` and ``round_counter``, and no register is added, removed or renamed.
The RTL, bench and model changes are the patch ``eco/core_reset.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``.
The netlist change is written from the patch in ``eco/core_reset_patch.v`` and laid into release 1.0's databases as eco/README.rst describes.

Findings of release 1.0's review
--------------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - change
   * - G2: ``make -j2 signoff`` stopped within a second with "No rule to make target ... 2_1_floorplan.sdc", because the flow's make inherited the job server.
     - The flow's make now runs without the job server (``MAKEFLAGS=`` in ``ORFS``), and the shared steps take locks: the flow of a revision, the views' README table, and the four-state reset check and scan shift simulation write to folders of their own revision. In a clean clone, ``make -j2 signoff`` ran both revisions through synthesis and the floorplan into global placement side by side, where the same clone at f286e39 stopped at once (runs/release-1.1.rst).
   * - G3: the released databases were built on seven threads, and the Makefile defaulted to eight.
     - ``RELEASE_CORES := 7`` in the Makefile sets the flow's and the ECO's threads in ``make signoff`` and its targets; ``NUM_CORES`` sets the sign-off command's. The README says so.
   * - G7: revision B's rebuild can outlast a session.
     - The README gives the rebuild times and says to keep release 1.0's databases under ``build/`` and to start a rebuild at the beginning of a session.
   * - G8: after a clean build, ``make views`` left both manifests and views/README.rst modified, because the GDS and SPEF carry the run's date and the table the checkout's commit.
     - The views step writes the delivered GDS (``build/views/NAME/unukalhai.gds``) as the flow's GDS with every date field of its library and cell headers set to zero, fixes each SPEF file's ``*DATE`` line, and gives as commit the last one that changed the views' inputs. Release 1.0's manifests were written again once with these rules (runs/release-1.1.rst); their models, abstracts and SDC files did not change.
