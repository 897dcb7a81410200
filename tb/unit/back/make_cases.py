#!/usr/bin/env python3
"""Writes the back-end unit cases into tests/cases/back/ from the bit-exact models."""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import echo  # noqa: E402
import fft  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "back")

NONE, SKIP, WRONG_LINE, WRONG_SYMBOL, EARLIER, SILENT, LATE = range(7)
WEIGHT_BASE = 0x4000
PREVIOUS_BASE = 0x8000


def weight_address(line, tone):
    memory, word = echo.memory_location(line, tone)
    return WEIGHT_BASE + 0x1000 * memory + 8 * word


def previous_address(line, tone):
    memory, word = echo.memory_location(line, tone)
    return PREVIOUS_BASE + 0x800 * memory + 4 * word


def pack_tone(value):
    return ((value[1] & 0x3FFFF) << 18) | (value[0] & 0x3FFFF)


def pack_tx(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def rounding_ties(y):
    """Rotations of a transform whose rounding meets an exact half."""
    count = 0
    original = fft.rotate

    def watched(value, w):
        nonlocal count
        half = 1 << (fft.TWIDDLE_FRACTION - 1)
        mask = (1 << fft.TWIDDLE_FRACTION) - 1
        for part in (value[0] * w[0] - value[1] * w[1], value[0] * w[1] + value[1] * w[0]):
            if part & mask == half:
                count += 1
        return original(value, w)

    fft.rotate = watched
    try:
        fft.real_fft(y)
    finally:
        fft.rotate = original
    return count


class Case:
    def __init__(self, name, seed, cancel=True, adapt=True, mu_shift=18, timeout=4,
                 ready_random=False, windows_during_run=False, half_weights=False):
        self.half_weights = half_weights
        self.name = name
        self.random = random.Random(seed)
        self.cancel = cancel
        self.adapt = adapt
        self.mu_shift = mu_shift
        self.timeout = timeout
        self.ready_random = ready_random
        self.windows_during_run = windows_during_run
        self.symbols = []
        self.preload = []
        self.lines_used = set()
        self.spare_line = None
        self.reset_before = None

    def add(self, line, symbol, fault=NONE, fault_tone=0, delay=0, amplitude=12000, ties=False, tx_amplitude=20000):
        rng = self.random
        y = [rng.randint(-amplitude, amplitude) for _ in range(64)]
        while ties and rounding_ties(y) < 2:
            y = [rng.randint(-amplitude, amplitude) for _ in range(64)]
        tx = [(rng.randint(-tx_amplitude, tx_amplitude), rng.randint(-tx_amplitude, tx_amplitude)) for _ in range(26)]
        self.symbols.append(dict(line=line, symbol=symbol, y=y, tx=tx, fault=fault,
                                 fault_tone=fault_tone, delay=delay))
        self.lines_used.add(line)

    def build(self):
        rng = self.random
        model = echo.EchoCanceller(self.mu_shift, self.cancel, self.adapt)
        lines = sorted(self.lines_used | ({self.spare_line} if self.spare_line is not None else set()))
        for line in lines:
            for tone in range(6, 32):
                model.load_weights(line, tone,
                                   (rng.randint(-6000, 6000), rng.randint(-6000, 6000)),
                                   (rng.randint(-3000, 3000), rng.randint(-3000, 3000)))
                if self.half_weights:
                    model.load_weights(line, tone, (2048, 0), (0, -2048))
                model.load_previous(line, tone, (rng.randint(-20000, 20000), rng.randint(-20000, 20000)))
                word = model.weight_word(line, tone)
                self.preload.append((weight_address(line, tone), word & 0xFFFFFFFF))
                self.preload.append((weight_address(line, tone) + 4, word >> 32))
                self.preload.append((previous_address(line, tone), model.previous_word(line, tone)))
        errors = 0
        for index, entry in enumerate(self.symbols):
            if self.reset_before == index:
                model.reset()
            tones = fft.real_fft(entry["y"])
            tx = {k: entry["tx"][k - 6] for k in range(6, 32)}
            fault, tone = entry["fault"], entry["fault_tone"]
            if fault == SKIP:
                tx[tone] = None
            elif fault == SILENT:
                for k in range(tone, 32):
                    tx[k] = None
            elif fault in (WRONG_LINE, WRONG_SYMBOL, EARLIER):
                errors += 1
            entry["follows"] = model.uses_previous(entry["line"], entry["symbol"])
            entry["expected"] = model.process(entry["line"], entry["symbol"], tones, tx)
        checks = []
        for line in lines:
            for tone in range(6, 32):
                word = model.weight_word(line, tone)
                checks.append((weight_address(line, tone), word & 0xFFFFFFFF))
                checks.append((weight_address(line, tone) + 4, word >> 32))
                checks.append((previous_address(line, tone), model.previous_word(line, tone)))
        return errors, checks

    def write(self):
        errors, checks = self.build()
        flags = int(self.ready_random) | (int(self.windows_during_run) << 2)
        if self.reset_before is not None:
            flags |= 2 | (self.reset_before << 8)
        spare = self.spare_line if self.spare_line is not None else 63
        words = [
            len(self.symbols),
            int(self.cancel) | (int(self.adapt) << 1) | (self.mu_shift << 8) | (self.timeout << 16),
            len(self.preload),
            len(checks),
            errors,
            flags,
            spare,
            0,
        ]
        for entry in self.symbols:
            words.append(entry["line"] | (entry["symbol"] % 16 << 8) | (int(entry["follows"]) << 12)
                         | (entry["fault"] << 16) | (entry["fault_tone"] << 24) | (entry["delay"] << 32))
            words += [value & 0xFFFF for value in entry["y"]]
            words += [pack_tx(value) for value in entry["tx"]]
            words += [pack_tone(value) for value in entry["expected"]]
        words += [(address << 32) | data for address, data in self.preload]
        words += [(address << 32) | data for address, data in checks]
        path = os.path.join(OUT, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tb/unit/back/make_cases.py, do not edit\n")
            for word in words:
                handle.write(f"{word:016x}\n")


def main():
    os.makedirs(OUT, exist_ok=True)
    cases = []

    # nominal stream across all three memories, two consecutive symbols per line
    case = Case("workload", 1, windows_during_run=True)
    case.spare_line = 40
    for symbol in (14, 15, 16):
        for line in (0, 17, 47, 31):
            case.add(line, symbol)
    cases.append(case)

    # 16 symbols of a line not served: the symbol number modulo 16 follows the stored one, the tones do not
    case = Case("gap", 8)
    for symbol in (1, 2, 19, 20):
        case.add(29, symbol)
        case.add(6, symbol + 3)
    cases.append(case)

    # transmit faults, each answered as specified
    case = Case("faults", 2, timeout=4)
    case.add(5, 3, SKIP, 6)
    case.add(21, 3, WRONG_LINE, 10)
    case.add(5, 4, WRONG_SYMBOL, 31)
    case.add(21, 4, EARLIER, 20)
    case.add(5, 5, SILENT, 12)
    case.add(21, 5, SKIP, 31)
    case.add(5, 6, LATE, 9, 45)
    case.add(21, 6, SILENT, 6)
    case.add(5, 7, LATE, 25, 50)
    cases.append(case)

    # output backpressure, strong signals that saturate
    case = Case("stall", 3, ready_random=True, mu_shift=16)
    for symbol in (7, 8, 9):
        case.add(33, symbol, amplitude=32767)
        case.add(2, symbol)
    cases.append(case)

    # cancellation off, previous tones still stored
    case = Case("bypass", 4, cancel=False)
    for symbol in (1, 2):
        case.add(9, symbol)
        case.add(44, symbol)
    cases.append(case)

    # adaptation off, mu shift zero would otherwise saturate
    case = Case("frozen", 5, adapt=False, mu_shift=0)
    for symbol in (11, 12, 13):
        case.add(12, symbol)
    cases.append(case)

    # a core reset clears the tags: the symbol after it ignores the previous tones
    case = Case("reset", 6, mu_shift=0)
    case.add(30, 8)
    case.add(46, 8)
    case.add(30, 9)
    case.add(46, 9)
    case.reset_before = 2
    cases.append(case)

    # exact halves in every rounding: transform rotations, estimate, weight step
    case = Case("ties", 7, mu_shift=1, half_weights=True)
    for symbol in (3, 4, 5):
        case.add(26, symbol, ties=True)
    for symbol in (6, 7):
        case.add(26, symbol, amplitude=40, ties=True, tx_amplitude=3)
    cases.append(case)

    for case in cases:
        case.write()


if __name__ == "__main__":
    main()
