import dataclasses
import itertools
from dataclasses import dataclass

import numpy as np

import cpm

ADC_BITS = 10
ADC_MAX = (1 << (ADC_BITS - 1)) - 1
ADC_MIN = -(1 << (ADC_BITS - 1))
MAIN_TAP = 1                             # one precursor ahead of the main path


@dataclass
class Case:
    name: str
    seed: int
    frame_count: int
    es_n0_db: float
    offset: int                          # transmit sample captured as ADC sample 0
    amplitude: tuple                     # main-path peak per antenna, ADC steps
    channels: np.ndarray                 # [antenna, tap] complex gains at T/2 spacing
    carrier: np.ndarray                  # carrier phase per antenna, radians
    symbols: np.ndarray                  # every transmitted symbol
    data: np.ndarray                     # data symbols only, in order
    adc_i: np.ndarray                    # [antenna, sample]
    adc_q: np.ndarray

    @property
    def sample_count(self):
        return self.adc_i.shape[1]


# FRAMES
def make_symbols(frame_count, generator):
    pilot = cpm.pilot_symbols()
    frames = []
    for _ in range(frame_count):
        data = 2 * generator.integers(0, 4, cpm.DATA_LENGTH) - 3
        frames.append(np.concatenate((pilot, data)))
    return np.concatenate(frames)


def data_symbols(symbols):
    positions = np.arange(len(symbols)) % cpm.FRAME_LENGTH
    return symbols[positions >= cpm.PILOT_LENGTH]


# CHANNEL
def make_channel(generator, echo_range, echo_count=3):
    """Complex gains of a T/2-spaced channel with a unit main path at MAIN_TAP."""
    taps = np.zeros(echo_count + 1, dtype=complex)
    magnitude = generator.uniform(*echo_range, echo_count)
    phase = generator.uniform(0.0, 2 * np.pi, echo_count)
    echoes = magnitude * np.exp(1j * phase)
    taps[:MAIN_TAP] = echoes[:MAIN_TAP]
    taps[MAIN_TAP] = 1.0
    taps[MAIN_TAP + 1:] = echoes[MAIN_TAP:]
    return taps


def quantize(value):
    return np.clip(cpm.round_half_away(value), ADC_MIN, ADC_MAX)


# CASE
def make_case(name, seed, frame_count, es_n0_db, echo_range, amplitude=(200.0, 200.0),
              offset_range=(8, 2 * cpm.FRAME_LENGTH)):
    generator = np.random.default_rng(seed)
    symbols = make_symbols(frame_count, generator)
    positions = np.arange(len(symbols)) % cpm.FRAME_LENGTH
    start_phase = generator.uniform(0.0, 2 * np.pi)
    transmit = np.exp(1j * cpm.continuous_phase(symbols, positions, start_phase))

    offset = int(generator.integers(*offset_range))

    channels = []
    carrier = []
    adc_i = []
    adc_q = []
    for antenna in range(2):
        taps = make_channel(generator, echo_range)
        phase = generator.uniform(0.0, 2 * np.pi)
        received = amplitude[antenna] * np.exp(1j * phase) * np.convolve(transmit, taps)[:len(transmit)]

        # Es/N0 is taken over the full sampled bandwidth of 2/T, so a complex sample carries
        # noise of variance 2 P / (Es/N0), P being the received power of that antenna.
        power = amplitude[antenna] ** 2 * np.sum(np.abs(taps) ** 2)
        sigma = np.sqrt(power / 10 ** (es_n0_db / 10))
        noise = sigma * (generator.standard_normal(len(received)) + 1j * generator.standard_normal(len(received)))
        received = (received + noise)[offset:]

        channels.append(taps)
        carrier.append(phase)
        adc_i.append(quantize(received.real))
        adc_q.append(quantize(received.imag))

    return Case(name=name, seed=seed, frame_count=frame_count, es_n0_db=es_n0_db, offset=offset,
                amplitude=tuple(amplitude), channels=np.array(channels), carrier=np.array(carrier),
                symbols=symbols, data=data_symbols(symbols), adc_i=np.array(adc_i), adc_q=np.array(adc_q))


