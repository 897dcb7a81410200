Release 1.1
===========

Release 1.1 removes the erratum of release 1.0: after a core reset alone more than 32,768 rounds after the converter domain's release, the symbol boundaries no longer followed ``68k + offset[L]``, and software had to reset the converter domain too.
A line card's converter domain runs for months, so nearly every core reset in the field would have broken the framing of all 48 lines.
In release 1.1 a core reset alone keeps every line's symbol boundaries, symbol numbers and ring words at any time after the converter reset.
The change is an ECO on release 1.0's routed databases of both revisions, which stay buildable as released.

Status
------

Release 1.1 is signed off on both revisions at commit 338785e.
``make -j2 signoff SIGNOFF_ARGS=--record`` ran to its end in one clean checkout that had rebuilt release 1.0 from commit f286e39 (runs/release-1.1.rst), at commit 413c238 with the ECO stage of 6d145ac: release 1.0's two sign-off runs passed again with every figure as released, and the ECO on each revision ended in ``SIGNOFF PASS unukalhai-eco-reva`` and ``SIGNOFF PASS unukalhai-eco-revb``, with ``signoff/pending`` empty and the figures recorded in ``runs/signoff.csv``.
The release runs (``signoff run signoff/unukalhai-eco.toml -D variant=reva --release`` and the same for ``revb``, release-eco-reva-1 and release-eco-revb-1) then passed on commit 338785e, which adds the views and the record that those runs wrote: SIGNOFF PASS, 33 checks each, with the record of 18 figures compared (runs/release-1.1.rst).

.. list-table:: Release 1.1 sign-off (signoff-eco-reva-2, signoff-eco-revb-1)
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow, typical, fast
     - +0.111, +2.048, +3.039 ns
     - +0.050, +2.016, +3.032 ns
   * - hold slack, slow, typical, fast
     - +0.100, +0.081, +0.046 ns
     - +0.096, +0.072, +0.037 ns
   * - cells added, removed, resized, moved (``frozen``; goal 440 added)
     - 310, 0, 0, 0
     - 310, 0, 0, 0
   * - nets routed again (goal 690)
     - 573
     - 636
   * - ports, pins, pin order, outline, placement of release 1.0's cells
     - unchanged
     - unchanged
   * - power (workload, typical corner), IR drop
     - 107.74 mW (release 1.0: 107.73 mW), 2.73 mV (0.228%)
     - 107.66 mW (release 1.0: 107.65 mW), 1.84 mV (0.154%)
   * - equiv (against the resynthesised patched RTL), rtl (against the patched RTL)
     - PASS
     - PASS
   * - bench, gatesim, coverage, mutants, faults
     - 12 runs and 17 of 17 items, 24 of 24, 99.70% lines and 97.42% branches, 28 of 30 and 18 of 20 control mutants caught, 7 of 7
     - the same
   * - DRC, LVS, antenna, routing, electrical
     - PASS
     - PASS

The patched RTL, its bench and model, the netlist patch and its proofs are described in runs/eco-bench-1.rst and runs/eco-plan-1.rst, and a reviewer who had no part in the change worked the cases through it (design review, release 1.1; runs/eco-review-1.rst).

ECO runs
~~~~~~~~

The netlist patch is laid into release 1.0's routed database of each revision by ``make eco`` (eco/README.rst).
The flow's extracted measure at the slow corner after the edit session:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS
     - result
   * - eco-reva-1
     - first patch, all cells started at the registers' centre
     - -14.569 ns
     - stopped
   * - eco-reva-2, -3
     - reduction modulo 17 from digits, double drive, buffered synchronizer outputs, final gates at their flip-flops
     - -1.227, -0.938 ns
     - stopped
   * - eco-reva-4
     - cells started at the emptiest tile nearby
     - -0.435 ns, +0.053 ns after a closure round
     - signoff-eco-reva-1: fanout of 18 pins over 8
   * - eco-revb-1
     - as eco-reva-4
     - -1.724 ns
     - stopped
   * - eco-revb-2, -3
     - inverted register outputs, fanout split, cells legalised by the plan in batches (single, double drive)
     - -1.656, -1.729 ns
     - stopped
   * - eco-reva-5, eco-revb-4
     - cells legalised one at a time by chain length, one-strength gates with four inputs or more buffered
     - +0.111 ns; +0.047 ns
     - frozen placement failed on revision B after a closure round at 0.1 ns margin
   * - eco-reva-6, eco-revb-5 (``make signoff``)
     - closure rounds with no margin
     - +0.111 ns; +0.047 ns, +0.050 ns after the slew round
     - SIGNOFF PASS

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

Views
-----

The views of release 1.1 were written by ``make signoff-eco-reva`` and ``make signoff-eco-revb`` (``make views VIEWS_SOURCE=build/eco/VARIANT VIEWS_NAME=VARIANT-1.1``) from the ECO's final databases, and stand in ``views/reva-1.1`` and ``views/revb-1.1`` beside release 1.0's, which did not change.
Files that stay in ``build/`` (netlists, SPEF, GDS with zeroed dates, the database) are listed in each folder's ``MANIFEST`` with their checksums; the table is generated by ``make release-views`` (``scripts/release_views.py``), and CI checks that it is up to date.

.. include:: release_views_1.1.rst
