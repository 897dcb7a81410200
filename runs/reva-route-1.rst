Revision A, first detailed route (stopped)
==========================================

``make route`` on eight threads from reva-grt-3, with ``flow/drt_layers.tcl`` before detailed routing and no other hook.

Violations by round (``5_route_drc.rpt-N.rpt`` and the log):

.. code-block:: text

   round        0      1      2     9    15    25    46
   violations 45173  19580  17753  100    22    33    17

Round 2 was mostly Metal2: 6,353 spacing and 9,033 short markers, spread over the core; round 9 had 100 left.
From round 15 to round 46 between 17 and 33 stayed, every one at the north (pin) edge of FFT buffer 1 (y 211 to 220 um):
Metal4 shorts of signal nets with the memory's ``VDD!`` and ``VSS!`` pins, which reach its pin edge on Metal4 every 5.62 um, and Metal5 shorts between those signal nets.
The 11 nets named there come from hold buffers (``hold21050``, ``hold21123``, ``hold21274``, ``hold21282``), wire buffers and one fanout buffer at y 145 to 148 um, in the 80 um channel between the two FFT buffers, south of FFT buffer 1, and go to its pins on its north edge.
Each of them crosses the memory on Metal5 and has to come down to its Metal2 pin within its Metal4 supply pins.

The run was stopped in round 46 of 64: after the router the flow repairs antennas and runs the router again up to five times, and each of those runs would meet the same stubborn markers.

What changed for reva-route-2:

- ``flow/pre_route.tcl`` (``PRE_DETAIL_ROUTE_TCL``) moves each standard cell on a memory pin's net that lies within the memory's span and at most 100 um behind it, seen from the pin, to 12 um outside that pin; clock nets stay. Only the moved cells are legalised, and their nets get new global routes. On ``5_1_grt.odb`` of reva-grt-3 it moves 15 cells: 10 of FFT buffer 1 (the buffers above), 2 wire buffers behind ring 3 and 3 behind tap 1. Then it runs ``flow/drt_layers.tcl``.
- ``flow/eco_route.tcl`` (``POST_DETAIL_ROUTE_TCL``) does the same at any distance for the nets in the router's final violation report, removes the moved cells' wires and routes again. With no violation it changes nothing. It fails on a report line or source it cannot read.
