Cell area
~~~~~~~~~

Lane count
^^^^^^^^^^

``LANES`` was set from the first synthesis of the whole design, which was run at every allowed value (runs/lanes-sizing.rst).
Logic cells leave out the ABC buffers, the tie cells and the macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - logic cells
     - flip-flops
   * - 4
     - 67,971
     - 9,465
   * - 5
     - 69,673
     - 9,647
   * - 6
     - 71,899
     - 9,829

Every value lies above the estimate of 33,000 cells, so the planned four lanes, the value nearest the estimate, are kept.
The estimate left out the registered partial products that every multiply needs at 117.5 MHz at the slow corner, the per-line scheduler state and the carry-save datapaths.
The count stays within 1.5 times the planned 66,000 cells of the sign-off limits.
With the speed script of ABC that synthesis now uses, four lanes give 58,375 logic cells (runs/reva-place-abc.rst).

Outline area
^^^^^^^^^^^^

The outline is sized from the standard-cell area that is placed, which differs from the synthesized netlist in four ways.
The buffers that ABC inserts are removed before the floorplan.
Every flip-flop becomes a scan flip-flop (``sg13g2_sdfrbp_1``, 68.95 um\ :sup:`2`).
Tie fanout repair gives every tied pin its own tie cell (7.26 um\ :sup:`2`), and most of them are the reset pins of registers without a reset.
The placer buffers every data port.
The outline step of the flow applies these four changes to the synthesized netlist, sums the area and derives the outline from it (see Floorplan).

.. list-table::
   :header-rows: 1

   * - quantity
     - revision A
   * - synthesized cells, with ABC buffers
     - 137,361
   * - ABC buffers removed
     - 69,538
   * - cells after removal, macros included
     - 67,823
   * - flip-flops, all scan
     - 9,465
   * - tied pins
     - 9,388
   * - buffered data ports
     - 274
   * - standard-cell area for the outline
     - 1,264,321 um\ :sup:`2`
   * - macro area
     - 1,880,707 um\ :sup:`2`

Flip-flops take 652,600 um\ :sup:`2`, that is 52% of the standard-cell area, so the utilization target is reached with a large share of sequential cells.
The tree, timing repair and fill come on top of the figures above and are not part of the utilization.
