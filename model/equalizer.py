TAPS = 24
WINDOW = TAPS + 1
TAP_ONE_HALF = 8192                      # tap 12 after every data-path reset
INITIAL_TAP = 12
OUTPUT_DELAY = 6                         # symbols between in_pos and y_pos
POSITION_MASK = 1023
TAIL = 3                                 # oldest samples of the previous training stream kept for the update


# FIXED POINT
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    """(value + 2^(shift-1)) >> shift, arithmetic, with no rounding term for a shift of zero."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def unpack_sample(word):
    """(I, Q) of a 20-bit {I[9:0], Q[9:0]} word."""
    def signed10(value):
        value &= 0x3FF
        return value - 1024 if value & 0x200 else value
    return signed10(word >> 10), signed10(word)


def multiply(tap, sample):
    tap_i, tap_q = tap
    x_i, x_q = sample
    return tap_i * x_i - tap_q * x_q, tap_i * x_q + tap_q * x_i


def antenna_output(real, imag):
    """Sum of 24 products rounded to the 13-bit antenna output."""
    return saturate(round_shift(real, 14), 13), saturate(round_shift(imag, 14), 13)


# EQUALIZER
class Equalizer:
    """The equalizer as the RTL runs it, one call per engine slot."""

    def __init__(self, mu_shift=9):
        self.mu_shift = mu_shift
        self.active_bank = 0
        initial = [(TAP_ONE_HALF, 0) if tap == INITIAL_TAP else (0, 0) for tap in range(TAPS)]
        self.banks = [[list(initial), list(initial)] for _ in range(2)]     # [antenna][bank][tap]
        self.windows = [[(0, 0)] * WINDOW for _ in range(2)]                # newest sample first
        self.tails = [[(0, 0)] * TAIL for _ in range(2)]                    # x_{k-1}[21..23]
        self.error = (0, 0)

    # TAPS
    def taps(self, antenna, training=False):
        return self.banks[antenna][self.active_bank ^ int(training)]

    def tap(self, antenna, tap, training=False):
        """Snapshot of one tap as read over SPI: (I, Q)."""
        return self.taps(antenna, training)[tap]

    # ONE SLOT
    def step(self, samples, in_pos, swap=False, train_k=None, train_x=None, reference=None, mu_shift=None):
        """samples: per antenna ((i0, q0), (i1, q1)). train_x: per antenna 24 (I, Q) of x(m_k - i).
        Returns (y0, y1, y_pos) with y0 and y1 as (I, Q) of the 8-bit trellis input."""
        if mu_shift is not None:
            self.mu_shift = mu_shift

        if swap:
            self.active_bank ^= 1
            for antenna in range(2):
                self.banks[antenna][self.active_bank ^ 1] = list(self.banks[antenna][self.active_bank])

        for antenna in range(2):
            first, second = samples[antenna]
            self.windows[antenna] = [tuple(second), tuple(first)] + self.windows[antenna][:WINDOW - 2]

        outputs = []
        for phase in range(2):
            antenna_sums = []
            for antenna in range(2):
                taps = self.taps(antenna)
                window = self.windows[antenna]
                real = imag = 0
                for tap in range(TAPS):
                    product = multiply(taps[tap], window[tap + 1 - phase])
                    real += product[0]
                    imag += product[1]
                antenna_sums.append(antenna_output(real, imag))
            full_i = antenna_sums[0][0] + antenna_sums[1][0]
            full_q = antenna_sums[0][1] + antenna_sums[1][1]
            outputs.append((saturate((full_i + 2) >> 2, 8), saturate((full_q + 2) >> 2, 8)))

        if train_k is not None:
            self._train(train_k, train_x, reference)

        return outputs[0], outputs[1], (in_pos - OUTPUT_DELAY) & POSITION_MASK

    def _train(self, k, train_x, reference):
        # The update uses the previous iteration's window, which the RTL rebuilds from the current
        # stream shifted by m_k - m_(k-1) and from the previous stream's last three samples.
        shift = 3 if k % 2 else 1
        error_i, error_q = self.error
        outputs = []
        for antenna in range(2):
            window = [tuple(sample) for sample in train_x[antenna]]
            taps = self.banks[antenna][self.active_bank ^ 1]
            real = imag = 0
            for tap in range(TAPS):
                if k > 0:
                    if tap + shift < TAPS:
                        x_i, x_q = window[tap + shift]
                    else:
                        x_i, x_q = self.tails[antenna][tap - (TAPS - TAIL)]
                    step_i = round_shift(error_i * x_i + error_q * x_q, self.mu_shift)
                    step_q = round_shift(error_q * x_i - error_i * x_q, self.mu_shift)
                    taps[tap] = (saturate(taps[tap][0] + step_i, 16), saturate(taps[tap][1] + step_q, 16))
                product = multiply(taps[tap], window[tap])
                real += product[0]
                imag += product[1]
            outputs.append(antenna_output(real, imag))
            self.tails[antenna] = window[TAPS - TAIL:]

        d_i, d_q = reference
        self.error = (saturate(d_i - outputs[0][0] - outputs[1][0], 12),
                      saturate(d_q - outputs[0][1] - outputs[1][1], 12))

    # CHIP MODEL INTERFACE
    def slot(self, control, samples_a, samples_b):
        """One slot as frame control hands it over; returns y0 and y1 as complex numbers."""
        train_x = None
        if control.train_k is not None:
            train_x = ([unpack_sample(word_a) for word_a, _ in control.train_x],
                       [unpack_sample(word_b) for _, word_b in control.train_x])
        y0, y1, _ = self.step((samples_a, samples_b), control.in_pos, swap=control.swap,
                              train_k=control.train_k, train_x=train_x, reference=control.reference)
        return complex(*y0), complex(*y1)
