Release 1.0: reva-route-9, revb-route-5 and the release runs
============================================================

Both revisions were built from commit fa6c060, each in a fresh clone of its own, with ``build/`` a plain folder in the clone and an empty environment apart from ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE`` and ``HOME``:

.. code-block:: text

   make signoff-reva NUM_CORES=7 SIGNOFF_ARGS=--record
   make signoff-revb NUM_CORES=7 SIGNOFF_ARGS=--record

``make signoff`` runs the same two targets one after the other. Here they ran side by side and started together at 11:37 (machine clock).
Nothing was done by hand in either clone during these runs.
Revision B's target builds revision A's floorplan in its own clone for the pin comparison.

Revision A: reva-route-9 and signoff-reva-9
-------------------------------------------

Revision A's flow now carries the closure ECO of commit 9102c83.
The run took 3 h 07 min from synthesis to the verdict: synthesis to the tree 15 min, global route 18 min, detailed route 61 min, the repair after routing 29 min, two ECO rounds 25 min, fill, GDS and reports 7 min, and the project's checks, the views and the sign-off run 33 min (21 min of that in the sign-off run).
Global route repeated earlier runs figure for figure (7,897,953 um of wire).

.. list-table:: Repair and closure ECO, the flow's extracted measure (``reports/5_2_route_repair.rpt``)
   :header-rows: 1

   * - step
     - planned setup, fast hold
     - measured setup (TNS), hold slow and fast
     - cells new or resized, nets routed again
   * - the router's database
     -
     - -0.572 ns (-5.647), +0.051, -0.038 ns; 1 slew and 4 load misses
     -
   * - repair after routing
     - +0.308 ns, -0.057 ns
     - -0.173 ns (-1.081), +0.100, +0.042 ns
     - 226, 537
   * - ECO round 1 (13 cells sized, 8 clock buffers for 28 clock-pin misses, 12 hold delay cells)
     - +0.108 ns, +0.050 ns
     - +0.114 ns (0.000), +0.100, -0.050 ns
     - 40, 84
   * - ECO round 2
     - +0.114 ns, +0.051 ns
     - +0.112 ns (0.000), +0.100, +0.049 ns
     - 3, 6

The ECO rounds equal those of expRA (runs/revb-route-3.rst) line for line; round 1 gives no register a later clock.
The ECO's round 1 moved one port register of ``clk_core`` (``u_front.u_ring_2.b_din_q[4]``, 0.542 ns after its tree's mean) to an earlier branch.

``signoff run signoff/unukalhai.toml -D variant=reva -j 7 --record`` (signoff-reva-9) ended in ``SIGNOFF PASS unukalhai-reva``: 30 checks passed, and frozen, levels, faults and record were not applicable (the record check wrote the run's 16 figures to ``runs/signoff.csv``).
The project's own checks in the same run passed: floorplan and pins 240 of 240, the four-state reset check (244 checks, no unknown control output), the scan shift simulation (8 chains: six of 1,572 or 1,573 flops on ``clk_core``, 492 on ``clk_ctrl``, 224 on ``clk_adc``) and ``CLOCK TREE PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-reva-9
     - signoff-reva-8 (81e8ff3)
   * - setup slack, slow, typical, fast (function mode)
     - +0.112, +2.046, +3.038 ns
     - +0.114, +2.043, +3.041 ns
   * - hold slack, slow, typical, fast
     - +0.100, +0.082, +0.049 ns
     - +0.100, +0.082, +0.047 ns
   * - worst clock-pin slew, typical corner
     - 118.8 ps
     - 118.8 ps
   * - port registers from their tree's mean, slow corner
     - 0.409 ns ``clk_core``, 0.447 ns ``clk_adc``, 0.119 ns ``clk_ctrl``
     - 0.408 ns ``clk_core``
   * - cells, cell area
     - 84,481, 1,551,120 um\ :sup:`2`
     - 1,551,150 um\ :sup:`2`
   * - wire length, vias
     - 6,337,321 um, 600,655
     - 6,337,510 um
   * - power at the sustained workload, clock network
     - 107.73 mW, 56.11 mW
     - 107.74 mW, 56.12 mW
   * - IR drop, ``VDD`` and ``VSS``
     - 2.73 mV (0.227%), 1.57 mV (0.131%)
     - 2.73 mV, 1.57 mV
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Revision B: revb-route-5 and signoff-revb-2
--------------------------------------------

The run took 4 h 27 min from synthesis to the verdict: synthesis to global route 28 min, detailed route 99 min, ECO round 1 66 min (most of it in the incremental route of the band under the previous-spectrum row), round 2 21 min, round 3's plan 2 min (not made: it gains no slack and removes no miss), fill, GDS and reports 7 min, and the project's checks, revision A's floorplan, the views and the sign-off run 38 min (21 min of that in the sign-off run).
Global route repeated earlier runs figure for figure (7,703,553 um of wire), and the repair report equals revb-route-4's line for line (runs/revb-route-4.rst): -0.832 ns at the router's database, -0.101 ns and -0.144 ns fast hold after round 1, +0.072 ns and +0.037 ns after round 2.
The final database is byte for byte that of revb-route-4 (sha256 f0f68f01...); the GDS has the same size, and walked record by record it differs from that run's only in the date fields of its library header and of its 479 structure headers (2,880 bytes).
The models, the abstract, the SDC files and the netlists that ``make views`` wrote equal revb-route-4's byte for byte; only the manifest changed: the commit, the GDS's checksum, and the SPEF files' checksums, which differ from revb-route-4's only in their ``*DATE`` line.

``signoff run signoff/unukalhai.toml -D variant=revb -j 7 --record`` (signoff-revb-2) ended in ``SIGNOFF PASS unukalhai-revb``: 30 checks passed, and frozen, levels, faults and record were not applicable. The 16 figures it wrote to ``runs/signoff.csv`` equal signoff-revb-1's.
The project's own checks in the same run passed: floorplan and pins 245 of 245 (with the pin comparison against revision A's floorplan), the four-state reset check, the scan shift simulation (8 chains, as for revision A) and ``CLOCK TREE PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-revb-2
   * - setup slack, slow, typical, fast (function mode)
     - +0.072, +2.015, +3.031 ns
   * - hold slack, slow, typical, fast
     - +0.096, +0.072, +0.037 ns
   * - worst clock-pin slew, typical corner
     - 84.2 ps
   * - port registers from their tree's mean, slow corner
     - 0.422 ns ``clk_core``, 0.358 ns ``clk_adc``, 0.124 ns ``clk_ctrl``
   * - cells, cell area
     - 84,045, 1,542,940 um\ :sup:`2`
   * - wire length, vias
     - 6,232,108 um, 613,676
   * - power at the sustained workload, clock network
     - 107.65 mW, 55.76 mW
   * - IR drop, ``VDD`` and ``VSS``
     - 1.84 mV (0.154%), 1.76 mV (0.146%)
   * - router violations, DRC markers, LVS
     - 0, 0, clean

