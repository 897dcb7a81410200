Outline
~~~~~~~

The die is a rectangle 1.6 times as wide as it is high, with the core 10.08 um in from the west and east edges and 11.34 um in from the south and north edges.
A square keep-out of a quarter of the die height sits at the southwest corner of the die.
It holds no cell, wire, supply strap or pin, on any layer.

Utilization is the standard-cell area of the placed netlist, after scan insertion and before timing repair, fill and the clock tree, divided by the core area less the macros and the part of the keep-out inside the core.
With cell area *A*, macro area *M*, die height *H*, width *W* = 1.6 *H* and margins *m*\ :sub:`x` and *m*\ :sub:`y`, revision A's outline solved

    (*W* - 2 *m*\ :sub:`x`) (*H* - 2 *m*\ :sub:`y`) - (*H*/4 - *m*\ :sub:`x`) (*H*/4 - *m*\ :sub:`y`) - *M* = *A* / 0.50

for *H* at the first placement of the full netlist (*A* = 1,293,038 um\ :sup:`2`), with the core rounded to whole sites (0.48 um) and rows (3.78 um).
That outline is frozen with the RTL: later netlists keep its die, pins and keep-out, and its utilization follows their cell area.
Revision B keeps the width, the keep-out and every macro and pin that is anchored to the west, south or east edge.
Its north edge moves down by the fewest whole rows that raise utilization to at least 55%.
The north pins keep their order and x positions.

On the current netlist (*A* = 1,293,038 um\ :sup:`2`, free area of revision A 2,582,943 um\ :sup:`2`, core width 2733.60 um) the strip for exactly 55% is 84.86 um, or 22.4 rows.
22 rows (83.16 um) leave 2,355,617 um\ :sup:`2` free and give 54.89%, which falls short, so revision B removes 23 rows (86.94 um), leaving 2,345,284 um\ :sup:`2` and giving 55.13%.

.. list-table::
   :header-rows: 1

   * - dimension
     - revision A
     - revision B
   * - die
     - 2753.76 x 1719.90 um
     - 2753.76 x 1632.96 um
   * - core
     - 2733.60 x 1697.22 um
     - 2733.60 x 1610.28 um
   * - keep-out
     - 430.08 um square
     - 430.08 um square
   * - north strip removed
     -
     - 86.94 um (23 rows)
   * - utilization at global placement
     - 50.04% (reva-route-5)
     - 55.11% (revb-grt-2)

Macro plan
~~~~~~~~~~

Every memory has its signal pins on one long edge, on Metal2, and blocks Metal1 to Metal4.
The sixteen macros are 10,854 um long in total, so rows along the north and south edges cannot hold them.
The plan mixes rows with rotated columns and follows the data flow from west to east.
Rings are nearest the sample pins in the northwest, the tap memories face the equalizer logic from above the keep-out and from the south edge, the FFT buffers lie in the southeast between the equalizer and the echo canceller, and the echo weights and previous tones stand in three columns in the east, below the transmit-tone pins.
Each pin edge faces a channel of at least 80 um, because stacked memories with 40 um channels failed global routing on this kit.
No line of macros crosses the middle of the block.
Every macro stands against a core edge or backs onto another macro, so that logic on one side of a line never has to reach logic on the other side through a narrow gap.
Column 1 stands against the east core edge and faces column 0 across a 200 um channel, and column 2 backs onto column 0 and faces the open logic area.
The shared channel carries 430 signals (140 for each weight memory and 75 for each previous-tone memory), and 200 um gives 833 north-south tracks on Metal2 and Metal4.
Its logic reaches the rest of the block around the south end of the columns or over them on Metal5, so it takes cells only in a 40 um strip along each pin edge, which holds the wrapper registers.
Rows and columns are anchored to core edges, so revision B moves only what hangs from the north edge.

Revision B also narrows the channel between ring rows 1 and 2 from 140 um to 100 um.
Ring rows 2 and 3 then move down by 47 um instead of the full 87 um, and the intake channel under ring row 3 keeps 303 um of its 350 um.
With the full move it was 263 um high, and global routing did not converge along the pin edge of ring row 3 and east of tap 1 (revb-grt-2).
The two channels share what is left of the height, and their east-west tracks add up to the same count for any split.
At 80 um the ring channel overflowed where its buses turn into the gap between the stacks, and at 100 um it is clear.
Revision B's global route still does not converge, with about 300 grid cells over, half of them in the intake channel (revb-grt-3).

North-south buses cross a line of macros only through its gaps, because Metal5 runs east-west and Metal1 to Metal4 are blocked.
East-west buses can also run on Metal5 over the macros, between the supply straps.
A 784 um memory carries about 140 signals to its wrapper and a ring about 75 for each port.
Tracks are counted at 0.48 um on Metal2 and Metal4 and at 0.42 um on Metal3 and Metal5, before the global router's derating.

