Lane count from the first full synthesis
========================================

The whole design was synthesized with the flow's own synthesis step at each allowed value of ``LANES``, in the same session and from the same RTL (commit ae72f04 with the control changes of the next commit), with the ABC buffers still in the netlist.
Logic cells leave out the ABC buffers, the tie cells and the 16 macros, as the sign-off size check does.

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk VERILOG_TOP_PARAMS="LANES 5" synth

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells in the netlist
     - ABC buffers
     - flip-flops
     - logic cells
   * - 4
     - 137,933
     - 69,944
     - 9,465
     - 67,971
   * - 5
     - 141,189
     - 71,498
     - 9,647
     - 69,673
   * - 6
     - 145,716
     - 73,799
     - 9,831
     - 71,899

Each lane adds about 1,900 logic cells and 180 flip-flops.
Every value lies above the estimate of 33,000 cells, so four lanes, the planned value and the one nearest the estimate, are kept.
The estimate was low because every product is built from registered partial products for 117.5 MHz at the slow corner, and because the per-line state of the scheduler, the echo canceller's operand queue and the trainer's carry-save datapath are flip-flops.
The count stays within the sign-off limit of 1.5 times the planned 66,000 cells.