# UNMODULATED DATA
def with_carrier_data(case, level, sigma):
    """The case with the samples of every data symbol replaced by an unmodulated carrier.

    Each antenna's carrier has its own carrier phase and level times its amplitude, plus Gaussian noise of
    sigma ADC steps in I and Q. The pilots are kept as they are.
    """
    samples = np.arange(case.sample_count)
    positions = ((samples + case.offset) // cpm.SAMPLES_PER_SYMBOL) % cpm.FRAME_LENGTH
    data = positions >= cpm.PILOT_LENGTH
    generator = np.random.default_rng(case.seed + 1)
    adc_i = case.adc_i.copy()
    adc_q = case.adc_q.copy()
    for antenna in range(2):
        carrier = level * case.amplitude[antenna] * np.exp(1j * case.carrier[antenna])
        adc_i[antenna, data] = quantize(carrier.real + sigma * generator.standard_normal(np.count_nonzero(data)))
        adc_q[antenna, data] = quantize(carrier.imag + sigma * generator.standard_normal(np.count_nonzero(data)))
    return dataclasses.replace(case, adc_i=adc_i, adc_q=adc_q)


# SINGLE PATH WITH CLOSED FRAMES
CLOSING_SYMBOLS = 3                      # last data symbols of a frame that may be changed


def close_frames(symbols):
    """The symbols with the last data symbols of each frame changed so that a frame turns the phase by whole turns.

    Every pilot then starts at the same carrier phase. Of the choices that close a frame, the one that changes the
    fewest symbols is taken.
    """
    symbols = symbols.copy()
    positions = np.arange(cpm.FRAME_LENGTH)
    steps = cpm.full_step(cpm.h_numerator(positions), 1)
    choices = [np.array(choice) for choice in itertools.product((-3, -1, 1, 3), repeat=CLOSING_SYMBOLS)]
    for start in range(0, len(symbols), cpm.FRAME_LENGTH):
        frame = symbols[start:start + cpm.FRAME_LENGTH]
        head = int(np.sum(steps[:-CLOSING_SYMBOLS] * frame[:-CLOSING_SYMBOLS]))
        closing = [choice for choice in choices
                   if (head + int(np.sum(steps[-CLOSING_SYMBOLS:] * choice))) % cpm.PHASE_UNITS == 0]
        best = min(closing, key=lambda choice: int(np.count_nonzero(choice != frame[-CLOSING_SYMBOLS:])))
        frame[-CLOSING_SYMBOLS:] = best
    return symbols


def make_single_path_case(name, seed, frame_count, amplitude, carrier, pilot_start):
    """A noise-free case with the same single-path signal on both antennas.

    pilot_start is the ADC sample at which the pilot of transmitted frame 1 arrives.
    """
    generator = np.random.default_rng(seed)
    symbols = close_frames(make_symbols(frame_count, generator))
    positions = np.arange(len(symbols)) % cpm.FRAME_LENGTH
    transmit = np.exp(1j * cpm.continuous_phase(symbols, positions))

    taps = np.zeros(4, dtype=complex)
    taps[MAIN_TAP] = 1.0
    offset = cpm.SAMPLES_PER_SYMBOL * cpm.FRAME_LENGTH + MAIN_TAP - pilot_start
    received = (amplitude * np.exp(1j * carrier) * np.convolve(transmit, taps)[:len(transmit)])[offset:]
    adc_i = np.array([quantize(received.real)] * 2)
    adc_q = np.array([quantize(received.imag)] * 2)

    return Case(name=name, seed=seed, frame_count=frame_count, es_n0_db=float("inf"), offset=offset,
                amplitude=(amplitude, amplitude), channels=np.array([taps, taps]), carrier=np.array([carrier] * 2),
                symbols=symbols, data=data_symbols(symbols), adc_i=adc_i, adc_q=adc_q)


# VERIFICATION CASES
CASES = {
    "workload": dict(seed=11, frame_count=9, es_n0_db=30.0, echo_range=(0.05, 0.20), amplitude=(200.0, 190.0)),
    "acquire": dict(seed=23, frame_count=6, es_n0_db=20.0, echo_range=(0.15, 0.35), amplitude=(170.0, 210.0)),
    "traffic": dict(seed=37, frame_count=3, es_n0_db=30.0, echo_range=(0.05, 0.20), amplitude=(200.0, 200.0),
                    offset_range=(0, 4)),
}


def named_case(name):
    return make_case(name, **CASES[name])
