import numpy as np

# FRAME
FRAME_LENGTH = 1024
PILOT_LENGTH = 128
DATA_LENGTH = FRAME_LENGTH - PILOT_LENGTH
SAMPLES_PER_SYMBOL = 2
PILOT_SAMPLES = PILOT_LENGTH * SAMPLES_PER_SYMBOL

# PHASE UNITS
PHASE_UNITS = 1024                       # one turn, so 1 pu = 2 pi / 1024
PILOT_PHASE_UNIT = 32                    # pilot_phase counts pi / 16
REFERENCE_AMPLITUDE = 256
PULSE_LENGTH = 3                         # 3RC


def round_half_away(value):
    value = np.asarray(value, dtype=float)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


# SYMBOLS AND BITS
def symbol_to_unipolar(symbol):
    return (np.asarray(symbol) + 3) // 2


def unipolar_to_symbol(unipolar):
    return 2 * np.asarray(unipolar) - 3


def symbols_to_bytes(symbols):
    unipolar = symbol_to_unipolar(symbols).reshape(-1, 4)
    return (unipolar[:, 0] << 6) | (unipolar[:, 1] << 4) | (unipolar[:, 2] << 2) | unipolar[:, 3]


def bytes_to_symbols(data):
    data = np.asarray(data, dtype=np.int64)
    unipolar = np.stack([(data >> shift) & 3 for shift in (6, 4, 2, 0)], axis=1)
    return unipolar_to_symbol(unipolar.reshape(-1))


# MODULATION INDEX
def h_numerator(position):
    """Modulation index of a frame position in sixteenths (4 at even, 5 at odd positions)."""
    return 4 + (np.asarray(position) % 2)


def full_step(h16, symbol):
    """Phase step pi h a of a whole symbol, in pu."""
    return 32 * np.asarray(h16) * np.asarray(symbol)


# PILOT SEQUENCE
def pilot_unipolar():
    """U of the 128 pilot symbols.

    The generator is a Fibonacci LFSR s[6:0] for x^7 + x^6 + 1, seeded 1111111 at frame position 0.
    A step shifts left and enters s[6] ^ s[5] at s[0]. Each symbol takes two steps, and its U is
    {s[6], s[5]} of the state before them, so the first step's bit is the MSB.
    """
    state = 0x7F
    unipolar = []
    for _ in range(PILOT_LENGTH):
        unipolar.append((state >> 5) & 3)
        for _ in range(2):
            feedback = ((state >> 6) ^ (state >> 5)) & 1
            state = ((state << 1) | feedback) & 0x7F
    return np.array(unipolar, dtype=np.int64)


def pilot_symbols():
    return unipolar_to_symbol(pilot_unipolar())


# 3RC PHASE PULSE
def phase_pulse(t):
    """q(t) of 3RC with t in symbol periods."""
    t = np.clip(np.asarray(t, dtype=float), 0.0, PULSE_LENGTH)
    return t / (2 * PULSE_LENGTH) - np.sin(2 * np.pi * t / PULSE_LENGTH) / (4 * np.pi)


def _partial_table():
    # q(k T/2) is rational only at k = 0, 3 and 6, where the products are integers. Those entries are
    # set exactly, because a sine rounding error there could flip the rounding of a whole number.
    table = np.zeros((2, 4, 2 * PULSE_LENGTH + 1), dtype=np.int64)
    for h_index, h16 in enumerate((4, 5)):
        for u in range(4):
            symbol = 2 * u - 3
            for k in range(2 * PULSE_LENGTH + 1):
                if k % 3 == 0:
                    table[h_index, u, k] = 64 * h16 * symbol * k // 12
                else:
                    table[h_index, u, k] = int(round_half_away(64 * h16 * symbol * phase_pulse(k / 2)))
    return table


PARTIAL = _partial_table()               # [h16 - 4, U, k]


def partial_phase(h16, symbol, k):
    """g(h, a, k) = round(1024 h a q(k T/2)) in pu, for k = 0..6."""
    return PARTIAL[np.asarray(h16) - 4, symbol_to_unipolar(symbol), np.asarray(k)]


# TRANSMIT PHASE
def transmit_phase(symbols, positions, start_phase=0):
    """Integer phase phi(j) in pu of every T/2 sample of a symbol sequence.

    Symbol n covers samples 2n and 2n + 1. The phase before the first symbol is start_phase, and
    no earlier symbol contributes.
    """
    symbols = np.asarray(symbols, dtype=np.int64)
    h16 = h_numerator(positions)
    count = len(symbols)
    full = np.concatenate(([0], np.cumsum(full_step(h16, symbols))))
    phase = np.zeros(2 * count, dtype=np.int64)
    for tau in range(2):
        n = np.arange(count)
        total = start_phase + full[np.maximum(n - 2, 0)]
        for back in range(3):
            i = n - back
            valid = i >= 0
            index = np.where(valid, i, 0)
            total = total + np.where(valid, partial_phase(h16[index], symbols[index], 2 * back + tau), 0)
        phase[2 * n + tau] = total
    return phase % PHASE_UNITS


