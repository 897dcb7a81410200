Both revisions, placement with the pins inside the die
======================================================

Both revisions again from the floorplan of the first netlist, after the fixes of reva-grt-1: pins inside the die, Metal5 straps on every fourth pair of pins over rotated memories, and layer adjustments of 0.5, 0.35, 0.15 and 0.15.

The floorplan check passed all items on both (240 on revision A, 241 on revision B, among them pins inside the die and revision B's pins against revision A's).
The grid check passed on both, so every memory still reaches the grid with half the straps.

.. list-table::
   :header-rows: 1

   * - revision, clock
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - A, ``clk_core``
     - -3.237 ns
     - -3771.3 ns
     - 2717
     - -0.675 ns
   * - A, ``clk_ctrl``
     - 1.052 ns
     - 0
     - 0
     - 0.371 ns
   * - A, ``clk_adc``
     - 7.820 ns
     - 0
     - 0
     - -0.465 ns
   * - B, ``clk_core``
     - -4.675 ns
     - -5496.2 ns
     - 3084
     - -0.671 ns
   * - B, ``clk_ctrl``
     - 2.023 ns
     - 0
     - 0
     - 0.373 ns
   * - B, ``clk_adc``
     - 8.177 ns
     - 0
     - 0
     - -0.512 ns

Diagnosis
---------

The pin move changed the placement, and the setup repair ended between -2.8 and -4.7 ns over these runs, taking 112 to 549 s before it gave up.
In every run the worst endpoints are the same RTL paths, led by the memory window path from ``u_control.u_slave.bridge_write`` into the wrappers (-4.68 ns to ``u_front.u_ring_4.b_addr_q[1]`` in revision B, -3.24 ns to ``u_back.u_weight_1.mask_q[62]`` in revision A), then the equalizer lanes, the echo canceller, the FFT, the tone FIFO and the trainer.
The spread between runs shows that the placed slack is set by these paths, not by the outline.
