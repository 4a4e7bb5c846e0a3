"""Pulse shape of the detector front end and the 32-phase template table."""

import math

from ppu_model import (DEFAULT_THRESHOLD, PHASES, WINDOW, WINDOW_LEAD, Lane, LaneConfig,
                       pack_norm, pack_taps)

# Shape in samples at 50 MS/s
RISE = 2.0
DECAY = 5.0
SMOOTHING = 1.0
TAP_PEAK = 2047

# Calibration grid
CALIBRATION_STEPS = 256
CALIBRATION_AMPLITUDES = (1200, 1400, 1650, 1950, 2300, 2700, 3100, 3500)


def _smoothed_exponential(t, tau):
    # Exponential decay from t = 0 convolved with a Gaussian of width SMOOTHING
    sigma = SMOOTHING
    argument = (sigma / tau - t / sigma) / math.sqrt(2.0)
    if argument > 25.0:
        return 0.0
    return 0.5 * math.exp(sigma * sigma / (2.0 * tau * tau) - t / tau) * math.erfc(argument)


def _raw_shape(t):
    return _smoothed_exponential(t, DECAY) - _smoothed_exponential(t, RISE)


def _peak():
    best = 0.0
    for step in range(4000):
        best = max(best, _raw_shape(step / 400.0))
    return best


_PEAK = _peak()


def shape(t):
    """Pulse of unit peak whose charge arrives at t = 0 (samples)."""
    return _raw_shape(t) / _PEAK


def pulse_samples(length, start, amplitude):
    """Samples of one pulse of the given peak amplitude starting at a fractional sample."""
    first = max(0, int(math.floor(start)) - 4)
    last = min(length, int(math.ceil(start)) + 80)
    values = [0.0] * length
    for n in range(first, last):
        values[n] = amplitude * shape(n - start)
    return values


def measure_phase(start_fraction, amplitude, threshold=DEFAULT_THRESHOLD, lead=1000):
    """Onset offset and phase that the detector reports for one noise-free pulse."""
    length = 48
    start = 8 + start_fraction
    pulse = pulse_samples(length, start, amplitude)
    samples = [lead + int(round(value)) for value in pulse]
    lane = Lane(0, [0] * 256, LaneConfig(threshold=threshold), lead)
    _, triggers, _ = lane.detect(samples)
    onset, phase, _ = triggers[0]
    return start - onset, phase


def calibrate(threshold=DEFAULT_THRESHOLD, amplitudes=CALIBRATION_AMPLITUDES):
    """Pulse start relative to the onset sample for each reported phase.

    The detector's phase walks with amplitude, so for each phase we take the
    start that minimizes the largest amplitude-weighted timing error over the
    calibration amplitudes, which bounds the worst residual of the range.
    """
    seen = [[] for _ in range(PHASES)]
    for amplitude in amplitudes:
        for step in range(CALIBRATION_STEPS):
            offset, phase = measure_phase(step / CALIBRATION_STEPS, amplitude, threshold)
            seen[phase].append((amplitude, offset))

    offsets = [None] * PHASES
    for p in range(PHASES):
        if seen[p]:
            offsets[p] = _minimax_offset(seen[p])

    # Phases that no calibration pulse reported take the nearest neighbour's start
    known = [p for p in range(PHASES) if offsets[p] is not None]
    counts = [len(points) for points in seen]
    for p in range(PHASES):
        if offsets[p] is None:
            offsets[p] = offsets[min(known, key=lambda q: (abs(q - p), q))]
    return offsets, counts


def _minimax_offset(points):
    low = min(offset for _, offset in points)
    high = max(offset for _, offset in points)
    best_cost, best_offset = None, low
    for step in range(401):
        candidate = low + (high - low) * step / 400
        cost = max(amplitude * abs(offset - candidate) for amplitude, offset in points)
        if best_cost is None or cost < best_cost:
            best_cost, best_offset = cost, candidate
    return best_offset


def normalization(taps):
    """Largest shift up to 31 with a 24-bit reciprocal, so R / 2^s is nearest 2048 / energy."""
    energy = sum(t * t for t in taps)
    for shift in range(31, -1, -1):
        reciprocal = (2048 * (1 << shift) + energy // 2) // energy
        if reciprocal < (1 << 24):
            return reciprocal, shift
    raise ValueError("template energy too small")


def phase_taps(offset, scale=1.0):
    return [int(round(TAP_PEAK * scale * shape(k - WINDOW_LEAD - offset))) for k in range(WINDOW)]


def build(threshold=DEFAULT_THRESHOLD, scale=1.0):
    """The 256 template words for the given onset threshold and tap scale."""
    offsets, _ = calibrate(threshold)
    words = []
    for p in range(PHASES):
        taps = phase_taps(offsets[p], scale)
        assert max(abs(t) for t in taps) <= TAP_PEAK
        words += [pack_taps(taps[4 * w:4 * w + 4]) for w in range(7)]
        words.append(pack_norm(*normalization(taps)))
    return words
