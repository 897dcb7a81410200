Outline
~~~~~~~

The die is a rectangle 1.6 times as wide as it is high, with the core 10.08 um in from the west and east edges and 11.34 um in from the south and north edges.
A square keep-out of a quarter of the die height sits at the southwest corner of the die.
It holds no cell, wire, supply strap or pin, on any layer.

Utilization is the standard-cell area of the placed netlist, after scan insertion and before timing repair, fill and the clock tree, divided by the core area less the macros and the part of the keep-out inside the core.
With cell area *A*, macro area *M*, die height *H*, width *W* = 1.6 *H* and margins *m*\ :sub:`x` and *m*\ :sub:`y`, revision A solves

    (*W* - 2 *m*\ :sub:`x`) (*H* - 2 *m*\ :sub:`y`) - (*H*/4 - *m*\ :sub:`x`) (*H*/4 - *m*\ :sub:`y`) - *M* = *A* / 0.50

for *H*, and rounds the core to whole sites (0.48 um) and rows (3.78 um).
Revision B keeps the width, the keep-out and every macro and pin that is anchored to the west, south or east edge.
Its north edge moves down by the number of rows that raises utilization to 55%.
The north pins keep their order and x positions.

.. list-table::
   :header-rows: 1

   * - dimension
     - revision A
     - revision B
   * - die
     - 2736.00 x 1708.56 um
     - 2736.00 x 1625.40 um
   * - core
     - 2715.84 x 1685.88 um
     - 2715.84 x 1602.72 um
   * - keep-out
     - 427.20 um square
     - 427.20 um square
   * - north strip removed
     -
     - 83.16 um (22 rows)
   * - utilization
     - 50.0%
     - 55.0%

Macro plan
~~~~~~~~~~

Every memory has its signal pins on one long edge, on Metal2, and blocks Metal1 to Metal4.
The sixteen macros are 10,854 um long in total, so rows along the north and south edges cannot hold them.
The plan mixes rows with rotated columns and follows the data flow from west to east.
Rings are nearest the sample pins in the northwest, the tap memories face the equalizer logic from above and beside the keep-out, the FFT buffers lie between the equalizer and the echo canceller, and the echo weights and previous tones stand in three columns in the east, below the transmit-tone pins.
Each pin edge faces a channel of at least 80 um, because stacked memories with 40 um channels failed global routing on this kit.
In the echo block every column has a channel of its own, 140 um wide.
A column carries 215 signals on its pin edge (140 for the weights and 75 for the previous tones), and 140 um gives 583 north-south tracks on Metal2 and Metal4, or 394 after the global router's derating, so the wrapper registers in the channel keep about 45% of them for their own wiring.
Cells placed behind a column can reach the rest of the block only over the columns on Metal5 or around their south end, so the echo channels take cells only in a 40 um strip along each pin edge, which holds the wrapper registers.
Rows and columns are anchored to core edges, so revision B moves only what hangs from the north edge.
In revision B the ring rows and the echo columns move down by the 83.16 um strip, which narrows the intake channel from 342 to 259 um and the space between the previous-tone memories and FFT buffer 0 from 410 to 327 um.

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
     - 140 um, shared with row 2
     - 666 east-west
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
     - intake channel, 342 um (A), 259 um (B)
     - 1,230 east-west (B)
     - intake, rings 4 and 5, tap 1 and buffer 1 pins, sample pins
   * - gap between the ring stacks
     - none
     - 160 um wide, through rows 1 to 3
     - 669.31 um
     -
     -
     - 666 north-south
     - write bus to rings 0 to 3 (about 80), read requests and data (about 170)
   * - row on the keep-out
     - tap 1, FFT buffer 1 (MX)
     - 784.48 + 80 + 784.48 um
     - 118.78 um
     - north
     - intake channel
     - as above
     -
   * - gap in the row on the keep-out
     - none
     - 80 um wide
     - 118.78 um
     -
     -
     - 333 north-south
     - tap 1 and buffer 1 to the equalizer and FFT below (about 140)
   * - south row
     - tap 0 east of the keep-out, FFT buffer 0 at the east edge (MX)
     - 784.48 um each, 650 um apart
     - 118.78 and 64.36 um
     - north
     - open logic area
     -
     - bus, clock, reset and test pins through the 650 um gap
   * - echo column 1, 140 um from the east edge
     - weight 1 over previous 1 (R90)
     - 784.48 + 10 + 416.64 um
     - 191.34 um
     - east
     - 140 um to the east core edge
     - 583 north-south, 2,880 east-west on Metal5 over columns 1 and 2
     - 215 pins of column 1
   * - echo column 2, back to back with column 1 (10 um)
     - weight 0 over previous 0 (R270)
     - as column 1
     - 191.34 um
     - west
     - 140 um to column 3
     - 583 north-south, 2,880 east-west on Metal5 over column 3
     - 215 pins of column 2
   * - echo column 3
     - weight 2 over previous 2 (R270)
     - as column 1
     - 191.34 um
     - west
     - north pin gap, 220 um to FFT buffer 1, open to the south
     - 1,409 north-south
     - 215 pins of column 3, and the 430 of columns 1 and 2 that pass the columns
   * - north pin gap
     - none
     - 338 um between ring row 1 and column 3
     -
     -
     -
     - 1,409 north-south
     - transmit-tone pins (59)

The instance of each position is found by master and instance name (``u_front.u_ring_N``, ``u_front.u_tap_N``, ``u_back.u_fftbuf_N``, ``u_back.u_weight_N``, ``u_back.u_prev_N``), so the plan holds for any outline that leaves every channel at 80 um or more.
Soft placement blockages keep cells out of the gap between the ring stacks and the gap in the row on the keep-out.
The echo channels take cells only in a 40 um strip along each pin edge, for the same reason as in the echo block.
The channel between ring rows 1 and 2 keeps cells across its width, because strips there cost 0.22 ns of setup at placement (reva-echo-3) for 2,300 fewer overflowing grid cells.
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
     - from 20 um above FFT buffer 0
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
Over the standard cells, Metal4 and Metal5 straps, 1.84 um wide in pairs 10 um apart at a 75.6 um pitch, join the Metal1 rails to TopMetal1.
The Metal4 straps are needed because the memory grids take Metal5 beside the echo columns, and rails in the channels between memories would be left without a strap above them.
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
