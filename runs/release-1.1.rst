release-1.1: release 1.0 rebuilt, and release 1.1's ECO on it
==============================================================

Release 1.0 rebuilt
-------------------

A fresh clone of f286e39 ran ``make signoff-reva`` and ``make signoff-revb`` side by side on seven threads each, in an empty environment apart from the tools' paths, with ``build/`` a plain folder.
After revision A's flow had written its GDS, the clone was fast-forwarded to 199ac63, and later to the ECO's commits, so that both revisions' views and sign-off ran with release 1.1's views step (G8) and the sign-off settings split into ``signoff/unukalhai.common.toml``; no flow script, constraint or setting of release 1.0's flow changed between f286e39 and those commits.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - sign-off
     - figures
   * - A
     - ``6_final.odb`` sha256 17884c66..., equal to ``views/reva/MANIFEST``
     - SIGNOFF PASS unukalhai-reva, 31 passed, record 18 of 18
     - setup +0.112, +2.046, +3.038 ns, hold +0.100, +0.082, +0.049 ns, 107.73 mW, IR drop 2.73 mV, 84,481 cells, as released
   * - B
     - ``6_final.odb`` sha256 f0f68f01..., equal to ``views/revb/MANIFEST``
     - SIGNOFF PASS unukalhai-revb, 31 passed, record 18 of 18
     - setup +0.072, +2.015, +3.031 ns, hold +0.096, +0.072, +0.037 ns, 107.65 mW, IR drop 1.84 mV, 84,045 cells, as released

Revision A's flow took 3 h 22 min from synthesis to GDS (23:38 to 02:59) and its checks, views and sign-off 47 min more, and revision B's flow 5 h 13 min (23:38 to 04:51), both on seven threads side by side on a machine that also ran this session's checks and bench runs.
Revision B's rebuild alone therefore takes most of a session: the release 1.0 databases are kept under ``build/``, and a rebuild is started at the beginning of a session (README, building).

Views of release 1.0 with fixed dates
-------------------------------------

Both revisions' views were built again in this run by release 1.1's views step (G8).
The abstracts, models and SDC files came out byte for byte the committed ones, and so did the netlists.
The manifests changed once: each SPEF file's ``*DATE`` line is now the epoch (one byte shorter, new checksums), the delivered GDS is ``build/views/NAME/unukalhai.gds`` with its dates set to zero (revision A 63e3238e..., revision B 319d3437..., the same sizes as the dated ``6_final.gds``), and the commit column names e3224c3, the last commit that changed the views' inputs.
Those manifests and the views README were committed from this run, and the release notes' view table (doc/release_views.rst) was generated again from them.


make signoff
------------

The same clone, its by-hand changes of the earlier ECO runs taken back (the record, the views README and revision A's first 1.1 views), was fast-forwarded to commit 413c238 and ran ``make -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` in an empty environment apart from the tools' paths, from 08:36.
Before its ECO steps began, it was fast-forwarded to 6d145ac, which changes only the ECO stage's closure margins in ``eco.mk``; the targets' own commands are the same in both commits, and release 1.0's steps do not read ``eco.mk``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release 1.0's flow (``make final``) of both revisions
     - up to date but for the GDS merge, which ran again because the technology file of the build area was newer; both ``6_final.odb`` unchanged (17884c66..., f0f68f01...)
   * - release 1.0's checks, views and sign-off (signoff-reva-10, signoff-revb-3)
     - floorplan check, four-state reset check, scan shift and clock tree check pass; the views came out byte for byte the committed ones (the tree stayed clean); ``SIGNOFF PASS unukalhai-reva`` and ``unukalhai-revb``, 30 checks each (frozen, levels, faults and record not applicable), setup +0.112 and +0.072 ns, hold +0.049 and +0.037 ns, 107.73 and 107.65 mW, as released; the record's rows came out unchanged
   * - release 1.1's sources, synthesis and patch mapping
     - ``make eco-src``, ``eco-synth``, ``eco-patch``
   * - ECO of revision A (eco-reva-6)
     - as eco-reva-5: 310 cells, 410 nets routed again, +0.111 ns setup and +0.046 ns fast hold after the edits, no closure round (runs/eco-reva-1.rst)
   * - ECO of revision B (eco-revb-5)
     - as eco-revb-4 up to its edits (+0.047 ns, nine slew misses), then one closure round with no margin that sized the intake's ``eco_core_reset_14`` alone: +0.050 ns (runs/eco-revb-1.rst)
   * - release 1.1's checks, views and sign-off (signoff-eco-reva-2, signoff-eco-revb-1)
     - floorplan check, four-state reset check on the patched RTL, scan shift and clock tree check pass on both ECO databases; ``SIGNOFF PASS unukalhai-eco-reva`` (32 checks; levels and record not applicable) and ``SIGNOFF PASS unukalhai-eco-revb`` (32 checks; levels and record not applicable)

The run ended at 11:05, 2 h 29 min after its start, with the views of release 1.1 in ``views/reva-1.1`` and ``views/revb-1.1`` and the release 1.1 rows in ``runs/signoff.csv``; those were committed with this record.

Release runs
------------

The same checkout, its working files taken back to the commit, was fast-forwarded to 338785e, which adds the views of release 1.1, the record and the documents of the run above, and ran ``signoff run signoff/unukalhai-eco.toml -D variant=reva --release -j 7`` and the same for ``revb`` side by side, in an empty environment apart from the tools' paths (release-eco-reva-1, release-eco-revb-1):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS unukalhai-eco-reva: 33 passed; not applicable: levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS unukalhai-eco-revb: 33 passed; not applicable: levels

Every recorded figure was within its bar of the record; the runs took 36 min (B) and 37 min (A).
