Hand-off views of revision B against the block
==============================================

``make VARIANT=revb views-check`` (views.mk) timed revision B's routed block at each corner, from the models' SDC (``constraints/views.sdc``) with ideal ports and the held output load, and set the Liberty models beside it term by term (``scripts/views/compare.py``).
It ran on expP's final database and views, which revb-route-4 reproduced: its views are the same byte for byte but for the slow model, where the six timing groups of ``scan_en`` stand in another order with the same values (``write_timing_model`` does not keep that order from one session to the next), with ``SIGNOFF_TIMING`` naming the timing folder of signoff-revb-preview.

.. list-table:: Models against the block, 840 terms per corner
   :header-rows: 1

   * - corner
     - clock-to-output, 220 terms
     - setup, 316 terms
     - hold, 304 terms
   * - slow_1p08V_125C
     - largest difference 1.0 ps (``axi_awready`` rise, model 5.3064 ns, block 5.3074 ns), 22 over 0.5 ps
     - largest 0.0 ps
     - largest 0.0 ps
   * - typ_1p20V_25C
     - 0.9 ps, 25 over 0.5 ps
     - 0.0 ps
     - 0.0 ps
   * - fast_1p32V_m40C
     - 1.0 ps (``axi_awready`` rise, 2.2335 against 2.2345 ns), 18 over 0.5 ps
     - 0.0 ps
     - 0.0 ps

Every model term has its block term and the reverse.
The clock-to-output terms of the models lie up to 1.0 ps below the block's, as in revision A (1.6 ps, runs/views-2.rst): the models carry the output load at the pin, where the block has it behind the route from the output buffer to the pin.
``make views-check`` therefore fails against its 0.5 ps limit, for revision B as for revision A; the miss is listed in the README.

The port slacks of the flow's function SDC were set beside sign-off's on 394 to 396 ports: they differ by up to 5.70 ns on the reset pins (``rst_core_n``, timed by ``set_max_delay`` alone in sign-off) and by up to 1.15 ns on the converter's inputs (``smp_line[4]`` hold at the typical corner, flow 0.85 ns, sign-off 2.00 ns).
That comparison is a reading, with no limit, and the cause of the converter inputs' difference was not looked at.

Rebuilt views
-------------

Sign-off's ``rebuilt`` check of the committed ``views/revb`` (from revb-route-4) against the views that expP's session had built from the same database failed on the slow model: "12 entries differ", all in ``scan_en``'s timing groups, whose order differed (``--only rebuilt``, run in ``build/signoff/rebuilt-test``).
``scripts/views/sort_lib.py`` (commit after 3cc76d8) now sorts each pin's timing groups after ``write_timing_model`` in ``make views``; with the committed and the built models of both revisions sorted, the same check passes 4 of 4 items for revision A and for revision B.
Its self-test sorts two orders of the same groups to one file and fails on an unclosed pin, an unclosed timing group and an extra closing brace.
