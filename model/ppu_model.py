"""Bit-exact reference model of the Borage-PPU lane and the top's merge."""

from collections import deque
from dataclasses import dataclass, field

# Sizes
INDEX_BITS = 38
COUNT_BITS = 37
WINDOW = 28
WINDOW_LEAD = 3
DELAY_LINE = 16
PULSE_ACTIVE = 40
QUEUE_DEPTH = 16
RING_AGE_LIMIT = 960
PHASES = 32
TEMPLATE_WORDS = 256

# Service-time approximation in core cycles
CYCLES_PER_SAMPLE = 115.0 / 50.0
FIT_CYCLES = 26
PUSH_DELAY = 25
DISPATCH_DELAY = 26

# Configuration defaults
DEFAULT_THRESHOLD = 400
DEFAULT_HOLDOFF = 4
DEFAULT_RESIDUAL_THRESHOLD = 300

# Event flags
FLAG_UNRESOLVED = 1 << 61
FLAG_PILED_UP = 1 << 60
FLAG_SATURATED = 1 << 59
FLAG_LOST = 1 << 58


def track_baseline(accumulator, x):
    """One quiet-sample update of the 14.8 baseline accumulator."""
    return accumulator + (((x << 8) - accumulator) >> 6)


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class LaneConfig:
    threshold: int = DEFAULT_THRESHOLD
    holdoff: int = DEFAULT_HOLDOFF
    residual_threshold: int = DEFAULT_RESIDUAL_THRESHOLD


@dataclass
class Event:
    lane: int
    onset: int
    phase: int
    amplitude: int
    count: int
    unresolved: bool = False
    piled_up: bool = False
    saturated: bool = False
    lost: bool = False

    def key(self):
        return (self.onset << 5) | self.phase

    def word(self):
        word = self.lane << 62
        word |= int(self.unresolved) << 61
        word |= int(self.piled_up) << 60
        word |= int(self.saturated) << 59
        word |= int(self.lost) << 58
        word |= (self.amplitude & 0xFFFF) << 42
        word |= (self.count & ((1 << COUNT_BITS) - 1)) << 5
        word |= self.phase
        return word


@dataclass
class Counters:
    onsets: int = 0
    events: int = 0
    lost: int = 0
    unresolved: int = 0

    def as_list(self):
        return [self.onsets, self.events, self.lost, self.unresolved]


@dataclass
class Onset:
    onset: int
    phase: int
    count: int
    accepted_at: float
    departs_at: float = 0.0
    dispatched: bool = False
    pushed_at: float = 0.0


@dataclass
class LaneResult:
    events: list
    counters: Counters
    onsets: list = field(default_factory=list)
    max_queue: int = 0
    baseline: list = field(default_factory=list)


# Template words
def pack_taps(taps):
    word = 0
    for position, tap in enumerate(taps):
        word |= (tap & 0xFFF) << (12 * position)
    return word


def pack_norm(reciprocal, shift):
    assert 0 <= reciprocal < (1 << 24) and 0 <= shift < 32
    return reciprocal | (shift << 24)


def unpack_phase(words, phase):
    taps = []
    for w in range(7):
        word = words[phase * 8 + w]
        for position in range(4):
            taps.append(to_signed(word >> (12 * position), 12))
    norm = words[phase * 8 + 7]
    return taps, norm & 0xFFFFFF, (norm >> 24) & 0x1F


# Fit arithmetic
def fit_amplitude(residual, taps, reciprocal, shift):
    total = sum(r * t for r, t in zip(residual, taps))
    assert -(1 << 31) <= total < (1 << 31)
    product = total * reciprocal
    if shift == 0:
        full = product
    else:
        full = (product + (1 << (shift - 1))) >> shift
    amplitude = sat16(full)
    return amplitude, amplitude != full


def subtract_fit(residual, taps, amplitude):
    return [sat16(r - ((amplitude * t + 1024) >> 11)) for r, t in zip(residual, taps)]


