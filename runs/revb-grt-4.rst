Revision B, Metal3 reduction and the FFT channel
=================================================

Revision B's global route with Metal3 keeping more of its tracks, on the tree database of revb-grt-3 (100 um ring channel, same netlist), and a second try with a placement blockage in FFT buffer 0's pin channel.
Both ran on four to six threads in folders of their own (``build/revb_g4``, ``build/revb_p5``); revision A was not run again.

Routability
-----------

revb-grt-3 ended with about 260 grid cells over, all of them east-west: the intake channel under ring row 3 and the ring channel share 403 um of height, and the columns under the TopMetal1 strap pair at x 627 and 634 um are short in both.
``flow/grt_layers.tcl`` now gives Metal3 a reduction of 0.25 in revision B, where both revisions had 0.4 (commit eced124).

A first try set the lower reduction only over the band from tap 1 to ring row 1 with ``set_global_routing_region_adjustment``.
That wrapped the capacity of every grid cell over a memory in the band, where it is zero, to 65,525 tracks (``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65525``), so the router could have crossed the rings freely; it was stopped before its result was used.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal3     Horizontal     786501        562126          28.53%

   [INFO GRT-0102] Start extra iteration 17/30
   Metal2          299912        179325           59.79%             0 /  0 /  0
   Metal3          562126        321252           57.15%             0 /  0 /  0
   Total          2285962        856870           37.48%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:10

Global routing converged after 17 extra rounds with no overflow, 7.81 m of wire.

Timing
------

The repair at global route then ended at -0.979 ns with 63 endpoints under the flow's margin, nearly all in the FFT's split stage, and 278 hold buffers.
Revision A's global route had +0.062 ns on the same netlist (reva-route-6).

.. code-block:: text

   -1.171 slack  u_back.u_fft.split_tone[0][55] to u_back.u_fft.split_re[15] (slow, global-route estimate)
    0.970 _218487_/X (sg13g2_mux2_2, 230 fF) at (2106, 149) um
    0.516 _218489_/Y (sg13g2_xnor2_1) at (2107, 278) um

The echo columns hang from the north edge, so in revision B the band between FFT buffer 1 and the previous-tone memories is 187 um high, against 274 um in revision A.
The FFT's logic spilled into the 83 um pin channel between FFT buffers 0 and 1, and ``_218487_`` there reaches its loads above FFT buffer 1 round the buffer's 785 um.

A soft blockage over that channel, leaving a 40 um strip along FFT buffer 0's pin edge, was tried for revision B (``build/revb_p5``, from the floorplan).
The multiplexer then stood in the band at (1993, 301) um, but the split stage's registers drove loads 880 um away across the band, the tree stage's repair ended at -0.167 ns, and global routing stopped after 30 extra rounds with one track over on Metal4:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:clknet_8_93_0_clk_core_regs
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (295.2000, 849.6000) - (302.4000, 856.8000) on Layer -

That grid cell straddles ring row 3's south edge at y 852.31 um.
The blockage was taken back; revision B keeps the Metal3 change only.

A placement density target of 0.68 instead of 0.60 (``PLACE_DENSITY`` on the command line, ``build/revb_p6``) gave a global placement bit for bit equal to the one at 0.60 (``3_3_place_gp.odb`` and ``4_cts.odb`` with the same checksums), so the routability-driven placement set its own target, and the global route repeated revb_g4's to the last track.
Placement without the routability mode (``GPL_ROUTABILITY_DRIVEN=0``, ``build/revb_p7``) ended the placement repair at -0.038 ns and the tree stage's at -0.440 ns, and its global route had not converged after 30 extra rounds and started a second set, where it was stopped.

What is open
------------

Revision B routes globally but misses setup by about 1 ns at global route, in the FFT's split stage, which has less room under the echo columns than in revision A.
No detailed route was started, since timing is far from met.
The blockage try's timing at global route was not measured. No revision B views, routed pin comparison or sign-off run exist.
