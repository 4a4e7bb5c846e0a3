#!/usr/bin/env python3
"""Generates the testbench cases in tests/cases from the reference model."""

import argparse
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

import templates
from ppu_model import Lane, LaneConfig, WINDOW, run_case

LANES = 4
LEAD = 1000
THRESHOLD = 100
HOLDOFF = 4
RESIDUAL_THRESHOLD = 300
NOISE = 2.0
AMPLITUDE_LOW = 1200
AMPLITUDE_HIGH = 3500
LINES = (1350, 1700, 2150, 2650, 3250)
SAMPLES_PER_US = 50.0

# Placement margins in samples
FIRST_PULSE = 40
TAIL = 64
EDGE_GUARD = 40
MARK_GUARD = 16

# An exact case must leave the queue far from full, because the design's
# service time differs a little from the model's fixed 26 cycles.
EXACT_QUEUE_LIMIT = 10
NO_MARK = 0xFFFFFFFF


class Train:
    """One lane's analogue signal before the ADC, built pulse by pulse."""

    def __init__(self, length, baseline=None):
        self.length = length
        self.values = [float(LEAD)] * length if baseline is None else list(baseline)
        self.starts = []

    def add(self, start, amplitude):
        self.starts.append(start)
        for n, value in enumerate(templates.pulse_samples(self.length, start, amplitude)):
            if value:
                self.values[n] += value

    def digitize(self, rng, noise=NOISE):
        samples = []
        for value in self.values:
            sample = int(round(value + (rng.gauss(0.0, noise) if noise else 0.0)))
            samples.append(min(16383, max(0, sample)))
        return samples


def spectrum_amplitude(rng):
    # Five lines with 1% spread over a flat continuum
    if rng.random() < 0.7:
        return rng.choice(LINES) * (1.0 + 0.01 * rng.gauss(0.0, 1.0))
    return rng.uniform(AMPLITUDE_LOW, AMPLITUDE_HIGH)


def poisson_starts(rng, rate_mhz, first, last, keep=None):
    starts = []
    position = first + rng.expovariate(rate_mhz / SAMPLES_PER_US)
    while position < last:
        if keep is None or keep(position):
            starts.append(position)
        position += rng.expovariate(rate_mhz / SAMPLES_PER_US)
    return starts


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(root, name, samples, words, config, mark=None, veto=(), run=(), offered=None,
               exact=True, title=""):
    used = [lane for lane in range(LANES) if samples.get(lane) is not None]
    length = max(len(samples[lane]) for lane in used)
    trains = {lane: samples[lane] for lane in used}
    events, results = run_case(trains, words, config, LEAD, mark, list(veto), list(run))

    worst_queue = max(result.max_queue for result in results.values())
    if exact and worst_queue > EXACT_QUEUE_LIMIT:
        raise SystemExit(f"{name}: queue reaches {worst_queue}, too close to full for exact comparison")
    last_onset = max((event.onset for event in events), default=0)
    if last_onset + WINDOW + TAIL - 4 > length:
        raise SystemExit(f"{name}: onset {last_onset} too close to the end")

    header = [length, sum(1 << lane for lane in used), LEAD, config.threshold, config.holdoff,
              config.residual_threshold, len(events), NO_MARK if mark is None else mark]
    for lane in range(LANES):
        counters = results[lane].counters.as_list() if lane in results else [0, 0, 0, 0]
        header += counters

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "case.hex": hex_lines(header, 8),
        "templates.hex": hex_lines(words, 12),
        "events.hex": hex_lines([event.word() for event in events], 16),
        "keys.hex": hex_lines([event.onset for event in events], 10),
        "veto.hex": hex_lines(list(veto) + [NO_MARK], 8),
        "run.hex": hex_lines(list(run) + [NO_MARK], 8),
        "info.hex": hex_lines([int(exact)] + [offered.get(lane, 0) for lane in range(LANES)], 8),
    }
    for lane in range(LANES):
        train = samples.get(lane) or [LEAD] * length
        files[f"samples{lane}.hex"] = hex_lines(train, 4)
    for file_name, text in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)

    flags = sum(1 for event in events if event.word() >> 61 & 1)
    piled = sum(1 for event in events if event.word() >> 60 & 1)
    print(f"{name:16s} {length:6d} samples  lanes {header[1]:x}  events {len(events):5d}  "
          f"unresolved {flags:4d}  piled up {piled:4d}  queue {worst_queue:2d}  "
          f"{'exact' if exact else 'approximate'}  {title}")
    return events, results


