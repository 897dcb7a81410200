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

