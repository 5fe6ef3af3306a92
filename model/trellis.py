import numpy as np

import cpm

# FIXED POINT
PHASE_STEPS = 32                         # branch phases on a pi/16 grid
COEFFICIENT_SCALE = 64
PROJECTION_SHIFT = 8
METRIC_BITS = 11
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)

# SCHEDULE
SEGMENT = 64
EMIT_DELAY = 18                          # symbols from a segment end to its output
PILOT_SEGMENTS = cpm.PILOT_LENGTH // SEGMENT


def _round_half_away(value):
    return int(cpm.round_half_away(value))


_ANGLE = np.pi * np.arange(PHASE_STEPS // 2) / (PHASE_STEPS // 2)
COSINE = [_round_half_away(COEFFICIENT_SCALE * np.cos(angle)) for angle in _ANGLE]
SINE = [_round_half_away(COEFFICIENT_SCALE * np.sin(angle)) for angle in _ANGLE]


def theta_step(parity):
    """Tilted-phase step per unit of b in symbol n, from the h of symbol n - 1."""
    return 5 - parity


def tilt_index(position):
    """D(position) in units of pi/16."""
    return (5 * ((position >> 1) & 31) + 17 * (position & 1)) & 31


def phase_index(phase):
    """A branch phase in pu rounded to the pi/16 grid."""
    return (phase + 16) >> 5


def _tap_tables():
    first = np.zeros((2, 4, 4), dtype=np.int64)           # [parity, t, b]
    second = np.zeros((2, 4, 4, 4), dtype=np.int64)       # [parity, t, b, a]
    for parity in range(2):
        h_new = 4 + parity
        h_previous = 5 - parity
        step = theta_step(parity)
        for t in range(4):
            tail_symbol = 2 * t - 3
            tail_full = cpm.full_step(h_new, tail_symbol)
            for b in range(4):
                previous_symbol = 2 * b - 3
                offset = 2 * step * b
                phase = (cpm.partial_phase(h_new, tail_symbol, 4) - tail_full
                         + cpm.partial_phase(h_previous, previous_symbol, 2))
                first[parity, t, b] = (phase_index(int(phase)) - offset) % PHASE_STEPS
                for a in range(4):
                    phase = (cpm.partial_phase(h_new, tail_symbol, 5) - tail_full
                             + cpm.partial_phase(h_previous, previous_symbol, 3)
                             + cpm.partial_phase(h_new, 2 * a - 3, 1))
                    second[parity, t, b, a] = (phase_index(int(phase)) - offset) % PHASE_STEPS
    return first, second


FIRST_TAP, SECOND_TAP = _tap_tables()


def projections(sample, tilt):
    """Projection table of one sample, entry i on the phase (tilt + i) pi/16 in ones' complement."""
    real = int(np.real(sample))
    imag = int(np.imag(sample))
    table = []
    for index in range(PHASE_STEPS):
        base = index % (PHASE_STEPS // 2)
        value = (real * COSINE[base] + imag * SINE[base]) >> PROJECTION_SHIFT
        table.append(~value if index >= PHASE_STEPS // 2 else value)
    return [table[(tilt + index) % PHASE_STEPS] for index in range(PHASE_STEPS)]


def at_least(first, second):
    """Modulo comparison of two path metrics."""
    return ((first - second) & METRIC_MASK) < METRIC_HALF


def best_of_four(values):
    low = 0 if at_least(values[0], values[1]) else 1
    high = 2 if at_least(values[2], values[3]) else 3
    return low if at_least(values[low], values[high]) else high


def pack_symbols(unipolar):
    return [(unipolar[i] << 6) | (unipolar[i + 1] << 4) | (unipolar[i + 2] << 2) | unipolar[i + 3]
            for i in range(0, len(unipolar), 4)]


class TrellisDetector:
    """Bit-true model of the trellis detector, one call per received symbol.

    symbol() returns the events that the detector issues with that symbol's y_valid, in order:
    ("pilot_phase", value) and ("byte", value).
    """

    def __init__(self):
        self.metric = [[0] * 16 for _ in range(4)]        # [b][theta]
        self.tail = [[0] * 16 for _ in range(4)]
        self.banks = [[None] * SEGMENT for _ in range(3)]
        self.write_bank = 0
        self.last_position = None
        self.segment_contiguous = False
        self.segment_decode = False
        self.previous_complete = False
        self.previous_decode = False
        self.previous_index = 0
        self.pending = None
        self.best_state = (0, 0)
        # The symbol that writes the metrics fixes the order in which the next one reads them, so
        # the step follows the parity of the last symbol written, also across a slip of y_pos.
        self.read_step = theta_step(0)

    # ADD-COMPARE-SELECT
    def _update(self, y0, y1, position):
        parity = position & 1
        tilt = tilt_index(position)
        first = projections(y0, tilt)
        second = projections(y1, tilt)
        metric = [[0] * 16 for _ in range(4)]
        decision = [[0] * 4 for _ in range(16)]              # [theta'][a]
        best_metric = 0
        for theta in range(16):
            partial = []
            tails = []
            for b in range(4):
                predecessor = (theta - self.read_step * b) % 16
                t = self.tail[b][predecessor]
                tails.append(t)
                value = first[(2 * theta + FIRST_TAP[parity, t, b]) % PHASE_STEPS]
                partial.append((self.metric[b][predecessor] + value) & METRIC_MASK)
            survivors = []
            for a in range(4):
                candidates = [(partial[b] + second[(2 * theta + SECOND_TAP[parity, tails[b], b, a])
                                                   % PHASE_STEPS]) & METRIC_MASK for b in range(4)]
                winner = best_of_four(candidates)
                metric[a][theta] = candidates[winner]
                decision[theta][a] = winner
                survivors.append(candidates[winner])
            a = best_of_four(survivors)
            if theta == 0 or not at_least(best_metric, survivors[a]):
                best_metric = survivors[a]
                self.best_state = (theta, a)
        self.metric = metric
        self.tail = [[decision[theta][a] for theta in range(16)] for a in range(4)]
        self.read_step = 4 + parity
        return decision

    # TRACEBACK
    def _trace(self, bank, state, symbols):
        theta, a = state
        for offset in range(SEGMENT - 1, -1, -1):
            if symbols is not None:
                symbols.append(a)
            b = self.banks[bank][offset][theta][a]
            theta = (theta - theta_step(offset & 1) * b) % 16
            a = b
        return theta, a

    def _segment_end(self, position):
        complete = self.segment_contiguous
        index = position // SEGMENT
        start = (complete and self.previous_complete
                 and (self.previous_index == 0 or (self.previous_index >= PILOT_SEGMENTS
                                                   and self.previous_decode)))
        result = None
        if start:
            traceback_bank = self.write_bank
            decode_bank = (self.write_bank + 2) % 3
            state = self._trace(traceback_bank, self.best_state, None)
            symbols = []
            theta, b = self._trace(decode_bank, state, symbols)
            if self.previous_index == 0:
                result = ("pilot_phase", int(cpm.state_pilot_phase(theta, b)))
            else:
                result = ("bytes", pack_symbols(symbols[::-1]))
        self.previous_complete = complete
        self.previous_decode = self.segment_decode
        self.previous_index = index
        self.write_bank = (self.write_bank + 1) % 3
        return result

    def symbol(self, y0, y1, position, decode_en):
        position = int(position) % cpm.FRAME_LENGTH
        offset = position % SEGMENT
        contiguous = self.last_position is not None and position == (self.last_position + 1) % cpm.FRAME_LENGTH
        self.last_position = position
        if offset == 0:
            self.segment_contiguous = contiguous
            self.segment_decode = bool(decode_en)
        else:
            self.segment_contiguous = self.segment_contiguous and contiguous
            self.segment_decode = self.segment_decode and bool(decode_en)

        events = []
        if self.pending is not None:
            self.pending[0] -= 1
            if self.pending[0] == 0:
                result = self.pending[1]
                self.pending = None
                if result is not None and result[0] == "pilot_phase":
                    events.append(result)
                elif result is not None and decode_en:
                    events.extend(("byte", value) for value in result[1])

        decision = self._update(y0, y1, position)
        self.banks[self.write_bank][offset] = decision
        if offset == SEGMENT - 1:
            self.pending = [EMIT_DELAY, self._segment_end(position)]
        return events

    def run(self, stream):
        """Events of a whole stream of (y0, y1, y_pos, decode_en), each with its symbol's index."""
        events = []
        for index, (y0, y1, position, decode_en) in enumerate(stream):
            events.extend((index, kind, value) for kind, value in self.symbol(y0, y1, position, decode_en))
        return events
