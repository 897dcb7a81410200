Hand-off views, clock-to-output
===============================

The timing models of the Unukalhai-TEQ block were rebuilt from the routed database of reva-route-6 (``build/reva/results/6_final.odb``, read only), the database of signoff-reva-6.
They went to ``build/views_helper/reva/`` and were set beside the block's own boundary paths there.
The committed views in ``views/reva/`` were not rewritten.

Cause
-----

The clock-to-output miss of the first build (Hand-off views, first build, section Models against the block) has two causes, and only the first showed in the check.

The output load was counted twice.
While func.sdc is read, ``at_mean_arrival`` times the block, so the reduced parasitics of each output net are built with the 0.010 pF of boundary.sdc.
``write_timing_model`` sets the port loads aside, but the delay calculator keeps those reduced nets, so the base arrival of each table still held the load and the table added it again.
The same holds for any ``set_load`` given after the SDC, which is why a model written after ``set_load 0.0`` came out unchanged.
At ``axi_arready`` (slow corner, net 0.0127 pF, no derating) the output buffer kept the load it was first timed with until the SPEF was read again.

.. list-table:: ``output10220/X`` driving ``axi_arready``, slow corner
   :header-rows: 1

   * - session
     - load at the buffer
     - arrival at the pin
   * - func.sdc as read, and again after ``set_load 0 [all_outputs]``
     - 0.0227 pF
     - 3.9381 ns
   * - output load held back
     - 0.0127 pF
     - 3.8246 ns
   * - the held load set again
     - 0.0127 pF
     - 3.8246 ns
   * - the held load set again and the SPEF read again
     - 0.0227 pF
     - 3.8722 ns

The first row has the clock port's driving cell in it, the others do not.

The driving cell that boundary.sdc puts on every input also sat in every arc of the models.
On the clock ports it added 65.8 ps to each clock-to-output term of ``clk_ctrl`` at the slow corner, and 240 to 256 ps to those of ``clk_core`` and ``clk_adc``, whose port nets carry 0.129 pF and 0.123 pF.
Setup terms were up to 234 ps low and hold terms up to 234 ps high for the same reason.
A parent that drives these pins adds its own driver into the same nets, so it would have counted them twice.
The block's paths carried the same driver, so the check could not see it, and a slow model written without the driving cells alone still had ``axi_arready`` 47.7 ps above the block.

Change
------

``constraints/views.sdc`` reads func.sdc with ``set_driving_cell`` and ``set_load`` held back and keeps the held calls.
The corner sessions write the models from it, and func.sdc, shift.sdc and boundary.sdc are unchanged for sign-off.
``scripts/views/boundary.tcl`` times the block from the same SDC with ideal ports, sets the held output load again and reads the SPEF after it.
The model has no input slew axis, so it cannot be evaluated at the slew of a driving cell, and the block with ideal ports is the reference.
The port slacks for the sign-off comparison moved to ``scripts/views/slack.tcl``, a session of their own on func.sdc as before.
``scripts/views/compare.py`` reads the two files, gives the latest clock-to-output of each port group, and its self-test also counts the output load twice in every clock-to-output term that passes undamaged.

Results
-------

.. list-table:: Largest clock-to-output difference, model minus block, 220 terms per corner
   :header-rows: 1

   * - corner
     - first build, reva-route-3
     - reva-route-6, before the change
     - reva-route-6, after
   * - slow_1p08V_125C
     - +0.0487 ns, 220 over 0.5 ps
     - +0.0555 ns (``tx_ready`` rise), 220 over
     - -0.0016 ns (``axi_rdata[3]`` rise), 64 over
   * - typ_1p20V_25C
     - +0.0312 ns, 220 over
     - +0.0353 ns (``tx_ready`` rise), 220 over
     - -0.0016 ns (``axi_rdata[3]`` rise), 66 over
   * - fast_1p32V_m40C
     - +0.0202 ns, 220 over
     - +0.0224 ns (``tx_ready`` rise), 220 over
     - -0.0015 ns (``axi_rdata[3]`` rise), 72 over

