Revision A, routed run 6: tree nets split at the ring stack
===========================================================

The placement of reva-route-5 (same netlist and flow, identical ``3_place.odb``) taken on through a tree stage that splits tree nets whose loads lie on both sides of a memory stack (commit e0e4d3f), and the repair after routing of commit 017eac1 (one pass, plan aimed at +0.3 ns, electrical fixes).
It ran in ``build/reva6`` with ``make VARIANT=reva WORK=build/reva6`` for the tree and global route, and with the flow's own ``do-`` targets after that, because an edit of ``flow/macros.tcl`` for revision B would otherwise have restarted the flow from the floorplan.
Such a restart did happen once and was stopped; it had rebuilt the placement and the tree bit for bit (``3_place.odb`` and ``4_1_cts.odb`` with the same checksums), so the global route of the first try stands.
The folder became ``build/reva`` for the sign-off run.

Clock tree
----------

``flow/post_cts.tcl`` split 42 tree nets and moved 113 tree buffers beside their loads.
On the tree's database the register clock nets now reach at most 577 um from their driver, against 1,146 um in reva-route-5:

.. code-block:: text

   reva-route-5  far 1146  loads 5  clknet_8_255_0_clk_core_regs  driver (1944,582)  load centre (2359,1012)
                 far 1006  loads 5  clknet_8_55_0_clk_core_regs   driver (960,892)   load centre (1265,1312)
   reva-route-6  far  577  loads 5  clknet_8_97_0_clk_core_regs   driver (592,559)   load centre (599,351)
                 far  549  loads 5  clknet_4_9_0_clk_adc          driver (904,873)   load centre (1005,976)

The split leaves a long wire into one buffer input, which the clock-pin slew limit does not judge.
The tree stage's repair ended at +0.096 ns setup, and hold was met with 831 hold buffers (882 in reva-route-5).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup (slow)
     - other figures
     - time
   * - clock tree
     - +0.096 ns after its repair
     - 42 nets split, 113 buffers moved, ``clk_ctrl`` 0.099 ns ahead after its root chain
     - 4 min
   * - global route
     - +0.062 ns after its repair
     - no overflow after 18 extra rounds, 7.90 m of wire, hold +0.050 ns
     - 21 min on six threads
   * - detailed route
     - -0.572 ns extracted, TNS -5.65 ns
     - 0 router markers; hold -0.038 ns fast; 1 slew and 4 capacitance misses
     - 61 min on eight threads
   * - repair after routing (one pass, eleven threads)
     - -0.572 ns before, +0.308 ns planned, -0.173 ns after (TNS -1.08 ns)
     - 629 edits, 226 cells new or resized, 537 nets routed again; hold +0.100 ns slow and +0.042 ns fast after; no slew or load miss (3 nets fixed by the electrical step)
     - 28 min

The plan reached its +0.3 ns aim, and the routed result came out 0.48 ns below it, a larger gap than in reva-route-5 (0.26 ns), so aiming higher bought about 0.2 ns of the 0.4 ns it asked for.
The worst path after the repair is in the trainer's multiplier, ``u_trainer.u_mac.operand_b_q[7]`` to ``product_q[107]``, with weak cells driving 74 to 153 fF (``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_nor2_2``) and its launch clock 0.41 ns later than its capture clock, 0.21 ns of which comes back as reconvergence pessimism:

.. code-block:: text

   3.001  operand_b_q[7]/CLK (launch clock network delay)
   0.951  _191042_/Y (sg13g2_o21ai_1, 74 fF)
   1.180  _191101_/Y (sg13g2_nor2_2, 153 fF)
   2.587  product_q[107]/CLK (capture clock network delay)
   -0.173 slack (VIOLATED)

The next endpoints lie at -0.164 to -0.105 ns.
