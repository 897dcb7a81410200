Revision A, routed run 4: layer values fitted to extraction
===========================================================

The netlist of reva-route-3, placed again from the floorplan with ``LAYER_PARASITICS_FILE = flow/layer_rc.tcl`` (runs/correlation-1.rst) for every estimate, the repair after routing scaled to sign-off's extraction (``ROUTE_EXTRACT_SCALE``) and keeping the flow's cell restrictions, and legalisation allowed to move a cell 600 um.
Flow of commit d3dec10 (its flow files were in the working tree when each stage started), run in ``/var/cache/unukalhai/reva_rc`` with the project's targets (``make VARIANT=reva WORK=... place cts grt route``), five threads up to global route and twelve after.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup (slow), before and after its repair
     - other figures
     - time
   * - placement (ideal clocks)
     - -0.656 ns, 81 endpoints, after repair (reva-route-3: +0.003 ns on the platform's values)
     - 50.06% utilization, 240 floorplan checks passed; the first try stopped in legalisation (a read register of tap 0 in the keep-out, 420 um from a free row), which the 600 um limit cleared
     - 6 min
   * - clock tree
     - -1.309 ns (584) to -0.323 ns (2)
     - hold +0.050 ns with 670 hold buffers; ``clk_ctrl`` 2.108 ns ahead before its root chain, 0.095 ns after
     - 3 min
   * - global route
     - -3.145 ns (880) to -0.582 ns (790)
     - no overflow, 7.83 m of wire, 118 chained rebuffer cells removed before it, 716 diodes
     - 35 min, most of it the setup repair
   * - detailed route
     - not timed
     - 0 router markers after its own rounds and the antenna rounds
     - 45 min on twelve threads

Estimate against extraction
---------------------------

On the fitted values the routed database, extracted as sign-off extracts it, is close to what global routing estimated, where reva-route-3 was 2.2 ns apart:

.. code-block:: text

   global route, after repair:  -0.582 ns, TNS -181.4 ns
   routed, extracted (before the repair after routing):
   before  slow setup WNS  -0.847 TNS  -199.702  hold WNS   0.033 TNS    0.000
   before  fast setup WNS   2.929 TNS     0.000  hold WNS  -0.058 TNS   -0.139
   before  slew violations 0, capacitance violations 1

The slew and capacitance misses of reva-route-3 (150 and 98 pins at this point) are gone, because the repairs before routing now see the load of the long nets.
The setup misses that remain are the ones the repairs could not fix at any stage (790 endpoints at global route), led by the back end's window port and the FFT's multiplier operands.

Repair after routing
--------------------

The plan, on extraction scaled as sign-off's, brought setup to -0.580 ns (TNS -121.6 ns) and kept hold at +0.086 ns slow and +0.050 ns fast:

.. code-block:: text

   planned slow setup WNS  -0.580 TNS  -121.592  hold WNS   0.086 TNS    0.000
   planned fast setup WNS   2.929 TNS     0.000  hold WNS   0.050 TNS    0.000
   planned slew violations 0, capacitance violations 1

Made on the routed database, the plan's 1,932 edits (840 cells new or resized, 1,731 nets routed again) came out worse than the database they started from:

.. code-block:: text

   pass 1: 1932 edits, 840 cells new or resized, 1731 nets routed again
   after   slow setup WNS  -1.570 TNS  -208.489  hold WNS   0.086 TNS    0.000
   after   fast setup WNS   2.931 TNS     0.000  hold WNS   0.023 TNS    0.000
   after   slew violations 3, capacitance violations 5

The worst slack fell from -0.847 ns to -1.570 ns, 0.99 ns below the plan.
In reva-route-3 the same stage gained 1.19 ns with a 0.18 ns shortfall against its plan, so the stage helps where the routed design is far off and can hurt where it is near its plan's reach.
Which edits cost the time was not traced in this session: the candidates are the cells that legalisation moved (unlocked new and resized cells may move far from where the plan put them) and the nets routed again around the ones kept.
The stage needs to measure its result against the database it started from and keep the better one, and to legalise the plan's cells before it plans the next one.
No GDS and no sign-off run were made of this run; reva-route-3 and signoff-reva-3 stay the latest complete pair.

The worst path of the repaired database runs through 35 rebuffer cells in series, each a ``sg13g2_buf_1`` driving only the next (rebuffer53788 to rebuffer53824, 4.4 ns on an FFT path from ``u_fft.b_re[1]``), which the plan's own setup repair inserted.
Two tries removed such chains in the plan, after its setup repair, and repaired by sizing alone afterwards; neither plan was applied, because each planned worse than the database it started from:

.. list-table::
   :header-rows: 1

   * - chain rule in the plan
     - rebuffer cells removed
     - planned slow setup
   * - none (the applied plan above)
     - 0
     - -0.580 ns, TNS -121.6 ns
   * - every rebuffer cell that drives only another one
     - 179
     - -1.574 ns, TNS -556.1 ns
   * - four or more in series, each within 20 um of the next
     - 114
     - -1.502 ns, TNS -555.6 ns

So the chains carry part of the plan's gain in its own view, and the loss appears only once the changed nets are legalised and routed.
The flow keeps the applied form, and the cause stays open (README, known weaknesses).
