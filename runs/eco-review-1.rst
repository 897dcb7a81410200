eco-review-1: review of release 1.1's change
=============================================

The specification's new text for the round count, the ECO plan (eco/README.rst), the RTL patch, the netlist patch ``eco/core_reset_patch.v`` and its plan were read by a reviewer who had no part in the change, before any routed ECO database existed.
The findings E1 to E8, each with its fix and the test that covers it, are in the design review document (Release 1.1).
This page keeps the cases that passed and what the review did not check, as the review wrote them; figures that the later change moved (the first value's range, the cell count) are those of the change as reviewed.

Cases that passed
-----------------

- The numbers in the text hold. 65,280 = 2,176 x 30 = 1,088 x 60 = 128 x 510, and 32,640 = 480 x 68 = 255 x 128 = 510 x 64, with 480 a multiple of 16 (computed).
- The converter's count runs 0 to 65,407 and then 128, and its Gray code changes in exactly one bit in every round, the repeat from 65,407 to 128 included, over three full periods (exhaustive Python check, a scratch script).
- Across the repeat the intake writes round 65,407 to word 63 in bits 31 to 16 and the next round to word 0 in bits 15 to 0, so the ring words follow the round number (reasoned and checked in the Python model).
- Across the repeat the core's ``next_q`` goes from 65,407 to 128 and ``round_count`` steps by one without a jump, with and without a synchronizer that resolves late (simulated with the patched ``intake`` and ``round_counter``, a scratch bench).
- A core reset released in any of the rounds around converter counts 32,767, 32,768, 65,407, 128 and after a second repeat, at random points in the round and at the round's last write, loads a first value below 32,768 that differs from the round number by a multiple of 32,640, and the count keeps that difference afterwards. This held for 80 releases in each of three seeds, with a first synchronizer stage that resolves to the old value at random when the bit changed within 2 ns of the edge (simulated).
- A first code caught while bit 15 changes at the repeat loads either 32,767 with ``next_q`` 128 or 128 with ``next_q`` 129, and both are valid (reasoned and simulated).
- A converter reset alone and both resets together restart the count at 0 as in release 1.0, because the fresh load then sees code 0 (reasoned from the RTL).
- The line scheduler's complete, overrun and before-the-data tests, the equalizer's check at the first word and the ring read guard work modulo 2\ :sup:`16` on a count that never jumps, so they are unchanged across the repeat (reasoned from ``line_scheduler.sv``, ``equalizer.sv`` and ``ring_port.sv``).
- After a core reset with a first value of 32,767 the distance between the pass count and a line's first overrun limit starts below 32,668 and only falls, so no comparison changes sign during the pass. Each line skips at most 482 windows, and settles in the 483rd pass when the samples run (simulated with the scheduler's RTL, a scratch model).
- After a core reset with a first value near 128 and a non-zero shift, the windows before the data have overrun limits of 100 to 126 and are skipped as overrun already, and lines with offsets of 29 or more keep their first window as a real one (reasoned and checked in Python).
- The trainer's block grid ``64*(floor(q/64)+2)`` and the ring words it reads are kept after such a reset, since the shift is a multiple of 64 and 128, and its distance check sees a count that steps by one across the repeat (reasoned from ``tap_trainer.sv``).
- Symbol numbers modulo 16, taken from the scheduler's ``base`` as 17k modulo 16, equal those without the reset, because the shift is 480 symbols and 480 is a multiple of 16. The previous-tone tags and ``tx_req_symbol`` follow from them (reasoned).
- The netlist patch ``eco/core_reset_patch.v`` composed with release 1.0's next-state functions equals the patched RTL's next state for every register state and input, reachable or not, with ``round_gray[15]`` held on the flip-flop of ``round_q[15]`` as the plan requires (SAT proof in Yosys on both modules, with the next state of ``next_q[0]`` passed through an inverter pair as in the netlist). Two seeded errors in the patch were found by the same proof.
- The patch mapped as ``make eco-patch`` maps it gives 148 cells (124 and 24), matching the note in ``signoff/unukalhai-eco.toml``, uses no cell on the flow's don't-use lists, has no constant pin or port bit that would stop the plan, and is equal to the patch source (SAT proof against the Liberty functions).
- The model in the working copy passes its own self-test (run on a copy).
- Throughput, tone latency and the absence of overruns in normal operation are unchanged, because the datapath, the scheduler and the equalizer are not changed (reasoned).
- The reset length of 0.5 us is still enough, because the first load waits only for the two synchronizers that release with the core reset (reasoned from ``reset_sync.sv`` and ``sync_bit.sv``).

Not checked
-----------

- Timing of the ECO was not run. The patch adds a conditional subtraction and a 16-bit comparison behind the synchronizer outputs, on the first-load path that missed by 0.12 ns at release 1.0's placement (``runs/reva-place-3.rst``).
- The plan was not run on a database, since the release 1.0 databases were left untouched, so the flip-flop names, the inverted ``next_q[0]``, the merges that the plan assumes, and the edit session were not checked.
- The register-by-register proof of the ECO netlist against a resynthesis, and the claim that a resynthesis differs in the cones of 6,072 flip-flops, were not run.
- The full bench of the working copy and the generation of ``expected_long_*.hex`` were not run.
- The overrun and loss figures in E3 and E4 come from the scheduler's RTL with a simplified equalizer and back end (540 cycles a line-symbol, check two cycles after the start), not from the whole block.

The timing of the ECO, the plan on a routed database and the proofs against the resynthesis were run afterwards (runs/eco-plan-1.rst, runs/release-1.1.rst), as was the full bench with the expected files (runs/eco-bench-1.rst).
