Memory wrappers without load enables
====================================

Sign-off run signoff-reva-3 left 317 setup endpoints failing at the slow corner (-1.429 ns).
182 of them started at the back end's window port and 67 at the echo canceller, and almost all of these ended on the address, data and mask registers of the back end's memory wrappers.
This change removes the structure they share and is the second change to ``rtl/`` after the freeze (commit 0ccb1e9, on top of ffeca26).

Cause
-----

The wrapper loaded its address, data and mask registers only when ``req_valid`` was set.
For the FFT buffers, the weight memories and the previous-tone memories, ``req_valid`` is the datapath's request or the window's grant, and the grant is ``start`` of the window port, which depends on the decoded target and on ``busy`` of the selected memory.
``busy`` comes from the echo canceller and the transform, so a path from ``u_window.target`` or from ``u_echo.write_update`` went through the grant to 137 load enables in each memory's wrapper, spread over the east and southeast of the block:

.. code-block:: text

   -1.429  u_back.u_window.target[2]  -> u_back.u_fftbuf_0.ren_q
   -1.079  u_back.u_echo.write_update -> u_back.u_fftbuf_0.mask_q[55]
   -0.508  u_back.u_window.target[2]  -> u_back.u_prev_1.din_q[23]
   -0.427  u_back.u_window.target[2]  -> u_back.u_weight_0.din_q[62]

Change
------

``sram_1p_ram`` loads ``addr_q``, ``din_q`` and ``mask_q`` in every cycle.
The macro takes them only in a cycle with ``men_q`` set, which follows a cycle with ``req_valid``, and the multiplexers in front of the wrapper present the requesting client's word in that cycle, so the value loaded in other cycles never reaches the memory.
The request now drives only ``men_q``, ``wen_q`` and ``ren_q``.
The ring wrappers (``ring_ram``) are unchanged.

Every address, data and mask bit of the ten single-port wrappers loses its enable multiplexer.
At the outline step the standard-cell area fell from 1,304,643 um\ :sup:`2` to 1,293,038 um\ :sup:`2`, and the re-derived outline of revision A is 2753.76 x 1719.90 um (4,736,190 um\ :sup:`2`, against 4,759,092 um\ :sup:`2` and the goal of 4,760,000 um\ :sup:`2`), with 50.04% utilization at global placement (reva-route-5).

Checks
------

On the changed RTL the sign-off command's lock, design and bench checks pass (``make bench``, 529 lane cycles, tone latency 6, no overrun), the unit benches pass (``make unit``), and the four-state reset check passes (244 checks, no unknown control output).
With ideal clocks, placement of reva-route-5 ends its repair at +0.001 ns with 1,257 endpoints failing before the repair, where reva-route-4 ended at -0.656 ns.
