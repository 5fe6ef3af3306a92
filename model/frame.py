from dataclasses import dataclass, field

import numpy as np

import cpm

# SLOT AND FRAME POSITIONS
SLOT_CYCLES = 24
POSITION_MASK = cpm.FRAME_LENGTH - 1
RESET_POSITION = POSITION_MASK           # so that the first slot after a reset is position 0

# CORRELATOR
WINDOW = 64                              # samples in the correlation window
TEMPLATE_START = 4                       # first pilot sample of the template
PEAK_POSITION = (TEMPLATE_START + WINDOW) // 2 - 1     # slot whose window ends on pilot sample 67
CHECK_START = TEMPLATE_START + WINDOW    # first pilot sample of the lock check's second template
CHECK_POSITION = (CHECK_START + WINDOW) // 2 - 1       # slot whose window ends on pilot sample 131
REALIGN_POSITION = PEAK_POSITION + 2     # a peak is found one slot after it happened
FILL_SLOTS = WINDOW // 2 - 1             # slots after a reset before the window holds only new samples

# TRAINING
TRAIN_START = 160
TRAIN_ITERATIONS = 116
SWAP_POSITION = TRAIN_START + TRAIN_ITERATIONS
TRAIN_TAPS = 24
REFERENCE_DELAY = 12

SEARCH = "search"
CANDIDATE = "candidate"
LOCKED = "locked"


# TEMPLATES
def _template(start):
    wave = cpm.pilot_waveform(0)[start:start + WINDOW]
    return (wave.real < 0).astype(np.int64), (wave.imag < 0).astype(np.int64)


TEMPLATE_I, TEMPLATE_Q = _template(TEMPLATE_START)
CHECK_I, CHECK_Q = _template(CHECK_START)


def template_word(bits):
    """Template sign bits as an integer, bit i for window sample i."""
    return sum(int(bit) << index for index, bit in enumerate(bits))


# CORRELATOR METRIC
def antenna_metric(window_i, window_q, check=False):
    """|Re C| + |Im C| of one antenna, C = sum of sign(x) conj(sign(t)), window oldest sample first."""
    sign_i = np.where(np.asarray(window_i) < 0, -1, 1)
    sign_q = np.where(np.asarray(window_q) < 0, -1, 1)
    template_i = 1 - 2 * (CHECK_I if check else TEMPLATE_I)
    template_q = 1 - 2 * (CHECK_Q if check else TEMPLATE_Q)
    real = int(np.sum(sign_i * template_i + sign_q * template_q))
    imaginary = int(np.sum(sign_q * template_i - sign_i * template_q))
    return abs(real) + abs(imaginary)


def metric(window_a, window_b, check=False):
    """Both antennas' metrics summed, 0 to 256. Each window is (I samples, Q samples)."""
    return antenna_metric(*window_a, check) + antenna_metric(*window_b, check)


# TRAINING STREAM
def training_sample(k):
    """m_k, the stored pilot sample at which iteration k's training output is taken."""
    return 24 + 2 * k + (k % 2)


def training_reference(k, pilot_phase):
    """(d_i, d_q) of iteration k, the reference of stored sample m_k - 12."""
    cosine, sine = cpm.pilot_reference(training_sample(k) - REFERENCE_DELAY, pilot_phase)
    return int(cosine), int(sine)


def pack_sample(i, q):
    """{I[9:0], Q[9:0]} as the 20-bit word of the x and train_x ports."""
    return ((int(i) & 0x3FF) << 10) | (int(q) & 0x3FF)


# SLOT MODEL
@dataclass
class SlotInput:
    samples_a: tuple                     # ((i0, q0), (i1, q1)) of antenna A
    samples_b: tuple
    threshold: int = 128
    train_en: bool = True
    pilot_phase: int = None              # a pilot_phase pulse during this slot, after its start


@dataclass
class SlotResult:
    in_pos: int
    lock: bool                           # levels at the start of the slot
    trained: bool
    decode_en: bool
    metric: int
    lock_gained: bool = False            # pulses during the slot
    lock_lost: bool = False
    train_done: bool = False
    swap: bool = False
    train_k: int = None                  # training iteration run in this slot
    train_x: list = field(default_factory=list)    # 24 (x_a, x_b) words, x(m_k - i) for i = 0..23
    reference: tuple = None              # (d_i, d_q)