def phase_starts(amplitude, threshold):
    # Middle of the start fractions that the detector reports as each phase
    found = {}
    for step in range(256):
        found.setdefault(templates.measure_phase(step / 256, amplitude, threshold)[1], []).append(step)
    return {phase: steps[len(steps) // 2] / 256 for phase, steps in found.items()}


def case_single_phases(root, words, config):
    # Isolated pulses in lane 0, two amplitudes for every phase. Noise can move
    # a pulse into a neighbouring phase, so spare slots at the end take retries
    # for any phase still missing, with the noise of earlier samples unchanged.
    spacing = 60
    count = 64
    spare = 8
    levels = [AMPLITUDE_LOW + (AMPLITUDE_HIGH - AMPLITUDE_LOW) * level / 7 for level in range(8)]
    starts = {amplitude: phase_starts(amplitude, config.threshold) for amplitude in levels}
    length = FIRST_PULSE + (count + spare) * spacing + TAIL
    train = Train(length)
    for k in range(count):
        amplitude = levels[(k * 3) % 8]
        train.add(FIRST_PULSE + k * spacing + starts[amplitude][k % 32], amplitude)

    lane = Lane(0, words, config, LEAD)
    for slot in range(count, count + spare + 1):
        samples = train.digitize(random.Random(101))
        found = {phase for _, phase, _ in lane.detect(samples)[1]}
        missing = sorted(set(range(32)) - found)
        if not missing or slot == count + spare:
            break
        amplitude = levels[slot % 8]
        train.add(FIRST_PULSE + slot * spacing + starts[amplitude][missing[0]], amplitude)
    if missing:
        raise SystemExit(f"single_phases: phases {missing} never reached")
    write_case(root, "single_phases", {0: samples}, words, config, offered={0: len(train.starts)},
               title="isolated pulses, every phase")


def case_random_four(root, words, config):
    rng = random.Random(202)
    length = 4000
    samples, offered = {}, {}
    for lane in range(LANES):
        train = Train(length)
        for start in poisson_starts(rng, 1.0, FIRST_PULSE, length - TAIL - WINDOW):
            train.add(start, spectrum_amplitude(rng))
        samples[lane] = train.digitize(rng)
        offered[lane] = len(train.starts)
    write_case(root, "random_four", samples, words, config, offered=offered,
               title="four lanes, Poisson 1 M/s")


def case_pileup_pairs(root, words, config):
    # Pairs of equal pulses 6 to 27 samples apart, a different order in each lane
    rng = random.Random(303)
    spacings = list(range(6, 28))
    slot = 120
    length = FIRST_PULSE + len(spacings) * slot + TAIL
    samples, offered = {}, {}
    for lane in range(LANES):
        train = Train(length)
        order = spacings[lane * 5:] + spacings[:lane * 5]
        for slot_number, spacing in enumerate(order):
            start = FIRST_PULSE + slot_number * slot + rng.random()
            amplitude = rng.uniform(AMPLITUDE_LOW, AMPLITUDE_HIGH)
            train.add(start, amplitude)
            train.add(start + spacing, amplitude)
        samples[lane] = train.digitize(rng)
        offered[lane] = len(train.starts)
    write_case(root, "pileup_pairs", samples, words, config, offered=offered,
               title="equal pairs 6 to 27 samples apart")


def case_saturate(root, words, config):
    # Lane 0 offered about 6.25 M/s against 4.4 M/s of service
    rng = random.Random(404)
    length = 20000
    train = Train(length)
    position = FIRST_PULSE
    while position < length - TAIL - WINDOW - 200:
        train.add(position, spectrum_amplitude(rng))
        position += rng.uniform(6.0, 10.0)
    write_case(root, "saturate", {0: train.digitize(rng)}, words, config,
               offered={0: len(train.starts)}, exact=False, title="lane 0 beyond the service rate")


def case_rate_four(root, words, config):
    rng = random.Random(505)
    length = 10000
    samples, offered = {}, {}
    for lane in range(LANES):
        train = Train(length)
        for start in poisson_starts(rng, 4.1, FIRST_PULSE, length - TAIL - WINDOW):
            train.add(start, spectrum_amplitude(rng))
        samples[lane] = train.digitize(rng)
        offered[lane] = len(train.starts)
    write_case(root, "rate_four", samples, words, config, offered=offered, exact=False,
               title="four lanes, Poisson 4.1 M/s")


def case_ties(root, words, config):
    # Equal keys across lanes, noise-free so that tied lanes see identical
    # samples. Some groups keep the lower lane's engine busy with a burst of
    # small pulses that ends 50 samples before the tie, so the higher lane's
    # event is ready first. The burst's tail has decayed below half a count
    # by the tie, which keeps the tied samples identical.
    rng = random.Random(606)
    group = 300
    groups = 12
    burst = 18
    lead_in = 50 + 9 * burst
    length = FIRST_PULSE + lead_in + groups * group + TAIL
    trains = [Train(length) for _ in range(LANES)]
    ties = []
    for number in range(groups):
        tie = FIRST_PULSE + lead_in + number * group + rng.random()
        amplitude = rng.uniform(AMPLITUDE_LOW, AMPLITUDE_HIGH)
        kind = number % 4
        tied = {0: (0, 1), 1: (0, 1, 2, 3), 2: (1, 2, 3), 3: (2, 3)}[kind]
        for lane in tied:
            trains[lane].add(tie, amplitude)
        if kind == 2:
            trains[0].add(tie, min(AMPLITUDE_HIGH, amplitude * 1.6))
        if kind in (0, 3):
            start = tie - 50 - 8 * (burst - 1)
            for pulse in range(burst):
                trains[tied[0]].add(start + 8 * pulse + rng.random(), AMPLITUDE_LOW)
        ties.append((tied, kind in (0, 3)))

    samples = {lane: trains[lane].digitize(None, noise=0.0) for lane in range(LANES)}
    offered = {lane: len(trains[lane].starts) for lane in range(LANES)}
    events, results = write_case(root, "ties", samples, words, config, offered=offered,
                                 title="equal keys in two to four lanes, noise-free")

    # Every group must tie, and a delayed lower lane must push after the higher one
    pushed = {(lane, (entry.onset << 5) | entry.phase): entry.pushed_at
              for lane, result in results.items() for entry in result.onsets if entry.dispatched}
    lanes_by_key = {}
    for event in events:
        lanes_by_key.setdefault(event.key(), []).append(event.lane)
    tied_groups = [lanes for lanes in lanes_by_key.values() if len(lanes) > 1]
    for (tied, delayed), lanes in zip(ties, tied_groups):
        key = next(key for key, found in lanes_by_key.items() if found is lanes)
        if tuple(lanes) != tied:
            raise SystemExit(f"ties: lanes {lanes} tie where {tied} should")
        if delayed and not pushed[(tied[0], key)] > pushed[(tied[1], key)]:
            raise SystemExit(f"ties: lane {tied[0]} is not delayed at key {key:x}")
    if len(tied_groups) != groups:
        raise SystemExit(f"ties: {len(tied_groups)} tied groups instead of {groups}")


def case_mark_load(root, words, config):
    # Lane 0 still fitting a burst from before the mark when the other lanes
    # push their first events from after it
    rng = random.Random(707)
    length = 4000
    mark = 2000
    burst = 14
    burst_start = mark - MARK_GUARD - 8 * (burst - 1)
    samples, offered = {}, {}
    for lane in range(LANES):
        train = Train(length)
        quiet_from = burst_start - 30 if lane == 0 else mark - MARK_GUARD
        keep = lambda start: not quiet_from <= start <= mark + MARK_GUARD
        for start in poisson_starts(rng, 2.0, FIRST_PULSE, length - TAIL - WINDOW, keep):
            train.add(start, spectrum_amplitude(rng))
        if lane == 0:
            for pulse in range(burst):
                train.add(burst_start + 8 * pulse + rng.random(), spectrum_amplitude(rng))
        samples[lane] = train.digitize(rng)
        offered[lane] = len(train.starts)
    _, results = write_case(root, "mark_load", samples, words, config, mark=mark, offered=offered,
                            title="timestamp mark with lane 0 backlogged")

    last_before = max(entry.pushed_at for entry in results[0].onsets if entry.onset < mark)
    first_after = min(entry.pushed_at for lane in (1, 2, 3) for entry in results[lane].onsets
                      if entry.onset >= mark)
    if not last_before > first_after:
        raise SystemExit("mark_load: lane 0 is not backlogged across the mark")


def case_baseline_rates(root, words, config):
    # Drifting baseline at 0.2 and 2.5 M/s, with two veto intervals
    rng = random.Random(808)
    length = 6000
    veto = [1500, 2300, 4000, 4600]

    def clear_of_veto(start):
        return all(abs(start - edge) > EDGE_GUARD for edge in veto)

    # Drift returns to the lead value, so the next case starts settled
    drift = [LEAD + 30.0 * (1.0 - math.cos(2 * math.pi * n / length))
             + 8.0 * math.sin(6 * math.pi * n / length) for n in range(length)]
    samples, offered = {}, {}
    for lane, rate in enumerate((0.2, 2.5, 0.2, 2.5)):
        train = Train(length, drift)
        for start in poisson_starts(rng, rate, FIRST_PULSE, length - TAIL - WINDOW, clear_of_veto):
            train.add(start, spectrum_amplitude(rng))
        samples[lane] = train.digitize(rng)
        offered[lane] = len(train.starts)
    write_case(root, "baseline_rates", samples, words, config, veto=veto, offered=offered,
               title="baseline drift at low and high rate, veto")


def case_run_stop(root, words, config):
    # Run falls twice while every lane has onsets queued or in the engine,
    # and pulses go on arriving while it is low
    rng = random.Random(1010)
    length = 4000
    run = [1200, 1500, 2600, 2700]
    falls = run[0::2]

    def clear_of_edges(start):
        return all(not edge - 6 <= start <= edge + EDGE_GUARD for edge in run)

    samples, offered = {}, {}
    for lane in range(LANES):
        train = Train(length)
        for start in poisson_starts(rng, 2.5, FIRST_PULSE, length - TAIL - WINDOW, clear_of_edges):
            train.add(start, spectrum_amplitude(rng))
        for fall in falls:
            train.add(fall - 10 - 4 * lane + rng.random(), spectrum_amplitude(rng))
        samples[lane] = train.digitize(rng)
        offered[lane] = len(train.starts)
    _, results = write_case(root, "run_stop", samples, words, config, run=run, offered=offered,
                            title="run stops with onsets pending in every lane")

    for lane, result in results.items():
        for fall in falls:
            if not any(fall - 30 < entry.onset < fall and entry.dispatched for entry in result.onsets):
                raise SystemExit(f"run_stop: lane {lane} has nothing pending when run falls at {fall}")


def case_amplitude_clip(root, words, config):
    # Templates at a quarter of full scale, so large pulses clip the amplitude
    rng = random.Random(909)
    quarter = templates.build(THRESHOLD, scale=0.25)
    length = 1200
    train = Train(length)
    for number, amplitude in enumerate((2000, 6000, 8000, 9000, 12000, 3000, 14000, 7000)):
        train.add(FIRST_PULSE + 120 * number + rng.random(), amplitude)
    write_case(root, "amplitude_clip", {0: train.digitize(rng)}, quarter, config,
               offered={0: len(train.starts)}, title="amplitude saturation with reduced taps")


CASES = (case_single_phases, case_random_four, case_pileup_pairs, case_saturate, case_rate_four,
         case_ties, case_mark_load, case_baseline_rates, case_amplitude_clip, case_run_stop)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    arguments = parser.parse_args()

    root = tempfile.mkdtemp() if arguments.check else arguments.out
    words = templates.build(THRESHOLD)
    config = LaneConfig(THRESHOLD, HOLDOFF, RESIDUAL_THRESHOLD)
    for case in CASES:
        case(root, words, config)

    if arguments.check:
        differences = []
        for name in sorted(os.listdir(root)):
            comparison = filecmp.dircmp(os.path.join(root, name), os.path.join(arguments.out, name))
            differences += [f"{name}/{file_name}" for file_name in
                            comparison.diff_files + comparison.left_only]
        shutil.rmtree(root)
        if differences:
            print("differs from the committed cases:", " ".join(differences))
            return 1
        print("committed cases match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
