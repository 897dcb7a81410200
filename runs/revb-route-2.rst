Revision B, the repair after routing
====================================

revb-route-1's repair after routing (``build/expK``) had not ended when its record was written.
This record follows the same repair from the same routed database, ``5_2_route.odb`` of revb-route-1, and the flow changes that it led to: commits 52a05f6, 18f0b38 and 319cfa7.

Where the repair's route stuck
------------------------------

The repair's route was run again from the same database and plan, with the router's report written after every round (12 threads, same figures round by round as in revb-route-1).
Its violations gathered in two places, round by round:

.. list-table:: Router violations of the repair's route, by 50 um square (lower-left corner)
   :header-rows: 1

   * - round
     - violations
     - most
   * - 3
     - 655
     - 255 at (1900, 350) and (1900, 400), 188 at (750, 550) and (800, 550)
   * - 5
     - 570
     - 254 at (1900, 350) and (1900, 400), 185 at (750, 500) and (750, 550)
   * - 8
     - 365
     - 216 at (1950, 400), 55 at (750, 500) and (750, 550)

The square at (1950, 400) um holds the south-west corner of previous-spectrum buffer 2 (``u_back.u_prev_2``, x 1959.66 to 2151.00 um, y 410.50 to 827.14 um).
Its pins run down its west edge to y 413.79 um, and a ``VDD`` stripe of its Metal5 grid crosses it at y 414.76 to 417.57 um.
The same square was the most crowded in the main route (61 of its 92 violations in the report of round 10), and one worker there made most rounds of the repair's route single-threaded: from round 4 to round 17 the processor time of a round equalled its elapsed time, 2 to 8 min each.

From round 32 on the one violation left was a Metal5 short between that ``VDD`` stripe and ``u_back.u_prev_2.din_q[18]``, a scan connection from the register ``din_q[18]`` west of the memory (x 1924, y 442 um) to the scan input of ``rd_data[22]`` under it (x 2083, y 401 um).
In the main route that net ran down the memory's west side on Metal2 and east along y 394 um on Metal3, in the rows just under the memory; in the repair's route it crossed into the memory's edge on Metal5.

Flow changes
------------

Commit 52a05f6 stops the repair's router after 40 rounds and routes again the nets of the violations left, with the signal nets of every cell within 5 um of them, up to three times.
A pass whose router leaves a violation writes no database and is not kept.
On expK the first such round routed 163 nets again: 1,066 violations in its first round and 2 after 40, both the same short of ``din_q[18]`` with the ``VDD`` stripe; the second round was stopped.

Commit 18f0b38 routes every signal and clock net of revision B again after the repair's edits, from the global routes in the database, with the main route's 64 rounds.
The main route had reached no violation from scratch on the database before the repair.
Destroying the wires while the incremental global route was open made the global router route every net again, without the flow's layer reductions, and it stopped on congestion (GRT-0232); commit 319cfa7 destroys them after the incremental global route closes.
The closure ECO's rounds and revision A's repair still route only the nets they change.

Clean checkout
--------------

A clean-checkout run of ``make signoff-revb`` at commit 52a05f6 on eight threads matched expK (four threads to global route, twelve after) figure for figure: the repair at global route (-0.198 ns, 27 endpoints), every round's violation count of the main route, the repair's figures before and planned, and its edits file byte for byte.
It was stopped in the repair's route when commit 18f0b38 replaced the fallback.

Full route after the repair
---------------------------

``make VARIANT=revb WORK=build/expL NUM_CORES=10 repair-route`` at commit 319cfa7, from a copy of expK's databases, made the same plan (85 cells sized, 275 new, 686 nets with changed pins) and then routed every signal and clock net again.

.. list-table:: Router violations by round, main route (revb-route-1) and the full route after the repair (expL)
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - main route
     - 37,701
     - 13,025
     - 12,218
     - 852
     - 296
     - 230
     - 168
     - 156
     - 154
     - 149
     - 92
     - 82
   * - after the repair
     - 39,074
     - 14,024
     - 12,079
     - 1,057
     - 543
     - 417
     - 363
     - 310
     - 283
     - 257
     - 179
     - 167

