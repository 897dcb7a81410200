"""Top-level reference of Unukalhai-TEQ, composed from the unit models."""

import sys

import echo
import equalizer
import fft
import intake

LINES = 48
TONES = 32
FIRST_TONE = 6


def default_offsets():
    return [68 * line // 48 for line in range(LINES)]


def completions_per_span(offsets, span=32, rounds=68 * 4):
    """Largest number of windows that complete in any span of consecutive rounds."""
    due = sorted(equalizer.due_count(k, offset) for offset in offsets for k in range(rounds // 68 + 2))
    most = 0
    for start in range(rounds):
        most = max(most, sum(1 for count in due if start < count <= start + span))
    return most


class Converter:
    """The intake and its rings, with the ring halves that were never written marked unknown."""

    def __init__(self):
        self.intake = intake.Intake()
        self.known = set()

    @property
    def rounds(self):
        return self.intake.rounds

    def reset(self):
        self.intake.reset()

    def sample(self, line, data):
        place = intake.ring_location(line, self.intake.rounds)
        outcome = self.intake.sample(line, data)
        if outcome == "written":
            self.known.add(place)
        return outcome

    def window(self, line, first):
        """The 95 window samples, or None when one of them was never written."""
        for sample in range(first, first + equalizer.WINDOW):
            if intake.ring_location(line, sample) not in self.known:
                return None
        return self.intake.window(line, first)


class Scheduler:
    """Windows in the order in which they complete, for one epoch of the round count."""

    def __init__(self, offsets):
        self.offsets = list(offsets)
        self.pending = [equalizer.first_symbol(offset) for offset in self.offsets]

    def due(self, count):
        """Windows (line, k, first) that become complete when the count reaches count."""
        ready = []
        for line, offset in enumerate(self.offsets):
            while equalizer.due_count(self.pending[line], offset) <= count:
                k = self.pending[line]
                ready.append((equalizer.due_count(k, offset), line, k))
                self.pending[line] = k + 1
        return [(line, k, equalizer.window_bounds(k, self.offsets[line])[0]) for _, line, k in sorted(ready)]


class LineSymbolPath:
    """Equalizer, transform and echo canceller for one line-symbol at a time."""

    def __init__(self, taps, mu_shift=12, cancel=True, adapt=True):
        self.taps = [list(line_taps) for line_taps in taps]
        self.canceller = echo.EchoCanceller(mu_shift, cancel, adapt)

    def load_echo(self, weights, previous):
        for line in range(LINES):
            for tone in range(TONES):
                self.canceller.set_weight_word(line, tone, weights[line][tone])
                self.canceller.set_previous_word(line, tone, previous[line][tone])

    def tones(self, line, window):
        return fft.real_fft(equalizer.equalize(window, self.taps[line]))

    def process(self, line, k, window, transmit):
        return self.canceller.process(line, k, self.tones(line, window), transmit)

    def variants(self, line, k, window, transmit, previous_transmit):
        """Output with the previous symbol's tones stored, and without, for frozen weights."""
        tones = self.tones(line, window)
        saved = (self.canceller.last_symbol[line], list(self.canceller.previous[line]))
        for tone in range(FIRST_TONE, TONES):
            value = previous_transmit.get(tone)
            self.canceller.previous[line][tone] = value if value is not None else (0, 0)
        self.canceller.last_symbol[line] = k - 1
        with_previous = self.canceller.process(line, k, tones, transmit)
        self.canceller.last_symbol[line] = None
        without_previous = self.canceller.process(line, k, tones, transmit)
        self.canceller.last_symbol[line], self.canceller.previous[line] = saved
        return with_previous, without_previous


def run_epoch(converter, scheduler, rounds, sample_of, faults=None):
    """Feed rounds to the converter; yields (line, k, window or None) as windows complete.

    faults maps a round to (position, line) pairs: the sample in that position of the
    round carries that line instead, or is not sent when the line is None.
    """
    faults = faults or {}
    for round_number in range(rounds):
        sent = list(range(LINES))
        for position, line in faults.get(round_number, []):
            sent[position] = line
        for line in sent:
            if line is not None:
                converter.sample(line, sample_of(line, round_number) if line < LINES else 0)
        for line, k, first in scheduler.due(converter.rounds):
            yield line, k, converter.window(line, first)


def self_test():
    """The round count's code, the core's count and the scan after a core reset, over two repeats."""
    rounds = 2 * intake.ROUND_PERIOD + 512
    codes = [intake.gray(intake.converter_count(n)) for n in range(rounds)]
    for n in range(rounds - 1):
        if bin(codes[n] ^ codes[n + 1]).count("1") != 1:
            raise AssertionError(f"codes of rounds {n} and {n + 1} differ in more than one bit")

    count = intake.RoundCount()
    for n in range(rounds):
        if count.step(codes[n], False) != n % (1 << intake.COUNT_BITS):
            raise AssertionError(f"round_count {count.value} in round {n} without a reset")

    special = [32767, 32768, 65279, 65280, 65406, 65407, 65408, 65409, 98047, 98048, 130687, 130688]
    for n in sorted(set(range(0, rounds - 4, 997)) | set(special)):
        count = intake.RoundCount()
        start = count.step(codes[n], False)
        shift = n - start
        if shift % intake.FIRST_SPAN or not (start < intake.ROUND_REPEAT + intake.FIRST_SPAN) \
                or (shift and start < intake.ROUND_REPEAT):
            raise AssertionError(f"round_count {start} loaded in round {n}")
        for step in range(1, 4):
            if count.step(codes[n + step], False) != (start + step) % (1 << intake.COUNT_BITS):
                raise AssertionError(f"round_count {count.value} {step} rounds after a load in round {n}")
        for line, offset in enumerate(default_offsets()):
            k = max(equalizer.first_symbol(offset), (n - offset) // equalizer.SYMBOL - 2)
            while equalizer.overrun(n, equalizer.window_bounds(k, offset)[0]):
                k += 1
            kept = equalizer.first_after_restart(offset, start) + shift // equalizer.SYMBOL
            if kept != k:
                raise AssertionError(f"line {line} restarts at symbol {kept} after a core reset in round {n}, expected {k}")


if __name__ == "__main__" and sys.argv[1:] == ["--self-test"]:
    self_test()
    print("model self-test passed")
