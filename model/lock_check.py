"""Metrics of the lock check for a pilot displaced against the frame position, and its misses in noise.

Run from the project's root: python3 model/lock_check.py
"""
import numpy as np

import cpm
import frame
import stimulus

PHASES = 512
NOISE_PILOTS = 400
DATA_DRAWS = 20
EARLY_DRAWS = 50
NOISY = dict(es_n0_db=9.0, echo_range=(0.10, 0.30), amplitude=(190.0, 180.0))


def window_metric(samples, start, check):
    """Metric of one 64-sample window of the same samples on both antennas."""
    window = (samples[start:start + frame.WINDOW].real, samples[start:start + frame.WINDOW].imag)
    return frame.metric(window, window, check)


# CLEAN CHANNEL
# The exact pilot phase, rotated through every carrier phase, at each lag L that keeps both windows
# inside the pilot block.
pilot = np.exp(1j * cpm.continuous_phase(cpm.pilot_symbols(), np.arange(cpm.PILOT_LENGTH)))
rotations = np.exp(2j * np.pi * np.arange(PHASES) / PHASES)
lags = range(-frame.TEMPLATE_START, cpm.PILOT_SAMPLES - frame.CHECK_START - frame.WINDOW + 1)
first_only = {}
both = {}
for lag in lags:
    first = np.array([window_metric(pilot * turn, frame.TEMPLATE_START + lag, False) for turn in rotations])
    second = np.array([window_metric(pilot * turn, frame.CHECK_START + lag, True) for turn in rotations])
    first_only[lag] = (first.min(), first.max())
    both[lag] = (np.minimum(first, second).min(), np.minimum(first, second).max())

# Beyond that the second window reaches the data after the pilot, drawn at random here.
generator = np.random.default_rng(1)
late_lags = range(max(lags) + 1, cpm.PILOT_SAMPLES - frame.TEMPLATE_START - frame.WINDOW + 1)
late_first = 0
late_both = 0
for draw in range(DATA_DRAWS):
    symbols = np.concatenate((cpm.pilot_symbols(), 2 * generator.integers(0, 4, 64) - 3))
    stream = np.exp(1j * cpm.continuous_phase(symbols, np.arange(len(symbols)) % cpm.FRAME_LENGTH))
    for turn in rotations[::PHASES // 64]:
        for lag in late_lags:
            first = window_metric(stream * turn, frame.TEMPLATE_START + lag, False)
            second = window_metric(stream * turn, frame.CHECK_START + lag, True)
            late_first = max(late_first, first)
            late_both = max(late_both, min(first, second))

# Before it the first window reaches the data ahead of the pilot, drawn at random too. Here the
# share of draws, carrier phases and lags at which both windows reach the default threshold is
# counted as well.
early_lags = range(-(frame.CHECK_START + frame.WINDOW - 1), -frame.TEMPLATE_START)
early_both = 0
early_hits = 0
early_tries = 0
for draw in range(EARLY_DRAWS):
    lead = 2 * generator.integers(0, 4, 72) - 3
    symbols = np.concatenate((lead, cpm.pilot_symbols()))
    positions = np.concatenate((np.arange(cpm.FRAME_LENGTH - len(lead), cpm.FRAME_LENGTH),
                                np.arange(cpm.PILOT_LENGTH)))
    stream = np.exp(1j * cpm.continuous_phase(symbols, positions))
    offset = 2 * len(lead)
    for turn in rotations[::PHASES // 32]:
        for lag in early_lags:
            first = window_metric(stream * turn, offset + frame.TEMPLATE_START + lag, False)
            second = window_metric(stream * turn, offset + frame.CHECK_START + lag, True)
            early_both = max(early_both, min(first, second))
            early_hits += min(first, second) >= 128
            early_tries += 1

far_first = [(first_only[lag][1], lag) for lag in lags if abs(lag) >= 2]
far_both = [(both[lag][1], lag) for lag in lags if abs(lag) >= 2]
print("clean channel, lags -4 to %d, %d carrier phases" % (max(lags), PHASES))
for lag in (-1, 0, 1):
    print("  L = %+d: first window %d to %d, both windows %d to %d" % (lag, *first_only[lag], *both[lag]))
print("  |L| >= 2, highest first window:", sorted(far_first, reverse=True)[:4])
print("  |L| >= 2, highest of both windows:", sorted(far_both, reverse=True)[:4])
print("  lags %d to %d, %d data draws: first window up to %d, both windows up to %d" % (
    min(late_lags), max(late_lags), DATA_DRAWS, late_first, late_both))
print("  lags %d to %d, %d data draws, 32 phases: both windows up to %d, at least 128 in %d of %d" % (
    min(early_lags), max(early_lags), EARLY_DRAWS, early_both, early_hits, early_tries))

# NOISE
# The second pilot of a two-frame case at the noisy case's Es/N0 and channel, one case a seed.
misses = {lag: [0, 0] for lag in (-1, 0, 1, -2, 2, 14, 161)}
for seed in range(NOISE_PILOTS):
    case = stimulus.make_case("lock_check", 1000 + seed, 2, offset_range=(0, 1), **NOISY)
    base = 2 * cpm.FRAME_LENGTH + stimulus.MAIN_TAP
    for lag in misses:
        metrics = []
        for start, check in ((frame.TEMPLATE_START, False), (frame.CHECK_START, True)):
            first = base + start + lag
            windows = [(case.adc_i[antenna, first:first + frame.WINDOW], case.adc_q[antenna, first:first + frame.WINDOW])
                       for antenna in range(2)]
            metrics.append(frame.metric(windows[0], windows[1], check))
        misses[lag][0] += metrics[0] < 128
        misses[lag][1] += min(metrics) < 128
print("noisy case channel at %.0f dB, %d pilots, at threshold 128" % (NOISY["es_n0_db"], NOISE_PILOTS))
for lag, (first, checked) in misses.items():
    word = "misses" if abs(lag) <= 1 else "hits"
    first, checked = (first, checked) if abs(lag) <= 1 else (NOISE_PILOTS - first, NOISE_PILOTS - checked)
    print("  L = %+d, %s: first window %.1f%%, both windows %.1f%%" % (lag, word, 100 * first / NOISE_PILOTS,
                                                                        100 * checked / NOISE_PILOTS))
