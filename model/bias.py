#!/usr/bin/env python3
"""Pile-up bias against spacing, isolated-pulse residuals and the detector's resolving time, as reST tables."""

import argparse
import random
import sys

import templates
from gen_cases import HOLDOFF, LEAD, RESIDUAL_THRESHOLD, THRESHOLD, Train, spectrum_amplitude
from ppu_model import Lane, LaneConfig, fit_amplitude, subtract_fit

FIRST = 40


def pair(words, config, spacing, fraction, amplitude):
    train = Train(FIRST + spacing + 100)
    train.add(FIRST + fraction, amplitude)
    train.add(FIRST + fraction + spacing, amplitude)
    samples = train.digitize(None, noise=0.0)
    return Lane(0, words, config, LEAD).run(samples).events


def print_table(header, widths, rows):
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    print(rule)
    for cells in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)


def isolated(phases):
    # Largest residual and amplitude error of single pulses for two thresholds
    amplitudes = (1200, 1600, 2000, 2500, 3000, 3500)
    columns = {}
    for threshold in (THRESHOLD, 400):
        words = templates.build(threshold)
        config = LaneConfig(threshold, HOLDOFF, RESIDUAL_THRESHOLD)
        for amplitude in amplitudes:
            residual, error = 0, 0.0
            for step in range(phases):
                train = Train(140)
                train.add(FIRST + (step + 0.5) / phases, amplitude)
                samples = train.digitize(None, noise=0.0)
                lane = Lane(0, words, config, LEAD)
                y_values, triggers, _ = lane.detect(samples)
                onset, phase, _ = triggers[0]
                taps, reciprocal, shift = lane.phases[phase]
                window = y_values[onset - 3:onset + 25]
                fitted, _ = fit_amplitude(window, taps, reciprocal, shift)
                residual = max(residual, max(abs(r) for r in subtract_fit(window, taps, fitted)))
                error = max(error, abs(fitted / amplitude - 1.0))
            columns[(threshold, amplitude)] = (residual, 100.0 * error)
    rows = []
    for amplitude in amplitudes:
        cells = [str(amplitude)]
        for threshold in (THRESHOLD, 400):
            residual, error = columns[(threshold, amplitude)]
            cells += [str(residual), f"{error:.2f}"]
        rows.append(cells)
    print_table(("amplitude", f"residual, T {THRESHOLD}", "error (%)", "residual, T 400", "error (%)"),
                (9, 16, 9, 15, 9), rows)


def resolving(pairs):
    # Share of pulse pairs from the cases' spectrum that give two onsets, against spacing
    rng = random.Random(1111)
    config = LaneConfig(THRESHOLD, HOLDOFF, RESIDUAL_THRESHOLD)
    lane = Lane(0, [0] * 256, config, LEAD)
    step = 0.125
    shares = {}
    for eighth in range(0, 81):
        spacing = eighth * step
        resolved = 0
        for _ in range(pairs):
            train = Train(FIRST + 100)
            start = FIRST + rng.random()
            train.add(start, spectrum_amplitude(rng))
            train.add(start + spacing, spectrum_amplitude(rng))
            resolved += int(len(lane.detect(train.digitize(None, noise=0.0))[1]) == 2)
        shares[spacing] = resolved / pairs
    if shares[10.0] != 1.0:
        print("pairs 10 samples apart are not all resolved", file=sys.stderr)
        return 1

    # A pair closer than the resolving time counts as merged, so it is the integral of the
    # share not resolved, which gives the same expected count of merges in a Poisson train
    resolving_time = sum(1.0 - share for share in shares.values()) * step
    resolving_time -= 0.5 * step * (1.0 - shares[0.0])
    shown = [4.5 + 0.25 * quarter for quarter in range(9)] + [7.0, 8.0]
    rows = [(f"{spacing:.2f}", f"{100.0 * shares[spacing]:.1f}") for spacing in shown]
    print_table(("spacing", "resolved (%)"), (7, 12), rows)
    print(f"resolving time {resolving_time:.2f} samples, {resolving_time * 20.0:.0f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--amplitude", type=float, default=2000.0)
    parser.add_argument("--phases", type=int, default=16, help="start fractions per point")
    parser.add_argument("--isolated", action="store_true",
                        help="print the residuals of single pulses instead")
    parser.add_argument("--resolving", action="store_true",
                        help="print the share of pairs that give two onsets, and the resolving time")
    arguments = parser.parse_args()
    if arguments.isolated:
        isolated(arguments.phases * 4)
        return 0
    if arguments.resolving:
        return resolving(arguments.phases * 50)

    words = templates.build(THRESHOLD)
    config = LaneConfig(THRESHOLD, HOLDOFF, RESIDUAL_THRESHOLD)
    amplitude = arguments.amplitude
    rows = []
    for spacing in range(6, 28):
        errors = ([], [])
        unresolved = [0, 0]
        for step in range(arguments.phases):
            events = pair(words, config, spacing, (step + 0.5) / arguments.phases, amplitude)
            if len(events) != 2:
                print(f"spacing {spacing}: {len(events)} events", file=sys.stderr)
                return 1
            for position, event in enumerate(events):
                errors[position].append(100.0 * (event.amplitude / amplitude - 1.0))
                unresolved[position] += int(event.unresolved)
        rows.append((spacing, errors, unresolved))

    def percent(value):
        text = f"{value:+.1f}"
        return "0.0" if text in ("+0.0", "-0.0") else text

    def summary(values):
        mean = percent(sum(values) / len(values))
        return f"{mean} ({percent(min(values))} to {percent(max(values))})"

    header = ("spacing", "first pulse (%)", "second pulse (%)", "first unresolved",
              "second unresolved")
    table = []
    for spacing, errors, unresolved in rows:
        table.append((str(spacing), summary(errors[0]), summary(errors[1]),
                      f"{unresolved[0]} of {arguments.phases}", f"{unresolved[1]} of {arguments.phases}"))
    print_table(header, (7, 23, 23, 16, 17), table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
