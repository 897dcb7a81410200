Revision B, the FFT channel and the intake column
=================================================

Revision B from synthesis to global routing, in folders of its own (``build/expA`` to ``build/expK``) on four threads each, to find why revb-grt-4 missed setup by 0.98 ns.
Revision A was not routed again, except for one try on a changed netlist that was taken back.

Cause
-----

In revb-grt-4 the worst paths ran back and forth across FFT buffer 1.
The FFT's logic lay in the band above the buffer and in the pin channel below it, between the two FFT buffers, and a net from one side to the other goes round the buffer's 785 um end, since the memory blocks Metal2 to Metal4.
One gate on ``split_re[15]`` spent 0.80 ns on such a net:

.. code-block:: text

   -1.171 slack  u_back.u_fft.split_tone[0][55] to u_back.u_fft.split_re[15] (slow, global route)
    3.873  fanout47308/X   (sg13g2_buf_16)   at (2061, 287) um
    4.040  _218487_/S      (sg13g2_mux2_2)   at (2103, 147) um
    4.842  _218487_/X
    4.977  _218489_/B      (sg13g2_xnor2_1)  at (2105, 276) um

The tree stage does not see these detours, because it estimates wires from placement: revb-grt-4 had +0.077 ns there and -2.488 ns before the repair at global route.
Revision A has the same split across the buffer, with 274 um above it instead of 187 um, and went from +0.096 ns at the tree to -1.267 ns before its repair at global route and +0.062 ns after it.

Fix
---

The blockage of revb-grt-4's try is now part of revision B's floorplan (``flow/macros.tcl``): FFT buffer 0's pin channel takes cells only in a 40 um strip along its pins.
The FFT's paths then stay in the band above FFT buffer 1.

With the blockage, global routing stayed one track over in a column of grid cells at x 633.6 to 640.8 um, in the intake channel under ring row 3.
That column lies under the TopMetal1 strap pair whose via stacks leave 24 or 25 east-west tracks a grid cell, and every east-west bus between tap 1, the trainer and the rest of the block crosses it (runs/revb-grt-3.rst).
Metal3 and Metal5 now keep more of their tracks in revision B (``flow/grt_layers.tcl``).

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: ... net:trn_tap_rdata[31] net:u_control.u_trainer.sum[11] ...
   	comment: capacity:25 usage:26 overflow:1
   	bbox = (633.6000, 640.8000) - (640.8000, 648.0000) on Layer -

Tries
-----

.. list-table::
   :header-rows: 1

   * - folder
     - netlist and outline
     - floorplan and reductions
     - tree stage
     - global route
   * - expA
     - signed-off netlist, 23 rows
     - blockage; ring rows 2 and 3 lowered 2.71 um onto a grid-cell edge; Metal3 0.25
     - -0.486 ns, split stage
     - 16 grid cells over after 60 rounds, under ring row 3 and tap 1
   * - expC
     - split-step change, outline sized from the netlist
     - blockage; Metal3 0.25
     - +0.047 ns
     - 66 grid cells over after 25 rounds, stopped
   * - expB
     - as expC
     - no blockage; Metal3 0.25
     - -0.252 ns
     - 1,255 grid cells over after 25 rounds, in the intake and FFT channels, stopped
   * - expH
     - split-step change, frozen outline, 22 rows
     - blockage; Metal3 0.25
     - -0.141 ns
     - 83 grid cells over after 25 rounds, not converging, stopped
   * - expI
     - as expH
     - blockage; Metal3 0.15
     - as expH
     - 3 grid cells over after 60 rounds
   * - expJ
     - as expH
     - blockage; Metal3 0.15, Metal5 0.05
     - as expH
     - no overflow; -0.561 ns after the repair (18 endpoints, ``sum_im``)
   * - expK
     - signed-off netlist, 23 rows
     - blockage; Metal3 0.15, Metal5 0.05
     - -0.167 ns
     - no overflow; -0.198 ns after the repair (27 endpoints, ``split_re``), +0.050 ns hold after 216 buffers

expK is the flow of commit 1ce3d68 and the start of revb-route-1.
Its pins equal revision A's (245 compared, 0 differing, utilization 55.11%).

The lowered ring rows of expA put the rows' pin edge exactly on a grid-cell edge, where the router then routed some nets across the memory in capacity-0 cells; the change was dropped.

The split-step change and the outline
-------------------------------------

A change to the FFT's split step (commit abaabb4) copied the sum of the tone's parity one cycle early, with the rounding half added, which took the 48-bit select and one carry chain out of the last cycle without changing a cycle or a result.
It moved revision B's tree stage from -0.486 ns (expA) to +0.047 ns (expC).
It also showed that ``flow/outline.tcl`` sized revision A's outline from each netlist: the 50 flip-flops it added made the die 3.36 by 3.78 um larger and the keep-out 431.04 um, so expB and expC ran on that wrong outline.
The outline is now frozen at revision A's signed-off numbers (commit e77e8bb), and revision A's floorplan from a changed netlist equals the signed-off one.

On the changed netlist revision A's own flow, from a clean checkout, ended the repair at global route at -1.379 ns (187 endpoints, ``b_re`` to ``multiplicand``), where the signed-off netlist had +0.062 ns.
The change was taken back (commit 791050a), so that revision A keeps its sign-off.

Taking out the rebuffer chains after the repair at global route on expJ (62 cells) made setup worse (-0.595 to -0.985 ns), and a repair after that ended at -0.619 ns, so the flow keeps them.

Boundary registers
------------------

``scripts/port_registers.py`` on expK's global-route database against reva-route-8's final database finds two east ports whose nearest register moved more than 100 um away from the pin: ``rx_re[0]`` (44.4 to 228.6 um) and ``rx_re[7]`` (69.8 to 184.6 um).
The west ports moved at most 3.8 um.
This is a global-route database, not a routed one.

What is open
------------

The FFT's datapath is the limit on both outlines: a four-operand sum of 24 bits, a 24-bit addition and selects in one 8.5 ns cycle, spread over 600 um along the FFT buffers' pins.
Revision B starts detailed routing at -0.198 ns, where revision A started at +0.062 ns and needed the repair after routing and two ECO rounds to reach +0.114 ns.
