Revision A, detailed route with the pin-side move
=================================================

``make route`` on eight threads from reva-grt-3, with ``flow/pre_route.tcl`` (15 cells moved to the pin side of their memory, new global routes for their nets, no guide on TopMetal1) and ``flow/eco_route.tcl`` after the router.

Violations by round of the first router run:

.. code-block:: text

   round        0      1      2     3    5    10   20   30   40   50   60
   violations 44470  20188  18458  1207  216   36   21   16    8    4    4

The run ended in round 60 (rounds 61 to 64 skipped) after 6,644 s, with 4 Metal5 shorts.
The flow's antenna loop then repaired and routed again three times:

.. code-block:: text

   round of repair   antenna violations   diodes   violations after the router
   1                 89                   181      8
   2                 8                    19       8 to 14
   3                 3                    3        10
   after             0 (check_antennas)

The router stage took 3 h 12 min (583% CPU on eight threads); 6.9 GB peak.
``flow/eco_route.tcl`` read 10 violations on 4 nets (``VDD`` and three signal nets) and moved nothing, since none of the signal nets reaches a memory pin.

The 10 remaining markers are shorts with ``VDD``, all at the north (pin) edge of FFT buffer 1, y 218.3 to 220.6 um:

.. code-block:: text

   net          markers  layers
   net16945     8        Metal5 (4), Metal4 (4, two places)
   net10490     1        Metal5
   net20202     1        Metal5

The Metal5 markers lie on the memory grid's top ``VDD`` strap over FFT buffer 1 (y 218.78 to 220.62 um, the strap that ``-grid_over_boundary`` puts at the memory's edge); the Metal4 ones on the memory's own ``VDD!`` pins, which reach its pin edge.
The three signal nets are not memory pin nets. ``net10490`` and ``net20202`` join cells in the 80 um channel between the two FFT buffers (y 130 to 150 um) to cells north of FFT buffer 1; ``net16945`` runs east along the edge from x 2030 to 2200 um.
Global routing ran their Metal5 segments in the grid-cell row y 216.0 to 223.2 um, which straddles the memory's north edge (220.06 um), and dropped them to Metal4 in that row, where the memory's supply pins and the edge strap leave almost no room.

The sign-off run (signoff-reva-1) runs the router's checker afresh on the final database and finds no marker (``routing`` passes, ``routing/violations.txt`` is empty), and its LVS finds no short.
So the 10 markers are the router's own view; whether they are real metal against ``VDD`` was not settled beyond those two checks and the DRC deck's result in signoff-reva-1.

Cause, if they are real, and fix, not yet made (a floorplan change, so a new placement):

- put each memory's pin edge on a global-routing cell boundary (FFT buffer 1's north edge is 3.14 um short of the boundary at 223.2 um), or reduce Metal4 and Metal5 in the row that straddles it;
- keep the memory grid's Metal5 straps off the edge (offset of the upright grid), or end ``-grid_over_boundary`` there;
- keep logic that talks to the area north of FFT buffer 1 out of the channel south of it.
