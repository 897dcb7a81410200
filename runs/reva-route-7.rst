Revision A, routed run 7: closure ECO on the extracted values
==============================================================

Run reva-route-6's repaired database taken through the closure ECO (``flow/route_eco.tcl``, commit 7e41e42), then through the fill, final report and GDS steps.
It ran in ``build/reva7`` with the flow's own ``do-`` targets, ``ROUTE_REPAIR_PASSES=0`` and ``ROUTE_REPAIR_INPUT`` naming a copy of reva-route-6's ``5_3_fillcell.odb``, on eight threads; placement, tree, global and detailed route are reva-route-6's.
The folder became ``build/reva`` for the sign-off run, and reva-route-6 moved to ``build/reva6``.

Cause
-----

The repair after routing planned its edits on placement estimates for every net of a cell that it sized, and its routed result came out 0.26 to 0.48 ns below the plan (reva-route-5, reva-route-6).
The ECO plans on the routed database with its wires: a swap of master leaves each net's extracted values in place, so only the nets of new cells go unextracted.
signoff-reva-6 left three classes open, each with one cause:

.. list-table::
   :header-rows: 1

   * - class
     - signoff-reva-6
     - cause
   * - setup, slow corner
     - -0.173 ns, 10 endpoints
     - ``fanout45821`` (``sg13g2_buf_1``) driving 101 fF over 240 um on the trainer's multiplier path; a chain of ``sg13g2_buf_1`` fanout buffers on the window-to-weight path
   * - clock-pin slew, typical corner
     - 27 pins over 150 ps
     - eight leaf nets whose buffer was legalised above tap 0 or tap 1 and whose registers lie below it, reached round the memory through 1,048 to 1,703 um of wire
   * - port register skew
     - ``u_ring_2.b_din_q[4]`` 0.542 ns after the mean
     - the head of scan chain 5 on a leaf whose parent net runs 537 um across the ring stack

Rounds
------

The first round was made before the hold step existed, the second with it.

.. code-block:: text

   eco round 1 from 5_2_route_start.odb
   before  slow setup WNS  -0.173 TNS    -1.081  hold WNS   0.100 TNS    0.000
   before  fast setup WNS   3.046 TNS     0.000  hold WNS   0.042 TNS    0.000
   before  clock misses 28
   eco: fanout45818 sg13g2_buf_1 to sg13g2_buf_8, endpoints' sum -1.115 to -0.986 ns
   eco: 13 cells sized, worst setup 0.108 ns at the slow corner
   eco: u_front.u_ring_2.b_din_q[4]$_DFFE_PP_ clocked 0.542 ns after the mean of clk_core (limit 0.500) moves from clknet_leaf_305_clk_core_regs to clknet_8_85_0_clk_core_regs
   eco: 8 clock nets with pins over 0.160 ns (worst 0.397 ns), 8 buffers added
   made: 39 edits, 21 cells new or resized, 46 nets routed again
   after   slow setup WNS   0.120 TNS     0.000  hold WNS   0.100 TNS    0.000
   after   fast setup WNS   3.048 TNS     0.000  hold WNS  -0.034 TNS   -0.034

The plan's setup (+0.108 ns) and the routed result (+0.120 ns) now agree within 12 ps.
The new tree buffer under tap 0 clocked the trainer's product registers 0.26 ns later at the fast corner, and the scan path ``product_q[14]`` to ``product_q[55]`` missed hold by 0.034 ns.
The hold step puts a delay cell ahead of each endpoint under the flow's 0.05 ns margin; its candidates are listed before the clock edits, with 0.3 ns of room, because this OpenSTA crashed walking a path after an edit made through odb.

.. code-block:: text

   eco round 2 from 5_2_route_start1.odb
   eco: 19 of 19 endpoints under 0.050 ns of hold given a delay cell
   made: 57 edits, 19 cells new or resized, 38 nets routed again
   after   slow setup WNS   0.120 TNS     0.000  hold WNS   0.100 TNS    0.000
   after   fast setup WNS   3.049 TNS     0.000  hold WNS   0.047 TNS    0.000
   after   slew violations 0, capacitance violations 0
   after   clock misses 0

Each round took about 12 minutes: a minute to plan, 4.5 minutes of detailed routing in the make session, and the extraction of the measure session.
In the committed flow both kinds of edit fall into the first round, and the second round finds what remains.
That order has run only in the clean-checkout run of ``make signoff-reva``.

Final stages and sign-off
-------------------------

The fill, final report and GDS took 12 minutes on eight threads.
The project's checks passed on ``6_final.odb``: floorplan (240 checks, 50.04%), the four-state reset check, scan shift through 8 chains, and the clock tree check.
``make views`` rebuilt the committed views from this database.

signoff-reva-7 (``build/signoff/reva-7``, 27 min on eight threads, beside the clean-checkout run) ended in SIGNOFF FAIL with 30 checks passed and one failed, ``record``: ``runs/signoff.csv`` still held signoff-reva-6's setup figure.

.. code-block:: text

   fail setup_slack_ns: 0.12027, recorded as -0.17256 (within 0.17)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-reva-6
     - signoff-reva-7
   * - setup, slow corner
     - -0.173 ns, 10 endpoints
     - +0.120 ns (``u_window.target[0]`` to ``u_bridge.bridge_rdata[24]``)
   * - setup, typical and fast
     - +2.045 ns, +3.038 ns
     - +2.043 ns, +3.041 ns
   * - hold, slow, typical and fast
     - +0.100, +0.069, +0.042 ns
     - +0.100, +0.082, +0.047 ns
   * - clock-pin slew, typical
     - 326.3 ps, 27 pins over 150 ps
     - 118.4 ps, none over
   * - port register skew, ``clk_core`` slow
     - 0.542 ns
     - 0.408 ns
   * - power, IR drop
     - 107.66 mW, 2.7 mV
     - 107.73 mW, 2.73 mV
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

Every other check passed as in signoff-reva-6, among them electrical (19 of 19), gatesim (24 of 24), mutants (28 of 30, 18 of 20), coverage (99.7%, 97.4%) and the die-area goal.

What was not checked
--------------------

The clock-slew stand-in is the slow corner's slew at 160 ps, against sign-off's 150 ps at the typical corner (the slow corner read 1.22 times the typical one on ``product_q[51]``).
The port registers of the ECO are those that a port reaches through buffers and inverters only (119 registers); sign-off's own list is longer, and a register that sign-off counts and the ECO does not would be left.