.. list-table:: Clock-to-output after the change, largest difference per port group (slow, typical, fast) and the latest term at slow
   :header-rows: 1

   * - group
     - terms
     - largest difference
     - latest term at slow, model and block
   * - ``axi``
     - 82
     - 1.6, 1.6, 1.5 ps
     - ``axi_awready`` rise, 4.7034 and 4.7041 ns
   * - ``irq``
     - 2
     - 0.2, 0.2, 0.3 ps
     - ``irq`` rise, 3.3774 and 3.3776 ns
   * - ``rx``
     - 96
     - 1.1, 0.8, 0.9 ps
     - ``rx_re[2]`` rise, 3.4062 and 3.4065 ns
   * - ``scan``
     - 16
     - 0.5, 0.5, 0.4 ps
     - ``scan_out[3]`` rise, 4.5648 and 4.5651 ns
   * - ``smp``
     - 2
     - 0.3, 0.3, 0.2 ps
     - ``smp_ready`` rise, 2.2368 and 2.2372 ns
   * - ``tx``
     - 22
     - 0.3, 0.3, 0.2 ps
     - ``tx_ready`` rise, 4.0737 and 4.0736 ns

Before the change the 220 terms lay 21.9 to 55.5 ps above the block at slow, ``scan`` lowest.
The 316 setup and 304 hold terms match within 0.01 ps at each corner, and every term has a partner on the other side.
The port slacks beside signoff-reva-6 are the same as before the change, up to 6.729 ns apart at ``rst_core_n`` (slow), since they are still timed on func.sdc.

The check still fails.
The remaining terms lie below the block by up to 1.6 ps, at the same size in all three corners.
The model's tables come from the output buffer's Liberty table alone, which leaves out the delay of the external load through the block's own route from that buffer to the pin.
Over the 220 terms at slow the shortfall follows the route resistance times 0.010 pF with a correlation of 0.88 and a slope of 0.43, and ``axi_rdata[3]`` has the longest route at 352 ohm.
The shortfall grows with the load, so a parent with a larger load than the SDC's gets an optimistic model at these pins.
The 0.5 ps bound is left as it is, and the 64, 66 and 72 terms are the listed miss.

.. code-block:: text

   clock_to_output    220 terms, largest difference 0.0016 ns, 64 over 0.5 ps
   hold               304 terms, largest difference 0.0000 ns, 0 over 0.5 ps
   setup              316 terms, largest difference 0.0000 ns, 0 over 0.5 ps
   clock_to_output_rise   axi_rdata[3]             clk_ctrl  rise   3.5620   3.5636  -0.0016
   FAIL slow_1p08V_125C: 64 model terms off the block
   FAIL typ_1p20V_25C: 66 model terms off the block
   FAIL fast_1p32V_m40C: 72 model terms off the block

Commands
--------

Each command ran with ``VARIANT=reva VIEWS_BUILD=$PWD/build/views_helper/reva VIEWS_DIR=$PWD/build/views_helper/reva/committed VIEWS_THREADS=4``, one OpenROAD session at a time at ``-threads 4``.
The figures before the change came from the unchanged scripts with ``VIEWS_BUILD`` set to ``build/views_helper/before``.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make views-slow views-typ views-fast``
     - three models and SPEF files, 10,881 drivers without parasitics at each corner
     - 2 min 57 s
   * - ``make views-check SIGNOFF_TIMING=build/signoff/reva-6/timing/func``
     - fails on 64, 66 and 72 clock-to-output terms (above)
     - 6 min 49 s
   * - ``make views-abstract``
     - LEF check passed
     - 32 s
   * - ``make test-views``
     - three damaged LEF copies caught, and the moved term, the missing term and the doubled load in 156 clock-to-output terms caught
     - under 1 s

The self-test was also run at a 20 ps bound, where it missed the moved term and failed.
The figures of the first table under Cause come from ``report_checks`` in separate sessions on the slow SPEF, whose scripts stay in ``build/views_helper/probe/`` outside the repository.

Not checked
-----------

``views-sdc`` and ``views-commit`` were not run, and no model was timed in a parent netlist.
Whether a parent adds the model's output pin capacitance to its own load, as the comparison assumes, is open.
With the driving cells gone a parent's clock driver sees the model's clock pins, 0.1616 pF at ``clk_core`` and 0.1389 pF at ``clk_adc`` (slow), which was not looked at beyond reading it.
The input terms now assume an ideal edge at each data port, and the error for a parent's real slew was not measured.