Views against the block
-----------------------

``make VARIANT=reva views-check`` and ``make VARIANT=revb views-check`` ran in the two clones after the runs, on each run's final database and views, with ``SIGNOFF_TIMING`` at the sign-off run's timing folder (``build/views/VARIANT/compare.txt``).

.. list-table:: Liberty models against the block's own boundary paths (220 clock-to-output, 316 setup and 304 hold terms per corner)
   :header-rows: 1

   * - corner
     - revision A: clock-to-output, setup, hold
     - revision B: clock-to-output, setup, hold
   * - slow_1p08V_125C
     - largest 1.6 ps (``axi_rdata[3]`` rise, model 3.5624 ns, block 3.5640 ns), 64 over 0.5 ps; 0.0 ps; 0.0 ps
     - largest 1.0 ps (``axi_awready`` rise, model 5.3064 ns, block 5.3074 ns), 22 over 0.5 ps; 0.0 ps; 0.0 ps
   * - typ_1p20V_25C
     - 1.6 ps, 65 over 0.5 ps; 0.0 ps; 0.0 ps
     - 0.9 ps, 25 over 0.5 ps; 0.0 ps; 0.0 ps
   * - fast_1p32V_m40C
     - 1.5 ps (``axi_rdata[3]`` rise, 1.5768 against 1.5783 ns), 71 over 0.5 ps; 0.0 ps; 0.0 ps
     - 1.0 ps, 18 over 0.5 ps; 0.0 ps; 0.0 ps

Setup and hold terms equal the block's; the clock-to-output terms lie below the block's by the delay of the output load through the block's route to the pin, which the models leave out (views/README.rst), so ``make views-check`` fails against its 0.5 ps limit for both revisions, as before (runs/views-2.rst, runs/views-revb-1.rst).
The flow's port slacks beside sign-off's differ most on the reset pins, which sign-off times by ``set_max_delay`` alone, and on the converter inputs' hold (``smp_line[3]`` fast, flow 0.50 ns, sign-off 1.15 ns in revision A); that comparison has no limit, and the cause of the converter inputs' difference was not looked at.

Release runs
------------

The commits from fa6c060 to 6d50c20 (f232897, b252370, 6d50c20) add the views, manifests and record that the two runs wrote, and the release notes' view table with its generator (``scripts/release_views.py``, a ``release-views`` target in the Makefile, and a line of the CI's generated-files step); no flow script, constraint or sign-off configuration changed (``git diff fa6c060 6d50c20 --stat``).
The two clones were moved to it (``git pull --ff-only``), with their working trees clean, and ran

.. code-block:: text

   signoff run signoff/unukalhai.toml -D variant=reva --release -j 7 --out build/signoff/release2-reva
   signoff run signoff/unukalhai.toml -D variant=revb --release -j 7 --out build/signoff/release2-revb

side by side on the runs' databases and views.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - release-reva-1
     - b252370 (revision A's views and record only)
     - ``SIGNOFF PASS unukalhai-reva``: 31 passed (record 18 of 18 figures equal to runs/signoff.csv); not applicable: frozen, levels, faults
   * - release-reva-2
     - 6d50c20
     - ``SIGNOFF PASS unukalhai-reva``: 31 passed (record 18 of 18); not applicable: frozen, levels, faults; 21 min
   * - release-revb-1
     - 6d50c20
     - ``SIGNOFF PASS unukalhai-revb``: 31 passed (record 18 of 18); not applicable: frozen, levels, faults; 21 min

Every figure of the release runs equals that of the run that recorded it, but the bench's simulation time (``rtl_simulation_s``), which is a wall-clock figure.
At a release the sign-off command leaves out the kit's extra DRC rules for a block of over 10,000 cells, as the configuration does on every run (``decks.extra_rules``), and no ``[[fault]]`` is listed, so faults is not applicable.
