Revision B, first detailed route
================================

Revision B's global-route database of revb-grt-5 (``build/expK``, flow of commit 1ce3d68) went on with ``make VARIANT=revb WORK=build/expK NUM_CORES=12 final`` on twelve threads.
It is the first detailed route of revision B.

Detailed route
--------------

The router ended with no violation after 60 rounds in 38 min.
Three rounds of antenna repair followed (57, 8 and 1 violations, 100, 11 and 1 diodes), each with a detailed route of its own, and the stage ended with no antenna violation after 60 min.

.. list-table::
   :header-rows: 1

   * - figure
     - revb-route-1
     - reva-route-8
   * - router violations
     - 0
     - 0
   * - wire
     - 6,222,075 um
     - 6,337,510 um (sign-off)
   * - vias
     - 610,545
     -
   * - setup before the repair after routing, slow, extracted
     - -1.571 ns, 504 endpoints, TNS -132.1 ns
     - -0.572 ns
   * - detailed route stage
     - 60 min on twelve threads
     - 54 min on eight threads

Timing after routing
--------------------

The worst paths no longer lie in the FFT.
They run from the ring window's address register through the intake channel under ring row 3 to the write registers of ring 5, and through the trainer's state decode, where weak gates drive wires that the placement spread across the channel (slow corner, the router's extraction without sign-off's scaling):

.. code-block:: text

   -0.832 slack  u_front.u_ring_port.win_addr_q[4] to u_front.u_ring_5.b_din_q[22]
    4.809  _178526_/B   (sg13g2_nor4_2)   at (295, 767) um
    6.249  _178526_/Y
    9.000  _181517_/A   (sg13g2_nand2_2)  at (865, 817) um
   10.013  _181517_/Y
   11.655  u_front.u_ring_5.b_din_q[22]/D  at (1359, 832) um

.. list-table:: Endpoints under -0.2 ns by path group, same extraction
   :header-rows: 1

   * - from, to
     - endpoints
   * - ``u_ring_port.win_addr_q`` to ring 5 and ring 1 write registers and the trainer's ring request
     - 44
   * - ``u_trainer.state_q`` to the trainer's output word and multiplier operands
     - 14
   * - ``u_fft.split_tone`` to ``u_fft.split_im``
     - 11
   * - ``u_window.target`` to ``u_bridge.bridge_rdata``
     - 7
   * - ``u_fft.phase`` to ``u_fftbuf_0.din_q``
     - 2

The repair after routing planned +0.029 ns with 85 cells sized up, 87 pin swaps, 113 buffers for slew and load and 146 hold buffers.
Its detailed route still had 140 violations after 11 rounds and one after 52, and its 53rd round had run for more than 13 minutes when this record was written, 88 minutes after the repair began.
reva-route-8's repair needed 28 minutes in all.

Boundary registers
------------------

``scripts/port_registers.py`` on the routed database (``5_2_route.odb``) against reva-route-8 gives the same result as on the global-route database: every west port's nearest register within 3.8 um of its place in revision A, and two east ports over the 100 um limit.
The output registers ``u_back.u_echo.rx_re[0]`` and ``rx_re[7]`` stand at x 2607 and 2586 um, 150 um west of their output buffers at the east edge, where revision A has them at x 2723 and 2705 um.

What is open
------------

The repair after routing, the closure ECO, the GDS, the views and the sign-off run of revision B had not ended when this record was written, so the repair's measured slack is not known.
Where the repair's last router violation lies was not looked at.