From round 5 on the full route too ran on one worker most of the time (processor time at most 1.5 times the elapsed time); round 11 took 16 min 39 s.
It went on 106, 106, 104, 101, 71, 85, 27, 9, 8, 8, 2, 2, 2, 2, 2 and reached no violation in round 27.
Three antenna rounds followed (52, 5 and 0 nets), each with a detailed route that ended with no violation.
The repair's routing session took 2 h 25 min on ten threads, and routed 83,665 nets again with 613,084 vias.

.. list-table:: Repair after routing on expL, the repair's own measure (``reports/5_2_route_repair.rpt``), extracted
   :header-rows: 1

   * - figure
     - before (revb-route-1's route)
     - planned
     - after the repair
   * - setup, slow
     - -0.832 ns, TNS -45.422 ns
     - +0.324 ns
     - -0.462 ns, TNS -6.230 ns
   * - hold, slow and fast
     - +0.062 ns, -0.113 ns
     - +0.096 ns, +0.050 ns
     - +0.074 ns, +0.016 ns
   * - slew and capacitance misses
     - 0 and 2
     - 0 and 0
     - 10 and 3

The repair came out 0.79 ns below its plan, which it made on placement estimates for the nets it changed (the weakness the README lists for revision A, where it was 0.26 to 0.48 ns), and it is kept, being better than the routed database.
The closure ECO's first round then planned -0.183 ns (31 cells sized, 10 clock buffers, 51 hold delay cells) with the slew and capacitance misses unchanged.
It routed 192 nets again and measured worse than its input: setup -0.336 ns at the slow corner, but hold -0.065 ns slow and -0.159 ns fast, 28 slew and 4 capacitance misses and 2 clock misses.
The flow therefore kept the repaired database of pass 1 and ran no second round (``kept: the repaired database of pass 1``).
Revision B therefore has no database that meets setup, and no GDS, views or sign-off run.

Cause
-----

Both the repair's incremental route and the full route stall in the same place as the main route's slowest rounds: the rows under and west of previous-spectrum buffer 2's south-west corner.
Revision B's echo columns stand 87 um lower than revision A's, so the band between FFT buffer 1 (top at y 223.2 um) and the previous-spectrum row (bottom at y 410.5 um) is 187 um high, against 274 um in revision A, and it holds the FFT's and the previous-spectrum buffers' logic.
Standard-cell area, clipped to 20 um squares, in x 1800 to 1880 um and y 300 to 420 um, west of the corner (``openroad -python scripts/cell_density.py DB 1800 300 2160 480 20 --mean 1800 300 1880 420``):

.. list-table::
   :header-rows: 1

   * - database
     - revision B (expK)
     - revision A (reva-route-8), same squares
   * - ``3_3_place_gp.odb``, global placement (density target 60%)
     - 71.9%
     - 61.1%
   * - ``3_5_place_dp.odb``, after the placement repair
     - 79.7%
     - 66.5%
   * - ``5_2_route.odb``, after the tree, the repair at global route and the detailed route
     - 88.3%
     - 74.8%

The squares are the same in both revisions, since the FFT buffers and the band's floor stay where they are; in revision A the previous-spectrum row starts 87 um higher, at y 497.44 um.

Across the band, at y 300 to 360 um and x 1800 to 2160 um, most squares of the routed database hold 75 to 99% cells; in the squares at y 400 um under the memory's edge, 7 to 21%.
The global route reports no overflow there, so the crowding shows only in the detailed route.

What is open
------------

- Setup after the repair (-0.462 ns), 10 slew and 3 capacitance misses, and with them revision B's GDS, views and sign-off run.
- Why the closure ECO's first round lost 0.175 ns of fast hold where it planned +0.050 ns: not looked at.
- A fix at placement for the band under the previous-spectrum row (a lower local density there, judged at placement by the squares above and by the detailed route's time): not tried.
- The clean-checkout run of ``make signoff-revb`` at commit 319cfa7 was started and stopped in its main route, since it could not end within the session.
