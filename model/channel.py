"""Lane channel for cases and studies: symbols, pulse response, noise and the ADC."""

import numpy as np

OVERSAMPLE = 64
SPAN_BEFORE = 4
SPAN_AFTER = 12

# pulse shape, UI
POLE = 0.35
SPREAD = 0.12
ECHO_DELAY = 6
ECHO = 0.04

# operating point of the cases: phase from the lock point (UI), ADC codes per unit amplitude, noise (LSB)
CASE_PHASE = -0.15
CASE_GAIN = 40
CASE_NOISE = 0.5

CORNERS = {(0, 0), (0, 5), (5, 0), (5, 5)}
PAM6_PAIRS = np.array([(d0, d1) for d0 in range(6) for d1 in range(6) if (d0, d1) not in CORNERS])


def _continuous_pulse():
    grid = np.arange(-SPAN_BEFORE * OVERSAMPLE, (SPAN_AFTER + 4) * OVERSAMPLE) / OVERSAMPLE
    rect = ((grid >= 0) & (grid < 1)).astype(float)
    t = np.arange(0, 8 * OVERSAMPLE) / OVERSAMPLE
    two_pole = t / POLE ** 2 * np.exp(-t / POLE) / OVERSAMPLE
    g = np.arange(-3 * OVERSAMPLE, 3 * OVERSAMPLE + 1) / OVERSAMPLE
    blur = np.exp(-0.5 * (g / SPREAD) ** 2)
    blur /= blur.sum()
    shape = np.convolve(np.convolve(rect, two_pole)[:grid.size], blur, mode="same")
    echo = np.zeros_like(shape)
    echo[ECHO_DELAY * OVERSAMPLE:] = shape[:-ECHO_DELAY * OVERSAMPLE]
    return grid, shape + ECHO * echo


_GRID, _SHAPE = _continuous_pulse()


def _sample(time):
    return np.interp(time, _GRID, _SHAPE, left=0.0, right=0.0)


def _lock_time():
    # Mueller-Muller on the raw samples settles where the first pre and postcursor match.
    best = None
    for start in np.arange(0.0, 3.0, 1.0 / OVERSAMPLE):
        diff = _sample(start + 1) - _sample(start - 1)
        if best is None or abs(diff) < best[0]:
            if _sample(start) > _sample(start + 1):
                best = (abs(diff), start)
    return best[1]


LOCK_TIME = _lock_time()
PEAK = _sample(LOCK_TIME)


def pulse(phase=0.0):
    """Cursors -SPAN_BEFORE .. SPAN_AFTER at the given phase (UI) from the lock point, main = 1."""
    k = np.arange(-SPAN_BEFORE, SPAN_AFTER + 1)
    return _sample(LOCK_TIME + phase + k) / PEAK


def random_symbols(rng, words, pam8):
    """Symbols of whole words; PAM6 pairs come from the 32-point set."""
    if pam8:
        return rng.integers(0, 8, size=words * 32)
    pairs = PAM6_PAIRS[rng.integers(0, 32, size=words * 16)]
    return pairs.reshape(-1)


def amplitudes(symbols, pam8_per_symbol):
    steps = np.where(pam8_per_symbol, 7, 5)
    return (2 * symbols - steps) / steps


def adc(levels, gain, phase, noise, rng, clip=True):
    """ADC codes of a symbol amplitude stream through the channel at a fixed phase."""
    h = pulse(phase)
    analog = np.convolve(levels, h)[SPAN_BEFORE:SPAN_BEFORE + levels.size]
    analog = gain * analog + noise * rng.standard_normal(levels.size)
    codes = np.rint(analog).astype(np.int64)
    return np.clip(codes, -64, 63) if clip else codes


class StreamingChannel:
    """Per-word ADC samples with a sampling phase that may change every word."""

    def __init__(self, levels, gain, noise, rng):
        self.levels = np.concatenate([np.zeros(SPAN_AFTER), levels, np.zeros(SPAN_BEFORE + 32)])
        self.gain = gain
        self.noise = noise
        self.rng = rng

    def word(self, n, phase):
        h = pulse(phase)
        base = SPAN_AFTER + 32 * n
        segment = self.levels[base - SPAN_AFTER:base + 32 + SPAN_BEFORE]
        analog = np.convolve(segment, h)[SPAN_AFTER + SPAN_BEFORE:SPAN_AFTER + SPAN_BEFORE + 32]
        analog = self.gain * analog + self.noise * self.rng.standard_normal(32)
        return np.clip(np.rint(analog).astype(np.int64), -64, 63)


def equalizer_presets(phase, gain, target, pam8, ntaps, post):
    """Least-squares FFE and DFE tap for the pulse at a phase, in the block's number formats."""
    steps = 7 if pam8 else 5
    h = pulse(phase) * gain / steps
    span = np.arange(-SPAN_BEFORE - ntaps, SPAN_AFTER + ntaps)
    rows = []
    for m in span:
        # y_j = sum_i c_i/32 * x(j - post + i), x_j = sum_k h_k a_(j-k)
        row = []
        for i in range(ntaps):
            k = m - post + i
            index = k + SPAN_BEFORE
            row.append(h[index] / 32 if 0 <= index < h.size else 0.0)
        rows.append(row)
    matrix = np.array(rows)
    wanted = np.where(span == 0, float(target), 0.0)
    keep = span != 1
    coef, *_ = np.linalg.lstsq(matrix[keep], wanted[keep], rcond=None)
    coef = np.clip(np.rint(coef), -128, 127).astype(int)
    dfe = int(np.rint(matrix[span == 1][0] @ coef))
    return [int(c) for c in coef], dfe