.. list-table::
   :header-rows: 1

   * - line
     - macros (orientation)
     - length
     - stack height
     - pins face
     - channel
     - tracks
     - signals through
   * - ring row 1, north edge
     - ring 0, ring 1 (R0)
     - 685.49 + 160 + 685.49 um
     - 219.77 um
     - south
     - 140 um, shared with row 2 (100 um in revision B)
     - 666 east-west (476 in revision B)
     - 4 rings, 4 x 150 pins to their wrapper registers
   * - ring row 2
     - ring 2, ring 3 (MX)
     - as row 1
     - 219.77 um
     - north
     - as row 1
     -
     -
   * - ring row 3, back to back with row 2 (10 um)
     - ring 4, ring 5 (R0)
     - as row 1
     - 219.77 um
     - south
     - intake channel, 350 um (303 um in revision B)
     - 1,668 east-west (1,444 in revision B)
     - intake, rings 4 and 5, tap 1 pins, sample pins
   * - gap between the ring stacks
     - none
     - 160 um wide, through rows 1 to 3
     - 669.31 um
     -
     -
     - 666 north-south
     - write bus to rings 0 to 3 (about 80), read requests and data (about 170)
   * - tap 1 on the keep-out
     - tap 1 (MX)
     - 784.48 um
     - 118.78 um
     - north
     - intake channel
     - as above
     - 140 pins of tap 1
   * - south row
     - tap 0 east of the keep-out, FFT buffer 0 at the east edge (MX)
     - 784.48 um each
     - 118.78 and 64.36 um
     - north
     - open logic area for tap 0, 80 um to FFT buffer 1 for buffer 0
     - 190 east-west on Metal3 and 190 on Metal5 through the buffer channel
     - 140 pins of buffer 0 leave the buffer channel to the west
   * - FFT buffer 1, 80 um over buffer 0 and 200 um west of the east core edge
     - FFT buffer 1 (MX)
     - 784.48 um
     - 64.36 um
     - north
     - open logic area below the echo columns
     - 833 north-south east of it
     - 140 pins of buffer 1, and the nets from buffer 0's channel that turn north
   * - echo column 1, against the east core edge
     - weight 1 over previous 1 (R270)
     - 784.48 + 10 + 416.64 um
     - 191.34 um
     - west
     - 200 um, shared with column 0
     - 833 north-south
     - 430 pins of columns 0 and 1
   * - echo column 0
     - weight 0 over previous 0 (R90)
     - as column 1
     - 191.34 um
     - east
     - as column 1
     - as column 1
     -
   * - echo column 2, back to back with column 0 (10 um)
     - weight 2 over previous 2 (R270)
     - as column 1
     - 191.34 um
     - west
     - open logic area, 418 um to the ring stacks
     - 1,742 north-south
     - 215 pins of column 2, and those of columns 0 and 1 that pass over the columns
   * - north pin gap
     - none
     - 418 um between ring row 1 and column 2
     -
     -
     -
     - 1,742 north-south
     - transmit-tone pins (59)

The instance of each position is found by master and instance name (``u_front.u_ring_N``, ``u_front.u_tap_N``, ``u_back.u_fftbuf_N``, ``u_back.u_weight_N``, ``u_back.u_prev_N``), so the plan holds for any outline that leaves every channel at 80 um or more.
Soft placement blockages keep cells out of the gap between the ring stacks.
The channel between ring rows 1 and 2 and the echo channel take cells only in a 40 um strip along each pin edge, because logic placed in their middle sent its nets over the ring rows and the echo columns (reva-echo-1 to reva-echo-3).
In revision B's 100 um ring channel 20 um in the middle stays free of cells.
Rows are cut 2 um from every macro, and no row piece under 30 um is kept, so no sliver of cells is left between two macros.

Pins
~~~~

Pins are 4 tracks apart (1.92 um on Metal2 on the north and south edges, 1.68 um on Metal3 on the west and east edges).
Each pin lies inside the die with its outer edge on the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
   * - west
     - ``clk_adc``, ``rst_adc_n``, ``smp_*``
     - from 20 um above the row on the keep-out, in the intake channel
   * - north
     - ``tx_*``
     - from 20 um east of ring row 1
   * - east
     - ``rx_*``
     - from 20 um above FFT buffer 1
   * - south
     - ``clk_core``, ``rst_core_n``, ``clk_ctrl``, ``rst_ctrl_n``, ``axi_*``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - from 20 um east of tap 0

Supply grid
~~~~~~~~~~~

Metal1 rails follow the rows.
TopMetal1 straps, 3 um wide in pairs 4 um apart at a 75.6 um pitch, run north to south and are the block's supply pins.
There is no ring, and TopMetal2 stays empty.
Each memory has its supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) upright on Metal4, and Metal5 straps join them to TopMetal1.
Over an upright memory, 1.84 um straps in pairs at a 20 um pitch cross every pin, and every pitch lands in both the ``VDD!`` band along the pin edge and the ``VDDARRAY!`` band behind it.
Over a rotated memory the Metal4 pins run east to west, so a strap of the pin's own width lies on top of every fourth pair of pins, which leaves most of Metal5 to the buses that cross the echo columns.
Over the standard cells, via stacks join the Metal1 rails to the TopMetal1 straps where they cross.
Metal5 carries supply only over the memories.
Metal5 straps over the rows run parallel to the rails, and pdngen then cannot place the via stacks from TopMetal1 to the rails within about 9 um of each strap (``PDN-0178``), so the rails there would be left unconnected.
The grid stops at the keep-out, whose rows are removed.

Scan chains
~~~~~~~~~~~

The eight chains are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
   * - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk_core``
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_ctrl``
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_adc``

The ``clk_core`` flip-flops are split into six bands of equal count from south to north, and each band is walked in 120 um strips, up one strip and down the next.
A first synchronizer stage that would end a chain is moved inside it.
Every port of a chain has a buffer beside its pin.
