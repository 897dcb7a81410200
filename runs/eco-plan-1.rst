eco-plan-1: the release 1.1 patch on release 1.0's placed netlist
=================================================================

Before any routed database of release 1.0 was rebuilt, the patch was tried on revision A's placed database of the clean-checkout rebuild (``3_place.odb``, commit f286e39).
``make eco-plan`` wrote the edit list, a scratch session made the edits without placing the new cells, and the sign-off command's ``equiv`` and ``rtl`` checks compared the result with the resynthesised patched RTL (``make eco-synth``) and with the patched RTL.
The checks ran with a scratch configuration that includes the locked limits and ``signoff/unukalhai.common.toml`` and names these two files.

Resynthesis
-----------

The flow's own synthesis of the patched RTL gives 121,542 cells against release 1.0's 119,899, and the fan-in cones of 6,072 of the 10,152 flip-flops differ in structure, because the technology mapping runs on the flat design.
Only 33 of them differ in function: ``equiv`` between the unpatched placed netlist and the resynthesised netlist passed ports, outputs, clocks, resets and macros and failed on registers, 33 of 10,152 next states (``round_q[15:8]``, ``round_gray[7]``, ``next_q[15:8]``, ``round_count[15:0]``), in 63 s.
The ECO therefore keeps release 1.0's netlist and adds the patch beside it (eco/README.rst).

Proofs
------

.. list-table::
   :header-rows: 1

   * - netlist
     - equiv (against the resynthesis)
     - rtl (against the patched RTL)
   * - release 1.0, placed
     - FAIL, 33 registers, 63 s
     - not run
   * - release 1.0, placed, with the patch's 325 cells (reduction as a divider)
     - PASS, 6 of 6 items, 44 s
     - PASS, 6 of 6 items, 296 s
   * - release 1.0, placed, with the patch's 255 cells (reduction from digits, commit d6536a0)
     - PASS, 6 of 6 items, 38 s
     - PASS, 6 of 6 items, 370 s

Timing estimate
---------------

Placement parasitics at the slow corner, with ideal clocks and the new cells unplaced at the centre of their registers:

.. list-table::
   :header-rows: 1

   * - netlist
     - worst setup slack at the patched D pins
     - path
   * - release 1.0
     - +0.28 ns (``next_q[15]``)
     - synchronizer, ripple of 15 XOR gates, compare, select
   * - first patch, selects from release 1.0's next states
     - -2.10 ns (``round_count[3]``)
     - the same, then the patch's compare of ``next_d`` with ``next_q`` and a select that drives 16 loads
   * - patch with the first value below 32,768
     - -0.40 ns (``round_count[3]``)
     - release 1.0's path, then one ``sg13g2_a21o_1``
   * - patch as committed, first value 128 to 2,303 (design review E3)
     - -0.35 ns (``round_count[3]``)
     - the same

The clock-domain paths of the intake have 7.96 ns of setup slack, and every hold slack is above +0.20 ns.
The remaining miss is release 1.0's own late path plus one gate, which the routed database's sizing and, where needed, the closure ECO's rounds address.

These estimates stack the new cells on one point, so they leave out the wires that legalisation adds. The first routed run, eco-reva-1, found the first value's path 14.6 ns late, where this estimate had not ranked it among the worst.

Fanout check of the plan
------------------------

From commit 413c238 the plan counts every net's inputs after its edits: a new net over the kit's limit of eight is split through buffers, and a net of release 1.0 over it stops the plan.
The check was run once on a bad input: the plan of 413c238 with its hooks set back to the true outputs of ``round_count`` and ``next_q`` (as eco-reva-4's patch read them), on revision A's release 1.0 database and the patch mapping of 2e13115.
It stopped as it should, where signoff-eco-reva-1 had found ``round_count[1]`` and twelve other flip-flop outputs of release 1.0 among its 18 pins over the limit:

.. code-block:: text

   ECO PLAN FAIL: eco_round_counter: release 1.0's net round_count\[1\] would drive 10 inputs

The committed patch reads those registers at their flip-flops' inverted outputs, and its plan passes on both revisions (runs/eco-reva-1.rst, runs/eco-revb-1.rst).
