Revision B, clock tree and global route
=======================================

``make VARIANT=revb grt`` on six threads from the revb-place-4 placement, with ``flow/grt_layers.tcl`` (TopMetal1 at zero capacity in the router's range).

Clock trees (``make VARIANT=revb clock-tree STAGE=4_cts``, slow corner, placement parasitics):

.. code-block:: text

   clock      sinks  buffers  min ns  max ns mean ns skew ns   slew ns
   clk_core    9356     1688   2.684   3.284   2.942   0.600     0.474
   clk_ctrl     492       91   0.620   0.755   0.742   0.134     0.058
   clk_adc      230       60   1.272   1.557   1.433   0.286     0.298
   CLOCK TREE PASS

The tree stage's hold repair found 7,797 endpoints and inserted 2,009 hold buffers (+1.2% area), most of them on paths between ``clk_ctrl`` and ``clk_core``, whose trees differ by about 2.2 ns.
Setup repair there ended at -0.335 ns (10 endpoints).

Global route:

.. code-block:: text

   Metal2          429079        214981           50.10%             0 /  0 /  0
   Metal3          603380        315207           52.24%             0 /  0 /  0
   Metal4          648604        127149           19.60%             0 /  0 /  0
   Metal5         1115503        173730           15.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7621588 um

No overflow.
After repair at global route: setup -1.158 ns (``u_fft.split_im[15]``, 21 endpoints), hold -0.043 ns (one scan input of ring 2 left), 724 antenna diodes in four rounds.
The stage took 1,192 s.

Detailed routing started twice (with and without ``flow/pre_route.tcl``, which moved 13 cells here) and was stopped both times, in round 3 (19,758 violations after round 2) and in round 8 (122 violations after round 7), to give the cores to revision A.
Revision B has no routed database.
