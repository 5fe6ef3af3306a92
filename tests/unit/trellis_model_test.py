#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit"))

import cpm  # noqa: E402
import trellis  # noqa: E402
from make_trellis_vectors import cpm_samples, random_symbols  # noqa: E402


def test_successors_on_grid():
    """Every successor of every state lies on the 16 tilted phases, for h = 4/16 and 5/16."""
    for position in range(2):
        h16 = cpm.h_numerator(position)
        for theta in range(16):
            for b in range(4):
                phase = 64 * theta + cpm.full_step(h16, 2 * b - 3) + cpm.tilt_step(h16)
                assert phase % 64 == 0
                assert phase // 64 % 16 == cpm.successor_theta(theta, b, position)


def test_tilt():
    """The tilt of the hardware matches D(n) of the signal definition."""
    for position in range(cpm.FRAME_LENGTH):
        assert 32 * trellis.tilt_index(position) == cpm.TILT[position]


def test_noise_free_decoding():
    """Noise-free CPM decodes without error, and pilot_phase is the phase at every frame start."""
    generator = np.random.default_rng(3)
    for rotation in (0, 7, 13):
        count = 4200
        first = int(generator.integers(0, cpm.FRAME_LENGTH))
        positions = (first + np.arange(count)) % cpm.FRAME_LENGTH
        unipolar = random_symbols(positions, generator)
        samples, start = cpm_samples(unipolar, positions, rotation, None, generator)

        detector = trellis.TrellisDetector()
        received = []
        phases = []
        for n in range(count):
            for kind, value in detector.symbol(samples[2 * n], samples[2 * n + 1], positions[n], True):
                (phases if kind == "pilot_phase" else received).append(value)

        # A segment is decoded when it starts after the first symbol and the next segment has
        # ended at least EMIT_DELAY symbols before the stream does.
        expected = []
        frame_phases = []
        full = start + np.concatenate(([0], np.cumsum(cpm.full_step(cpm.h_numerator(positions),
                                                                     2 * unipolar - 3))))
        for begin in range(1, count - 2 * trellis.SEGMENT - trellis.EMIT_DELAY + 1):
            if positions[begin] % trellis.SEGMENT != 0:
                continue
            if positions[begin] == 0:
                frame_phases.append(int(full[begin] // 32 % 32))
            elif positions[begin] >= cpm.PILOT_LENGTH:
                expected.extend(trellis.pack_symbols(list(unipolar[begin:begin + trellis.SEGMENT])))
        assert received == expected
        assert phases == frame_phases

if __name__ == "__main__":
    for test in (test_successors_on_grid, test_tilt, test_noise_free_decoding):
        test()
        print("passed:", test.__name__)