# TRELLIS TILT
def tilt_step(h16):
    """T(h) = 1536 h in pu (384 for h = 4/16, 480 for h = 5/16)."""
    return 96 * np.asarray(h16)


def _tilt_table():
    tilt = np.zeros(FRAME_LENGTH, dtype=np.int64)
    for n in range(FRAME_LENGTH - 1):
        tilt[n + 1] = (tilt[n] - tilt_step(h_numerator((n - 1) % FRAME_LENGTH))) % PHASE_UNITS
    return tilt


TILT = _tilt_table()                     # D(n) by frame position


def successor_theta(theta, previous_unipolar, previous_position):
    """Tilted phase after the previous symbol b, in steps of 2 pi / 16."""
    return (theta + h_numerator(previous_position) * previous_unipolar) % 16


def state_pilot_phase(theta, previous_unipolar):
    """pilot_phase (pi/16 units) of the trellis state (theta, b) at frame position 0."""
    return (2 * theta + 10 * previous_unipolar - 15) % 32


# REFERENCE TABLES
_ANGLE = 2 * np.pi * np.arange(PHASE_UNITS) / PHASE_UNITS
COSINE = round_half_away(REFERENCE_AMPLITUDE * np.cos(_ANGLE))
SINE = round_half_away(REFERENCE_AMPLITUDE * np.sin(_ANGLE))


def reference(phase):
    """(I, Q) of the reference waveform at an integer phase in pu."""
    phase = np.asarray(phase) % PHASE_UNITS
    return COSINE[phase], SINE[phase]


# PILOT WAVEFORM
PILOT_PHASE = transmit_phase(pilot_symbols(), np.arange(PILOT_LENGTH))


def pilot_reference(sample, pilot_phase):
    """Reference d(j) of pilot sample j (valid for j >= 4) for a 5-bit pilot_phase."""
    return reference(PILOT_PHASE_UNIT * np.asarray(pilot_phase) + PILOT_PHASE[np.asarray(sample)])


def pilot_waveform(pilot_phase=0):
    """All 256 pilot reference samples as a complex array."""
    cosine, sine = pilot_reference(np.arange(PILOT_SAMPLES), pilot_phase)
    return cosine + 1j * sine


# EXACT PHASE FOR THE STIMULUS
def continuous_phase(symbols, positions, start_phase=0.0):
    """Unrounded phase in radians at every T/2 sample, symbol n starting at sample 2n."""
    symbols = np.asarray(symbols, dtype=float)
    h = h_numerator(positions) / 16.0
    count = len(symbols)
    time = np.arange(2 * count) / 2.0
    phase = np.full(2 * count, float(start_phase))
    full = np.concatenate(([0.0], np.cumsum(np.pi * h * symbols)))
    n = np.arange(2 * count) // 2
    phase += full[np.maximum(n - 2, 0)]
    for back in range(3):
        i = n - back
        valid = i >= 0
        index = np.where(valid, i, 0)
        pulse = phase_pulse(time - index)
        phase += np.where(valid, 2 * np.pi * h[index] * symbols[index] * pulse, 0.0)
    return phase


# SELF-CHECK
if __name__ == "__main__":
    assert np.all(PARTIAL[:, :, 6] == 32 * np.array([[4], [5]]) * np.array([-3, -1, 1, 3]))
    assert (TILT[FRAME_LENGTH - 1] - tilt_step(h_numerator(FRAME_LENGTH - 2))) % PHASE_UNITS == 0

    state = 0x7F
    states = []
    for _ in range(127):
        state = ((state << 1) | (((state >> 6) ^ (state >> 5)) & 1)) & 0x7F
        states.append(state)
    assert len(set(states)) == 127 and state == 0x7F

    generator = np.random.default_rng(1)
    symbols = 2 * generator.integers(0, 4, 4096) - 3
    positions = np.arange(4096) % FRAME_LENGTH
    exact = continuous_phase(symbols, positions) * PHASE_UNITS / (2 * np.pi)
    error = (transmit_phase(symbols, positions) - exact + 512) % PHASE_UNITS - 512
    assert np.max(np.abs(error)) <= 1.5

    print("g(4/16):", PARTIAL[0].tolist())
    print("g(5/16):", PARTIAL[1].tolist())
    print("pilot U:", "".join(str(u) for u in pilot_unipolar()))
    print("D(0..7):", TILT[:8].tolist())
    print("largest integer phase error %.3f pu" % np.max(np.abs(error)))
