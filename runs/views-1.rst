Hand-off views, first build
===========================

The views in ``views/reva/`` come from the routed and filled database of reva-route-3, an older run than the release.
They are test output of the new ``make views`` target and were built only to try it; the release rebuilds them from its own database.
The models hold the function mode at three corners, and the abstract, netlists and SDC files come from the same database.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make views VARIANT=reva VIEWS_SOURCE=build/reva_r3``
     - three corner sessions, abstract, two SDC sessions, LEF check passed, copies and manifest written
     - 5 min 35 s
   * - ``make views-check VARIANT=reva VIEWS_SOURCE=build/reva_r3 SIGNOFF_TIMING=build/signoff/reva-3/timing/func``
     - fails on the clock-to-output terms of all three corners (below)
     - 5 min 1 s
   * - ``make test-views VARIANT=reva``
     - three damaged LEF copies and two damaged model terms, each caught
     - 1 s
   * - ``signoff validate signoff/unukalhai.toml``
     - keys, types and limits valid
     - under 1 s
   * - ``signoff run signoff/unukalhai.toml --only rebuilt -D variant=reva --out build/views/signoff``
     - 4 of 4 items passed (the LEF and three Liberty files)
     - 1 s

Each OpenROAD session ran at ``-threads 4``, one at a time.
A corner session took about a minute, most of it the extraction of 95,519 nets.
Each reported 10,912 drivers without parasitics and none partly annotated.

.. list-table:: Files
   :header-rows: 1

   * - file
     - bytes
     - committed
   * - ``unukalhai.lef``
     - 437,901
     - yes
   * - ``unukalhai_slow_1p08V_125C.lib``, typical, fast
     - 210,150, 210,138, 210,131
     - yes
   * - ``unukalhai_func.sdc``, ``unukalhai_shift.sdc``
     - 128,012, 125,365
     - yes
   * - ``unukalhai.v``, ``unukalhai_power.v``
     - 21,103,308, 30,321,092
     - no, listed in MANIFEST
   * - ``unukalhai_<corner>.spef``
     - 98,557,692, 98,578,924, 98,588,996
     - no, listed in MANIFEST

The fast model's clock-to-output at ``irq`` runs from 1.557 ns at the smallest load of its table, against 2.238 ns typical and 3.517 ns slow.

Abstract
--------

The first abstract failed its check: 1 obstruction on TopMetal2 and every layer closed over the keep-out square.

.. code-block:: text

   unukalhai.lef: obstruction on TopMetal2 inside the keep-out at (0.0, 0.0, 431.04, 431.04)
   unukalhai.lef: 279 pins, obstructions Metal1 17, Metal2 599, Metal3 781, Metal4 4353, Metal5 2878, TopMetal1 59, TopMetal2 1, keep-out 431.03999999999996 um: FAIL

The floorplan puts a routing obstruction on each of the seven layers and a placement blockage over the square, and the abstract writer copies them as obstructions.
The abstract session now deletes those inside the square from its copy of the database before writing the LEF, and the check passes:

.. code-block:: text

   unukalhai.lef: 279 pins, obstructions Metal1 16, Metal2 651, Metal3 849, Metal4 4373, Metal5 2886, TopMetal1 57, keep-out 431.04 um: pass

Models against the block
------------------------

``scripts/views/boundary.tcl`` reads the routed database with one corner's Liberty files, the SPEF that the corner session wrote and the flow's function SDC.
It writes each boundary port's worst setup and hold slack as constrained, then clears the derating and recomputes each term of the model from the block's own paths.
An input's setup term is its data delay after the port less the capture clock latency plus the setup time, per input edge and clock edge, and hold the other way round.
An output's term is its clock-to-output arrival, with the SDC's 0.010 pF load at the port.
``scripts/views/compare.py`` reads the Liberty files, evaluates each output table at the port's own capacitance plus 0.010 pF, and bounds every difference at 0.5 ps.

.. list-table:: Model minus block, largest difference per corner
   :header-rows: 1

   * - corner
     - setup, 316 terms
     - hold, 304 terms
     - clock-to-output, 220 terms
     - clock-to-output at no external load
   * - slow_1p08V_125C
     - 0.0000 ns
     - 0.0000 ns
     - +0.0487 ns (``axi_arready`` rise)
     - 0.0002 ns
   * - typ_1p20V_25C
     - 0.0000 ns
     - 0.0000 ns
     - +0.0312 ns (``axi_arready`` rise)
     - 0.0001 ns
   * - fast_1p32V_m40C
     - 0.0000 ns
     - 0.0000 ns
     - +0.0202 ns (``axi_arready`` rise)
     - 0.0001 ns

Every term of each model has a term in the block and the other way round.
The clock-to-output terms are the listed miss: all 220 at each corner lie above the block, by about the delay that 0.010 pF adds at the output buffer.
Taken at the port's own capacitance alone, the tables give the block's arrival with the load to within 0.2 ps.
The model so appears to count the SDC's output load in its base arrival and again in its table, which would make it pessimistic by up to 49 ps at slow in a parent that sets the same load.
Writing the model after ``set_load 0.0 [all_outputs]`` gave the same Liberty file, and the cause was not found.

A first version of the block side took the path end's arrival, which adds the launch edge of another clock.
It put ``scan_en`` against ``clk_ctrl`` one clk_core period (8.5106 ns) above the model; the stored path arrival removed that.

Sign-off slacks
---------------

For the same ports the worst slacks beside those of signoff-reva-3 (``timing/func/<corner>/sta.tsv``) differ by up to 6.449 ns at slow, worst at the reset pins:

.. list-table:: Flow minus sign-off, largest differences
   :header-rows: 1

   * - corner
     - setup
     - hold
     - ports compared
   * - slow_1p08V_125C
     - -6.449 ns ``rst_core_n``, -1.601 ns ``smp_line[1]``
     - -1.589 ns ``smp_line[3]``
     - 189 and 189
   * - typ_1p20V_25C
     - -3.749 ns ``rst_core_n``, -2.007 ns ``smp_line[4]``
     - -1.016 ns ``smp_line[3]``
     - 190 and 194
   * - fast_1p32V_m40C
     - -2.387 ns ``rst_core_n``, -0.123 ns ``smp_valid``
     - -0.353 ns ``smp_line[3]``
     - 188 and 194

The two runs differ in mode and in extraction, so these slacks are shown and not bounded.
Sign-off holds ``scan_en`` and ``test_mode`` at 0, where the flow SDC times both, and it extracts with the kit's own rules and via resistances, scaled by 1.12 at slow and 0.88 at fast.
The flow scales its own rules by 1.12 and 0.977.
The reset pins are likely the bypass of test mode, which only the flow times, but the paths were not compared one by one.

Not checked
-----------

No model was written for the shift mode, and no model was timed in a parent netlist.
The SDC files were written by the timer and not read back on the netlist.
Their boundary delays refer to a register clock pin inside the block, picked in a session with all three corners, which may differ from the pin that the flow picked for ``5_route.sdc`` (``cfg_offsets[221]`` here against ``cfg_offsets[86]`` there for ``axi_araddr[0]``).
The clock insertion delays in the models were not compared, and neither were the LEF pin shapes against the database.
The SPEF files carry a date, so their checksums in MANIFEST change with each build.
