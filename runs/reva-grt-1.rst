Revision A, first global route
==============================

The clock-tree database of reva-cts-1 through pin access and global routing, with layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5).
The run was stopped in its second round of congestion iterations, after 26 minutes.

.. code-block:: text

   [WARNING GRT-0036] Pin scan_out[0] is outside die area.
   Took 161 seconds: pin_access
   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       661080        224926          65.98%
   Metal3     Horizontal     820285        392837          52.11%
   Metal4     Vertical       673304        536842          20.27%
   Metal5     Horizontal     866098        708540          18.19%
   [INFO GRT-0101] Running extra iterations to remove overflow.

Diagnosis
---------

All 277 signal pins reached half their length past the die edge, because the pin script gave ``place_pin`` the edge itself as the centre of each pin.
Sign-off's routing check fails any pin that is not inside the die, and the floorplan check had no item for it.

The congestion report of iteration 25 lists 16,538 overflowing grid cells, 6,538 of them horizontal and 10,000 vertical.

.. list-table::
   :header-rows: 1

   * - area
     - horizontal
     - vertical
     - cause
   * - echo columns, x from 2000 um, y from 600 um
     - 5,310
     - 3,217
     - The buses of columns 1 and 2 cross columns 2 and 3 on Metal5 only, and the supply straps over rotated memories took a quarter of Metal5 there.
       Along the 100 um channel between columns 1 and 2, Metal2 and Metal4 carry the pins of four memories.
   * - intake channel and the row on the keep-out, x below 1600 um, y 400 to 1000 um
     - 320
     - 2,897
     - The channel carries the intake, the equalizer and the pins of rings 4 and 5, tap 1 and FFT buffer 1, with Metal2 derated by two thirds.
   * - elsewhere
     - 908
     - 3,886
     - Spread over the open logic area.

Fix
---

Pins are placed with ``-force_to_die_boundary``, and the floorplan check has a new item, pins inside the die, which failed on this database (277 pins).
Over rotated memories the Metal5 straps now sit on every fourth pair of supply pins instead of every second.
The layer adjustments are 0.5 on Metal2, 0.35 on Metal3 and 0.15 above, which gives global routing more of Metal2 and Metal3.