class FrameControl:
    """Frame control of one data path, slot by slot, as the RTL sees it between resets."""

    def __init__(self):
        self.store_a = [None] * cpm.PILOT_SAMPLES
        self.store_b = [None] * cpm.PILOT_SAMPLES
        self.reset()

    def reset(self):
        # The pilot stores are memories and keep their contents.
        self.in_pos = RESET_POSITION
        self.state = SEARCH
        self.missed = False
        self.first_hit = False
        self.best = 0
        self.realign = False
        self.fill = 0
        self.previous_above = False
        self.previous_metric = 0
        self.window = [[0] * WINDOW for _ in range(4)]
        self.phase_fresh = False
        self.phase = 0
        self.pass_running = False
        self.pass_phase = 0
        self.trained = False

    @property
    def lock(self):
        return self.state == LOCKED

    @property
    def frame_set(self):
        return self.state != SEARCH

    def slot(self, given):
        # SLOT START
        self.in_pos = REALIGN_POSITION if self.realign else (self.in_pos + 1) & POSITION_MASK
        self.realign = False
        result = SlotResult(in_pos=self.in_pos, lock=self.lock, trained=self.trained,
                            decode_en=self.lock and self.trained, metric=0)

        if self.in_pos == 0:
            self.phase_fresh = False

        if self.in_pos == SWAP_POSITION and self.pass_running:
            result.swap = True
            result.train_done = True
            self.trained = True
            self.pass_running = False

        if self.in_pos == TRAIN_START:
            self.pass_running = self.lock and given.train_en and self.phase_fresh
            self.pass_phase = self.phase

        if self.pass_running and TRAIN_START <= self.in_pos < SWAP_POSITION:
            k = self.in_pos - TRAIN_START
            newest = training_sample(k)
            result.train_k = k
            for tap in range(TRAIN_TAPS):
                word_a = self.store_a[newest - tap]
                word_b = self.store_b[newest - tap]
                assert word_a is not None and word_b is not None, "training reads an unwritten pilot sample"
                result.train_x.append((word_a, word_b))
            result.reference = training_reference(k, self.pass_phase)

        # CAPTURE
        if self.frame_set and self.in_pos < cpm.PILOT_LENGTH:
            for tau in range(2):
                address = 2 * self.in_pos + tau
                self.store_a[address] = pack_sample(*given.samples_a[tau])
                self.store_b[address] = pack_sample(*given.samples_b[tau])

        # PILOT PHASE
        if given.pilot_phase is not None:
            self.phase_fresh = True
            self.phase = given.pilot_phase & 0x1F

        # CORRELATION
        for tau in range(2):
            values = (*given.samples_a[tau], *given.samples_b[tau])
            for lane, value in enumerate(values):
                self.window[lane] = self.window[lane][1:] + [int(value)]
        check = self.state == LOCKED and self.in_pos == CHECK_POSITION
        result.metric = metric((self.window[0], self.window[1]), (self.window[2], self.window[3]), check)

        # DECISION
        filled = self.fill == FILL_SLOTS
        self.fill = min(self.fill + 1, FILL_SLOTS)
        above = filled and result.metric >= given.threshold
        if self.in_pos == PEAK_POSITION:
            self.first_hit = above
        peak = self.previous_above and self.previous_metric >= result.metric
        better = self.state == SEARCH or self.previous_metric > self.best

        if self.state == CANDIDATE and self.in_pos == PEAK_POSITION and above:
            self.state = LOCKED
            result.lock_gained = True
        elif self.state != LOCKED and peak and better:
            self.state = CANDIDATE
            self.best = self.previous_metric
            self.realign = True
        elif self.state == CANDIDATE and self.in_pos == PEAK_POSITION:
            self.state = SEARCH
        elif check:
            if above and self.first_hit:
                self.missed = False
            elif self.missed:
                self.state = SEARCH
                self.missed = False
                result.lock_lost = True
            else:
                self.missed = True

        if not self.lock:
            self.trained = False

        self.previous_above = above and not check
        self.previous_metric = result.metric
        return result
