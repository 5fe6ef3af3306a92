import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

import numpy as np

import cpm
import stimulus
from equalizer import Equalizer
from frame import FrameControl, SlotInput
from trellis import TrellisDetector

EQUALIZER_DELAY = 6                      # symbols between in_pos and y_pos
SYNC_THRESHOLD = 128
MU_SHIFT = 8


@dataclass
class Result:
    output: list = field(default_factory=list)      # delivered bytes
    events: list = field(default_factory=list)      # (slot, in_pos, event)
    slots: int = 0
    byte_offset: int = None                         # data byte that matches the first delivered byte
    bit_errors: int = None
    taps: list = field(default_factory=list)        # active taps after each training pass, [antenna][tap] (I, Q)


# SAMPLE BUFFERS
class SampleBuffer:
    def __init__(self, samples_i, samples_q):
        self.samples = deque(zip(samples_i.tolist(), samples_q.tolist()))

    def __len__(self):
        return len(self.samples)

    def pop(self):
        return self.samples.popleft()


# ALIGNMENT
POPULATION = np.array([bin(value).count("1") for value in range(256)])


def align(output, data):
    """Offset into the data bytes that best matches the delivered bytes, and the bit errors there."""
    output = np.asarray(output, dtype=np.int64)
    data = np.asarray(data, dtype=np.int64)
    if len(output) == 0:
        return None, None
    best = (None, None)
    for offset in range(len(data) - len(output) + 1):
        errors = int(np.sum(POPULATION[output ^ data[offset:offset + len(output)]]))
        if best[1] is None or errors < best[1]:
            best = (offset, errors)
    return best


# CHIP
def run(case, sync_threshold=SYNC_THRESHOLD, mu_shift=MU_SHIFT, train_en=True, mu_after_pass=None, log=None):
    """mu_after_pass maps a training pass count to the MU_SHIFT written once that many passes are done."""
    buffer_a = SampleBuffer(case.adc_i[0], case.adc_q[0])
    buffer_b = SampleBuffer(case.adc_i[1], case.adc_q[1])
    frame = FrameControl()
    equalizer = Equalizer(mu_shift=mu_shift)
    trellis = TrellisDetector()
    result = Result()

    pilot_phase = None
    while len(buffer_a) >= 2 and len(buffer_b) >= 2:
        samples_a = (buffer_a.pop(), buffer_a.pop())
        samples_b = (buffer_b.pop(), buffer_b.pop())

        control = frame.slot(SlotInput(samples_a=samples_a, samples_b=samples_b, threshold=sync_threshold,
                                       train_en=train_en, pilot_phase=pilot_phase))
        y_pos = (control.in_pos - EQUALIZER_DELAY) % cpm.FRAME_LENGTH
        y0, y1 = equalizer.slot(control, samples_a, samples_b)

        # The trellis pulses pilot_phase near in_pos 151, far from in_pos 0 and 160 where frame control
        # samples it, so handing it over at the next slot start gives the same training passes.
        pilot_phase = None
        for kind, value in trellis.symbol(y0, y1, y_pos, control.decode_en):
            if kind == "pilot_phase":
                pilot_phase = value
            else:
                result.output.append(value)

        # The bench pauses the ADC after TRAIN_DONE to read the taps and change MU_SHIFT, so a new step
        # size takes effect from the next pass.
        if control.train_done:
            result.taps.append([list(equalizer.taps(antenna)) for antenna in range(2)])
            if mu_after_pass and len(result.taps) in mu_after_pass:
                equalizer.mu_shift = mu_after_pass[len(result.taps)]

        for name in ("lock_gained", "lock_lost", "train_done"):
            if getattr(control, name):
                result.events.append((result.slots, control.in_pos, name))
                if log:
                    frame_number = (2 * result.slots + case.offset) // (2 * cpm.FRAME_LENGTH)
                    log("slot %6d  frame %2d  in_pos %4d  %s" % (result.slots, frame_number, control.in_pos, name))
        result.slots += 1

    result.byte_offset, result.bit_errors = align(result.output, cpm.symbols_to_bytes(case.data))
    return result


def frame_errors(result, data_bytes):
    """Bit errors of the delivered bytes, by the transmitted frame that carried them."""
    errors = {}
    bytes_per_frame = cpm.DATA_LENGTH // 4
    for index, value in enumerate(result.output):
        position = result.byte_offset + index
        frame_number = position // bytes_per_frame
        errors.setdefault(frame_number, [0, 0])
        errors[frame_number][0] += 1
        errors[frame_number][1] += int(POPULATION[value ^ data_bytes[position]])
    return errors


def main():
    parser = argparse.ArgumentParser(description="Run the chip-level model on a verification case.")
    parser.add_argument("case", nargs="?", default="workload", choices=sorted(stimulus.CASES))
    parser.add_argument("--mu-shift", type=int, default=MU_SHIFT)
    parser.add_argument("--threshold", type=int, default=SYNC_THRESHOLD)
    parser.add_argument("--es-n0", type=float, help="replace the case's Es/N0 in dB")
    arguments = parser.parse_args()

    settings = dict(stimulus.CASES[arguments.case])
    if arguments.es_n0 is not None:
        settings["es_n0_db"] = arguments.es_n0
    case = stimulus.make_case(arguments.case, **settings)
    print("%s: %d frames, Es/N0 %.1f dB, offset %d, %d samples an antenna" % (
        case.name, case.frame_count, case.es_n0_db, case.offset, case.sample_count))

    result = run(case, sync_threshold=arguments.threshold, mu_shift=arguments.mu_shift, log=print)
    print("slots %d, bytes %d" % (result.slots, len(result.output)))
    if not result.output:
        print("no bytes delivered")
        return 1

    data_bytes = cpm.symbols_to_bytes(case.data)
    for frame_number, (count, errors) in sorted(frame_errors(result, data_bytes).items()):
        print("frame %2d  %4d bytes  %4d bit errors" % (frame_number, count, errors))
    print("aligned at data byte %d, bit errors %d of %d" % (result.byte_offset, result.bit_errors,
                                                           8 * len(result.output)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