class Lane:
    """One lane from the first file sample on, after a constant lead-in."""

    def __init__(self, number, templates, config=None, lead=0):
        self.number = number
        self.phases = [unpack_phase(templates, p) for p in range(PHASES)]
        self.config = config or LaneConfig()
        self.lead = lead

    def detect(self, samples, blocked=None):
        # Lead-in state: baseline settled on the lead value, no pulse active
        config = self.config
        accumulator = self.lead << 8
        delay_line = deque([[self.lead, True] for _ in range(DELAY_LINE)])
        active = 0
        holdoff = 0
        y_history = [0, 0]
        d_previous = 0
        hit_previous = False
        blocked = blocked or (lambda n: False)

        y_values = []
        baseline = []
        triggers = []
        for n, x in enumerate(samples):
            b = (accumulator + 128) >> 8
            y = x - b
            y_values.append(y)
            baseline.append(b)

            d = y - y_history[0]
            y_history = [y_history[1], y]
            hit = d >= config.threshold

            quiet = not (hit or active > 0)
            if hit:
                for entry in delay_line:
                    entry[1] = False
                active = PULSE_ACTIVE
            elif active > 0:
                active -= 1

            delay_line.append([x, quiet])
            leaving_x, leaving_quiet = delay_line.popleft()
            if leaving_quiet:
                accumulator = track_baseline(accumulator, leaving_x)
            assert 0 <= accumulator <= 16383 << 8

            if hit and not hit_previous and holdoff == 0:
                phase = (32 * (config.threshold - 1 - d_previous)) // (d - d_previous)
                assert 0 <= phase < PHASES
                triggers.append((n - 1, phase, not blocked(n)))
                holdoff = config.holdoff
            elif holdoff > 0:
                holdoff -= 1

            hit_previous = hit
            d_previous = d
        return y_values, triggers, baseline

    def schedule(self, triggers, mark):
        # Queue-full and age drops depend on timing in the design. We take a
        # fixed fit time and an event FIFO that never fills, so only cases
        # that keep the queue well short of full compare exactly.
        counters = Counters()
        queue = []
        losses = []
        engine_free = 0.0
        last_departure = 0.0
        max_queue = 0
        for onset, phase, accepted in triggers:
            if not accepted:
                continue
            counters.onsets += 1
            now = (onset + 1) * CYCLES_PER_SAMPLE
            pending = sum(1 for entry in queue[-2 * QUEUE_DEPTH:] if entry.departs_at > now)
            max_queue = max(max_queue, pending + 1)
            if pending >= QUEUE_DEPTH:
                counters.lost += 1
                losses.append(now)
                continue
            count = onset if mark is None or onset < mark else onset - mark
            entry = Onset(onset, phase, count, now)
            ready = (onset + 1 + DISPATCH_DELAY) * CYCLES_PER_SAMPLE
            dispatch = max(ready, engine_free)
            aged_at = (onset - WINDOW_LEAD + RING_AGE_LIMIT + 1) * CYCLES_PER_SAMPLE
            if aged_at < dispatch:
                entry.departs_at = max(aged_at, last_departure)
                counters.lost += 1
                losses.append(entry.departs_at)
            else:
                entry.departs_at = dispatch
                entry.dispatched = True
                entry.pushed_at = dispatch + PUSH_DELAY
                engine_free = dispatch + FIT_CYCLES
            last_departure = entry.departs_at
            queue.append(entry)
        return queue, losses, counters, max_queue

    def fit(self, y_values, queue, losses, counters):
        # Fits in queue order on the residual left by every earlier fit
        residual = [0] * WINDOW_LEAD + list(y_values)
        events = []
        last_push = float("-inf")
        for position, entry in enumerate(queue):
            if not entry.dispatched:
                continue
            start = entry.onset - WINDOW_LEAD
            window = residual[start + WINDOW_LEAD:start + WINDOW_LEAD + WINDOW]
            assert len(window) == WINDOW, "onset too close to the end of the samples"
            taps, reciprocal, shift = self.phases[entry.phase]
            amplitude, saturated = fit_amplitude(window, taps, reciprocal, shift)
            updated = subtract_fit(window, taps, amplitude)
            residual[start + WINDOW_LEAD:start + WINDOW_LEAD + WINDOW] = updated

            following = queue[position + 1].onset if position + 1 < len(queue) else None
            piled_up = following is not None and following <= start + WINDOW - 1
            checked = following - start if piled_up else WINDOW
            largest = max((abs(value) for value in updated[:checked]), default=0)
            unresolved = largest > self.config.residual_threshold

            lost = any(last_push < when <= entry.pushed_at for when in losses)
            last_push = entry.pushed_at
            events.append(Event(self.number, entry.onset, entry.phase, amplitude, entry.count,
                                unresolved, piled_up, saturated, lost))
            counters.events += 1
            counters.unresolved += int(unresolved)
        return events

    def run(self, samples, mark=None, blocked=None):
        y_values, triggers, baseline = self.detect(samples, blocked)
        queue, losses, counters, max_queue = self.schedule(triggers, mark)
        events = self.fit(y_values, queue, losses, counters)
        return LaneResult(events, counters, queue, max_queue, baseline)


def merge(results):
    events = [event for result in results for event in result.events]
    return sorted(events, key=lambda event: (event.key(), event.lane))


def veto_from_toggles(toggles):
    """Level at sample n from a sorted list of toggle indexes, low before the first."""
    def vetoed(n):
        level = False
        for toggle in toggles:
            if toggle > n:
                break
            level = not level
        return level
    return vetoed


def run_case(trains, templates, config=None, lead=0, mark=None, veto_toggles=None,
             run_toggles=None):
    """Run every lane present in trains (lane -> samples); returns events and per-lane results.

    Onsets are accepted with run high and veto low. Run starts high, and each of
    run_toggles flips it, as each of veto_toggles flips veto.
    """
    vetoed = veto_from_toggles(veto_toggles or [])
    stopped = veto_from_toggles(run_toggles or [])
    blocked = None
    if veto_toggles or run_toggles:
        blocked = lambda n: vetoed(n) or stopped(n)
    results = {}
    for number, samples in sorted(trains.items()):
        lane = Lane(number, templates, config, lead)
        results[number] = lane.run(samples, mark, blocked)
    return merge(results.values()), results
