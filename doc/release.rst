Release 1.0
===========

Release 1.0 hands the Unukalhai-TEQ block to chip integration in its two revisions, A and B.
They share the RTL, the netlist and the constraints. They differ only in the outline: revision B is 23 rows lower at the north edge.

Runs
----

Both revisions were built from clean checkouts of commit fa6c060.
``make signoff`` runs ``make signoff-reva`` and then ``make signoff-revb``.
For this release the two targets ran side by side in two checkouts of that commit, on seven threads each, with ``SIGNOFF_ARGS=--record``, each with an empty environment apart from the tools' paths.
Each target runs the flow from synthesis to GDS, including the closure ECO (in revision A after the repair after routing). It then runs the floorplan and pin check, the four-state reset check, the scan shift simulation of every chain, the clock tree check and ``make views``, and ends with the sign-off command.
After those runs, the views that they built, their manifests and the recorded figures were committed (b252370, 6d50c20). The commits between fa6c060 and 6d50c20 add only those files, this document's view table and its generator (``scripts/release_views.py``, ``make release-views`` and a line of the CI's generated-files step); no flow script, constraint or sign-off configuration changed.
``signoff run signoff/unukalhai.toml -D variant=reva --release`` and the same for ``revb`` then ran in the two checkouts, moved to 6d50c20, over the databases and views of the two runs (runs/release-1.rst).

.. list-table:: Verdicts
   :header-rows: 1

   * - revision
     - flow run
     - sign-off run
     - verdict
     - release run
     - verdict
   * - A
     - reva-route-9
     - signoff-reva-9
     - SIGNOFF PASS, 30 checks
     - release-reva-2
     - SIGNOFF PASS, 31 checks
   * - B
     - revb-route-5
     - signoff-revb-2
     - SIGNOFF PASS, 30 checks
     - release-revb-1
     - SIGNOFF PASS, 31 checks

Figures
-------

Each figure is the sign-off command's, from signoff-reva-9 and signoff-revb-2; the release runs read the same databases and gave the same figures, all but the bench's wall-clock simulation time.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - revision A
     - revision B
   * - setup slack, slow, typical, fast (function mode)
     - no negative slack
     - +0.112, +2.046, +3.038 ns
     - +0.072, +2.015, +3.031 ns
   * - hold slack, slow, typical, fast
     - no negative slack
     - +0.100, +0.082, +0.049 ns
     - +0.096, +0.072, +0.037 ns
   * - worst clock-pin slew, typical corner
     - 150 ps
     - 118.8 ps
     - 84.2 ps
   * - largest port-register offset from its tree's mean
     - 0.5 ns (``clk_core``)
     - 0.409 ns ``clk_core``, 0.447 ns ``clk_adc`` (limit 0.849 ns)
     - 0.422 ns ``clk_core``, 0.358 ns ``clk_adc``
   * - slew, capacitance and fanout misses
     - none
     - none
     - none
   * - router violations, DRC markers, LVS
     - none, clean
     - 0, 0, clean
     - 0, 0, clean
   * - die
     - revision A at most 4,760,000 um\ :sup:`2`; revision B 55% utilization
     - 2753.76 x 1719.90 um, 4,736,192 um\ :sup:`2`
     - 2753.76 x 1632.96 um, 4,496,780 um\ :sup:`2`
   * - utilization at global placement
     - 50%, 55%
     - 50.04%
     - 55.11%
   * - cells after routing, cell area
     - reported
     - 84,481, 1,551,120 um\ :sup:`2`
     - 84,045, 1,542,940 um\ :sup:`2`
   * - power at the sustained 48-line workload, typical corner
     - reported
     - 107.73 mW, 56.11 mW in the clock network
     - 107.65 mW, 55.76 mW in the clock network
   * - static IR drop, ``VDD`` and ``VSS``
     - 3% per rail
     - 2.73 mV (0.227%), 1.57 mV (0.131%)
     - 1.84 mV (0.154%), 1.76 mV (0.146%)
   * - lane cycles a line-symbol, tone latency, overruns (bench)
     - at most 540, at most 7, 0
     - 529, 6, 0
     - 529, 6, 0
   * - mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - RTL coverage, lines and branches
     - 90%
     - 99.7%, 97.4%
     - 99.7%, 97.4%

The pin comparison of revision B's final database against revision A's floorplan finds no difference: the floorplan check of revb-route-5 passed 245 of 245 items, and runs/revb-pins-3.rst sets out the same comparison for revb-route-4, whose final database is byte for byte the same: 26 west, 143 south and 49 east signal pins at the same position, layer and size, 59 north pins in the same order at the same x, and 72 supply straps of the same layer, width and x. A copy with one pin moved by one track fails on that pin alone.
The models against the block (``make views-check``, on each revision's database and views from the runs above): setup and hold terms equal the block's at every corner; clock-to-output terms lie up to 1.6 ps in revision A and 1.0 ps in revision B below the block's, over the 0.5 ps limit of that check (runs/release-1.rst).

Views
-----

Each revision's views are in ``views/reva/`` and ``views/revb/``: the abstract LEF, the Liberty models at the slow, typical and fast corners (each corner written in its own session), and the SDC of the function and scan shift modes.
The GDS as streamed for sign-off, the final netlists with and without supply pins and the SPEF of each corner are rebuilt by ``make signoff-reva`` or ``make signoff-revb`` in ``build/``.
Each revision's ``MANIFEST`` gives their sizes and checksums from the runs above, and views/README.rst says which command wrote each file.
The sign-off command's ``rebuilt`` check compares the committed abstract and models with those just built.

.. include:: release_views.rst

Known weaknesses
----------------

The README lists every known weakness with its run. In short:

- In revision B the nearest registers of ``rx_re[0]`` and ``rx_re[7]`` lie 229 and 185 um from their east pins (44 and 70 um in revision A), so ``make port-registers`` fails; the port budgets are met.
- The Liberty models' clock-to-output terms lie up to 1.6 ps (revision A) and 1.0 ps (revision B) below the block's arrivals at the SDC's output load, since they leave out that load's delay through the block's route to the pin, and ``make views-check`` fails against its 0.5 ps limit. The models hold no minimum clock-to-output delay, so hold at the block's outputs is checked with the maximum.
- The delivered SDC files refer to a register clock pin inside the block, so they suit the netlist and not the abstract.
- In revision B the closure ECO clocks 30 internal registers up to about 0.46 ns later (useful skew); the tree is no longer balanced there by construction. No port-path register is moved.
- The closure ECO's incremental routes in revision B's band under the previous-spectrum row take about an hour for the first round on seven threads.
- The memories' abstracts carry no antenna values; a stricter copy of the kit's antenna deck finds five nets at 200.3 to 207.3 against 200 on an earlier revision A layout, which the kit's deck and sign-off pass.
- The grid over the standard cells is TopMetal1 with via stacks to the rails; the Metal5 straps over the cells that the plan names are missing.
- After a core reset alone more than 32,768 rounds (119 ms) after the converter domain's release, software must also reset the converter domain.
- Four mutants survive the sign-off draw (28 of 30 and 18 of 20 caught, above the bars), and coverage lists nine open items (doc/coverage.rst).
- The scan shift simulation has no unknown state; a change of ``scan_en`` is not signed off.
- ``make signoff`` in one checkout, revision A then revision B, has not been run to its end; its two targets ran side by side in two checkouts of one commit.
