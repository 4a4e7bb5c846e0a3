#!/usr/bin/env python3
"""Self-check of the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import templates
from gen_cases import AMPLITUDE_HIGH, AMPLITUDE_LOW, LEAD, THRESHOLD, Train
from ppu_model import (Event, Lane, LaneConfig, fit_amplitude, merge, pack_norm, run_case,
                       subtract_fit, track_baseline, veto_from_toggles)

WORDS = templates.build(THRESHOLD)
CONFIG = LaneConfig(threshold=THRESHOLD)


def check_fit(window, taps, reciprocal, shift, amplitude, saturated, residual):
    got = fit_amplitude(window, taps, reciprocal, shift)
    assert got == (amplitude, saturated), f"amplitude {got}, expected {(amplitude, saturated)}"
    updated = subtract_fit(window, taps, got[0])
    assert updated == residual, f"residual {updated}, expected {residual}"


def check_isolated(words, tolerance=0.01):
    """Every isolated pulse in the amplitude range comes back within tolerance."""
    failures = []
    for amplitude in range(AMPLITUDE_LOW, AMPLITUDE_HIGH + 1, 300):
        for step in range(32):
            train = Train(120)
            train.add(40 + step / 32, amplitude)
            events = Lane(0, words, CONFIG, LEAD).run(train.digitize(None, noise=0.0)).events
            error = events[0].amplitude / amplitude - 1.0 if len(events) == 1 else None
            if error is None or abs(error) > tolerance or events[0].unresolved:
                failures.append((amplitude, step, error))
    assert not failures, f"{len(failures)} isolated pulses off, first {failures[0]}"


class FitArithmetic(unittest.TestCase):
    # Four taps of 1024 give an energy of 2^22, so R = 2^20 with s = 31 is exact
    taps = [1024] * 4 + [0] * 24
    reciprocal = 1 << 20
    shift = 31

    def test_rounding_half_up(self):
        # S = 1024 * 403, A = 201.5 rounds to 202, f = 101.5 floors to 101
        window = [100, 101, 99, 103] + [0] * 24
        check_fit(window, self.taps, self.reciprocal, self.shift, 202, False,
                  [-1, 0, -2, 2] + [0] * 24)

    def test_negative_floor(self):
        # A = -201.5 + 0.5 floors to -201, f = -100 exactly
        window = [-100, -101, -99, -103] + [0] * 24
        check_fit(window, self.taps, self.reciprocal, self.shift, -201, False,
                  [0, -1, 1, -3] + [0] * 24)

    def test_saturation(self):
        # S / 2048 = 65534 clips to 32767, f = 16384
        window = [32767] * 4 + [0] * 24
        check_fit(window, self.taps, self.reciprocal, self.shift, 32767, True,
                  [16383] * 4 + [0] * 24)

    def test_zero_shift(self):
        amplitude, saturated = fit_amplitude([3] + [0] * 27, [5] + [0] * 27, 2, 0)
        self.assertEqual((amplitude, saturated), (30, False))

    def test_wrong_expectation_fails(self):
        window = [100, 101, 99, 103] + [0] * 24
        with self.assertRaises(AssertionError):
            check_fit(window, self.taps, self.reciprocal, self.shift, 201, False,
                      [-1, 0, -2, 2] + [0] * 24)


class Detector(unittest.TestCase):
    def test_phase_interpolation(self):
        # d = 0, 50, 250 against T = 100: p = floor(32 * 49 / 200) = 7 at o = 2
        samples = [LEAD, LEAD, LEAD + 50, LEAD + 250, LEAD + 250, LEAD + 250] + [LEAD + 250] * 40
        lane = Lane(0, WORDS, LaneConfig(threshold=100), LEAD)
        _, triggers, _ = lane.detect(samples)
        self.assertEqual(triggers[0][:2], (2, 7))

    def test_lead_in_gives_zero(self):
        y_values, triggers, baseline = Lane(0, WORDS, CONFIG, LEAD).detect([LEAD] * 50)
        self.assertEqual(set(y_values), {0})
        self.assertEqual(set(baseline), {LEAD})
        self.assertEqual(triggers, [])

    def test_baseline_settling(self):
        # A quiet level only pulls the accumulator down exactly, because the
        # shift floors, so a step of one count above the lead comes first
        for offset in (-768, -63, -40, -1, 0, 5, 200, 1280):
            accumulator = (LEAD << 8) + offset
            for _ in range(300):
                accumulator = track_baseline(accumulator, LEAD + 1)
            for _ in range(300):
                accumulator = track_baseline(accumulator, LEAD)
            self.assertEqual(accumulator, LEAD << 8)
        self.assertEqual(track_baseline((LEAD << 8) - 63, LEAD), (LEAD << 8) - 63)

    def test_baseline_ignores_veto(self):
        train = Train(600, [LEAD + 20.0] * 600)
        for start in (60.3, 200.7, 340.1, 480.5):
            train.add(start, 2000)
        samples = train.digitize(None, noise=0.0)
        lane = Lane(0, WORDS, CONFIG, LEAD)
        free = lane.run(samples)
        vetoed = lane.run(samples, blocked=veto_from_toggles([150, 400]))
        self.assertEqual(free.baseline, vetoed.baseline)
        self.assertEqual(free.counters.onsets, 4)
        self.assertEqual(vetoed.counters.onsets, 2)
        self.assertEqual([e.amplitude for e in vetoed.events],
                         [free.events[0].amplitude, free.events[3].amplitude])


class Pulses(unittest.TestCase):
    def test_isolated_within_one_percent(self):
        check_isolated(WORDS)

    def test_bad_normalization_is_caught(self):
        # R three percent high in every phase must fail the isolated check
        bad = list(WORDS)
        for phase in range(32):
            norm = bad[phase * 8 + 7]
            bad[phase * 8 + 7] = pack_norm(int((norm & 0xFFFFFF) * 1.03), norm >> 24 & 0x1F)
        with self.assertRaises(AssertionError):
            check_isolated(bad)

    def test_queue_full_loses_onsets(self):
        # Pulses every 8 samples outrun the 26-cycle fit
        train = Train(800)
        for number in range(60):
            train.add(40 + 8 * number + 0.3, 2000)
        result = Lane(0, WORDS, CONFIG, LEAD).run(train.digitize(None, noise=0.0))
        counters = result.counters
        self.assertEqual(counters.onsets, 60)
        self.assertGreater(counters.lost, 0)
        self.assertEqual(counters.events + counters.lost, counters.onsets)
        self.assertTrue(any(event.lost for event in result.events))
        self.assertFalse(result.events[0].lost)


class Merge(unittest.TestCase):
    def test_ties_go_to_lower_lane(self):
        events = [Event(2, 100, 4, 1, 0), Event(1, 100, 4, 1, 0), Event(3, 100, 3, 1, 0),
                  Event(0, 99, 31, 1, 0)]

        class Result:
            def __init__(self, found):
                self.events = found

        order = [(e.lane, e.onset, e.phase) for e in merge([Result(events)])]
        self.assertEqual(order, [(0, 99, 31), (3, 100, 3), (1, 100, 4), (2, 100, 4)])

    def test_event_word(self):
        event = Event(3, 1234, 17, -2, 0x1ABCDEF012, unresolved=True, piled_up=False,
                      saturated=True, lost=True)
        self.assertEqual(event.word(), 0xEFFFFB579BDE0251)

    def test_run_low_discards_onsets(self):
        train = Train(600)
        for start in (60.3, 200.7, 340.1, 480.5):
            train.add(start, 2000)
        samples = train.digitize(None, noise=0.0)
        free, _ = run_case({2: samples}, WORDS, CONFIG, LEAD)
        events, results = run_case({2: samples}, WORDS, CONFIG, LEAD, run_toggles=[150, 300])
        self.assertEqual([e.word() for e in events], [free[0].word(), free[2].word(), free[3].word()])
        self.assertEqual(results[2].counters.onsets, 3)

    def test_mark_counts(self):
        train = Train(400)
        for start in (60.2, 250.6):
            train.add(start, 2500)
        samples = train.digitize(None, noise=0.0)
        events, _ = run_case({0: samples, 1: samples}, WORDS, CONFIG, LEAD, mark=200)
        self.assertEqual([e.lane for e in events], [0, 1, 0, 1])
        self.assertEqual(events[0].count, events[0].onset)
        self.assertEqual(events[2].count, events[2].onset - 200)


if __name__ == "__main__":
    unittest.main()
