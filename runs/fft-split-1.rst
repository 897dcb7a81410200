FFT split step at global route
==============================

Revision A of commit 1eede3e (the RTL of runs/rtl-faults-1.rst, the flow of runs/grt-ndr-1.rst), built from an empty folder to global route with ``make VARIANT=reva NUM_CORES=7 grt`` (run rel20-1).
Revision B ran beside it and was stopped in global routing once the cause below was found.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup (slow)
     - other figures
   * - global placement
     - not judged
     - utilization 48.41% (A) and 53.32% (B) against 50% and 55% (``scripts/check_floorplan.py``)
   * - clock tree, after its repair (placement parasitics)
     - +0.092 ns on ``u_back.u_fft.sum_im[0][23]``; the 15 worst endpoints lie between +0.04 and +0.11 ns, eight of them in the split step
     -
   * - global route, before its repair
     - -2.339 ns on ``sum_im[0][23]``, 514 endpoints under the margin of 0.1 ns
     - no overflow after 14 extra iterations
   * - global route, after its repair
     - -1.100 ns, 40 endpoints under the margin
     - 475 hold buffers, hold +0.050 ns

Of the 42 endpoints below zero after the repair (global-route parasitics, ``report_checks`` on ``5_1_grt.odb``), 39 are in the FFT: ``sum_im`` (-1.153 ns to -0.093 ns, both parities, from ``b_re[0]``), ``split_im`` (-0.362 ns to -0.131 ns, from a bit of ``split_tone``) and ``multiplicand[23:22]`` (-0.28 ns).
The other three are ``u_back.u_intake.timer`` from the ``tx_tone`` pins (-0.138 ns), two ``u_back.u_echo.difference_im`` bits (-0.032 ns), and two clock gates' test-enable pins from ``scan_en`` (-0.682 ns), which sign-off holds constant in both of its modes.

The worst path
--------------

``b_re[0]`` to ``sum_im[0][23]``, 8.87 ns from the launching clock pin to the D pin against a period of 8.51 ns:

.. code-block:: text

   clock network delay (launch)     3.531
   b_re[0] CLK->Q                    0.416
   35 cells, 11 of them rebuffers    8.450   (a221oi_1 _188857_ alone 1.374 ns, 1.593 ns of slew into 0.079 pF)
   data arrival                     12.397
   clock network delay (capture)     3.141, uncertainty -0.256, pessimism +0.229, setup -0.381
   slack                            -1.153

The path is the sum ``a_re + b_re - a_im - b_im`` of tone 0 with its multiplexer: a four-operand 24-bit addition in one cycle, which synthesis shares between both parities, so ``sum_im[1]`` carries it too.
Its cells lie between x = 1,847 um and x = 2,656 um, because the FFT's registers spread along the south edge on both sides of its buffers; the one slow stage drives a net that global routing takes 110 um west round the cells in its way.
At the tree stage the same logic met the margin, so the repair at global route and after routing has to find the whole 1.2 ns that the routes add.
The split tone's path (``split_tone`` through the tone 0 decode to ``split_im``) adds the rotated value, the rounding constant 8 and the saturation in its last cycle, three steps in series.

Change
------

The split step's arithmetic is spread over the cycles that the schedule leaves free (commit of this record, specification, FFT, split step and clock gates).
``S`` is formed in two cycles, one two-operand addition each: ``pair_re`` and ``pair_im`` with ``form_sum``, then ``S`` with its rounding constant with ``form_late``.
``S`` is read six cycles after ``form_sum`` and the pair of the same parity loads again no earlier than seven cycles after it, since tones are issued at most one every 3 cycles.
The tone 0 flags are registered beside the tone numbers, so the last cycle is one addition, the shift and the saturation.
The third product's multiplicand ``b_re + b_im`` is registered as ``b_sum`` in the rotation's second step, since ``b`` loads only with its first step; on the split-step change of commit abaabb4 revision A's worst path at global route was ``b_re`` to ``multiplicand`` (-1.379 ns, runs/revb-grt-5.rst), and here it was -0.28 ns.
The change adds 81 flip-flops (``pair_re``, ``pair_im`` and their two flags, a sign bit on each of the four sums, the two tone 0 flags, ``form_late`` and ``b_sum``) and one clock gate.

Checks on the changed RTL: the back end's unit bench passes all 18 cases, the locked bench 16 of 17 as before (``test=long`` stays failing on the locked tone checker; lane cycles 529, tone latency 6, overruns 0), the four-state reset check passes 244 checks with no unknown control output, and ``make lockstep`` passes 12 of 12 runs against release 1.1, with every output equal in every cycle apart from the one listed difference of ``+test=long`` (tests/lockstep/differences), the same as before the change.
