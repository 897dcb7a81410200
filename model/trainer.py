"""Bit-exact reference of the tap trainer (specification, section Tap trainer)."""

BLOCK = 64
TAPS = 32
WINDOW = 5
RESPONSE = BLOCK + TAPS - 1
UNIT_TAP = 8192


def asr(value, shift):
    return value >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def lead(value):
    return value.bit_length() - 1 if value > 0 else 0


def average(blocks, blocks_log2):
    return [sum(asr(block[i], blocks_log2) for block in blocks) for i in range(BLOCK)]


def correlate(y, x):
    return [asr(sum(y[m] * x[(m - n) % BLOCK] for m in range(BLOCK)), 6) for n in range(BLOCK)]


def normalize(r):
    magnitude = 0
    for value in r:
        magnitude |= value if value >= 0 else -value - 1
    q = lead(magnitude)
    h = [asr(value * 8192, q) for value in r]
    power = sum(value * value for value in h)
    return h, max(lead(power), 26) - 26


def convolve(w, h):
    c = []
    for n in range(RESPONSE):
        total = sum(w[t] * h[n - t] for t in range(max(0, n - BLOCK + 1), min(TAPS - 1, n) + 1))
        c.append(sat(asr(total, 13), 16))
    return c


def outside(n, position):
    return not position <= n < position + WINDOW


def energy(c, position):
    return sum(value * value for n, value in enumerate(c) if outside(n, position))


def gradient_step(wide, c, h, params, shift):
    """One update of the 29-fraction-bit taps; returns the new list."""
    updated = list(wide)
    for t in range(TAPS):
        if t == params["reference"]:
            continue
        g = sum(c[n] * h[n - t] for n in range(t, t + BLOCK) if outside(n, params["position"]))
        updated[t] = sat(wide[t] - asr(8 * g, shift + params["step"]), 32)
    return updated


def upper(wide):
    return [asr(value, 16) for value in wide]


def trace(blocks, training_symbol, params):
    """Every intermediate array of one run, as the trainer leaves them in its working memory."""
    blocks_log2 = params.get("blocks_log2", lead(len(blocks)))
    y = average(blocks, blocks_log2)
    r = correlate(y, training_symbol)
    h, shift = normalize(r)
    wide = [0] * TAPS
    wide[params["reference"]] = UNIT_TAP << 16
    iteration = 0
    while True:
        c = convolve(upper(wide), h)
        e = energy(c, params["position"])
        if iteration == params["iterations"]:
            break
        wide = gradient_step(wide, c, h, params, shift)
        iteration += 1
    return {"y": y, "r": r, "h": h, "shift": shift, "wide": wide, "c": c, "energy": e}


def train(blocks, training_symbol, params):
    """Taps as committed and the value of TRN_ENERGY.

    params: blocks_log2 (K, default log2 of the block count), position (D),
    reference (R), step (S), iterations (N).
    """
    result = trace(blocks, training_symbol, params)
    return upper(result["wide"]), result["energy"] >> 5
