"""Bit-exact reference of the echo canceller, its weight and previous-tone memories."""

LINES = 48
TONES = 32
FIRST_TONE = 6
WEIGHT_FRACTION = 12
TONE_BITS = 18
WEIGHT_BITS = 16


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_round(value, shift):
    """value / 2^shift, rounded half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def multiply_conjugate(a, b):
    """a * conj(b)"""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def memory_location(line, tone):
    """Memory index and word of a line's tone in the weight and previous-tone memories."""
    return line // 16, 32 * (line % 16) + tone


class EchoCanceller:
    """Weights, previous tones and each line's last symbol number; process() takes one line-symbol."""

    def __init__(self, mu_shift, cancel=True, adapt=True):
        self.mu_shift = mu_shift
        self.cancel = cancel
        self.adapt = adapt
        self.weights = [[((0, 0), (0, 0)) for _ in range(TONES)] for _ in range(LINES)]
        self.previous = [[(0, 0) for _ in range(TONES)] for _ in range(LINES)]
        self.last_symbol = [None] * LINES

    def reset(self):
        """Core or converter reset: memories keep their contents, no line has a previous symbol."""
        self.last_symbol = [None] * LINES

    def load_weights(self, line, tone, current, previous):
        self.weights[line][tone] = (tuple(current), tuple(previous))

    def load_previous(self, line, tone, value):
        self.previous[line][tone] = tuple(value)

    def weight_word(self, line, tone):
        (cr, ci), (pr, pi) = self.weights[line][tone]
        return ((pi & 0xFFFF) << 48) | ((pr & 0xFFFF) << 32) | ((ci & 0xFFFF) << 16) | (cr & 0xFFFF)

    def set_weight_word(self, line, tone, word):
        parts = [signed(word >> (16 * n), 16) for n in range(4)]
        self.weights[line][tone] = ((parts[0], parts[1]), (parts[2], parts[3]))

    def previous_word(self, line, tone):
        re, im = self.previous[line][tone]
        return ((im & 0xFFFF) << 16) | (re & 0xFFFF)

    def set_previous_word(self, line, tone, word):
        self.previous[line][tone] = (signed(word, 16), signed(word >> 16, 16))

    def uses_previous(self, line, symbol):
        return self.last_symbol[line] == symbol - 1

    def process(self, line, symbol, tones, tx):
        """Output tones of a line-symbol; tx maps tone 6..31 to (re, im) or None."""
        use_previous = self.uses_previous(line, symbol)
        out = list(tones[:FIRST_TONE])
        for k in range(FIRST_TONE, TONES):
            x = tones[k]
            t = tx.get(k)
            current, previous_weight = self.weights[line][k]
            tp = self.previous[line][k] if use_previous else (0, 0)
            if t is None or not self.cancel:
                out.append(tuple(x))
            else:
                ec = multiply(current, t)
                ep = multiply(previous_weight, tp)
                half = 1 << (WEIGHT_FRACTION - 1)
                estimate = ((ec[0] + ep[0] + half) >> WEIGHT_FRACTION,
                            (ec[1] + ep[1] + half) >> WEIGHT_FRACTION)
                e = (saturate(x[0] - estimate[0], TONE_BITS), saturate(x[1] - estimate[1], TONE_BITS))
                out.append(e)
                if self.adapt:
                    gc = multiply_conjugate(e, t)
                    current = (saturate(current[0] + shift_round(gc[0], self.mu_shift), WEIGHT_BITS),
                               saturate(current[1] + shift_round(gc[1], self.mu_shift), WEIGHT_BITS))
                    if use_previous:
                        gp = multiply_conjugate(e, tp)
                        previous_weight = (
                            saturate(previous_weight[0] + shift_round(gp[0], self.mu_shift), WEIGHT_BITS),
                            saturate(previous_weight[1] + shift_round(gp[1], self.mu_shift), WEIGHT_BITS))
                    self.weights[line][k] = (current, previous_weight)
            self.previous[line][k] = tuple(t) if t is not None else (0, 0)
        self.last_symbol[line] = symbol
        return out
