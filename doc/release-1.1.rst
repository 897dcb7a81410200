Release 1.1
===========

Release 1.1 removes the erratum of release 1.0: after a core reset alone more than 32,768 rounds after the converter domain's release, the symbol boundaries no longer followed ``68k + offset[L]``, and software had to reset the converter domain too.
A line card's converter domain runs for months, so nearly every core reset in the field would have broken the framing of all 48 lines.
In release 1.1 a core reset alone keeps every line's symbol boundaries, symbol numbers and ring words at any time after the converter reset.
The change is an ECO on release 1.0's routed databases of both revisions, which stay buildable as released.

Change
------

The converter's round count runs from 0 to 65,407 and continues at 128, so after its first 128 rounds it repeats every 65,280 rounds, a multiple of the 1,088 rounds of the symbol numbers and of the ring's 128 samples (intake section of the specification, round count).
Its Gray code still changes in one bit in every round, the repeat included, and the core still takes only the next value.
The core loads the count after a reset as it is in the first 128 rounds, and reduced to 128 to 2,303 after them, and then counts modulo 2\ :sup:`16` on each new code.
Its count is therefore always the round number less a multiple of 2,176 rounds (32 symbols, 17 ring cycles), modulo 2\ :sup:`16`, and the line scheduler, the equalizer's overrun check, the ring guard and the trainer work from it as before.
Because the first value lies below 2,304, the scheduler's pass over the windows lost in the reset takes at most 34 passes, where release 1.0 could take 482 and lose windows that completed after the release.
Ports, the register map, the other resets and the throughput are unchanged.

Only two modules change, ``intake`` and ``round_counter``, and no register is added, removed or renamed.
The RTL, bench and model changes are the patch ``eco/core_reset.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``.
The netlist change is written from the patch in ``eco/core_reset_patch.v`` and laid into release 1.0's databases as eco/README.rst describes.
