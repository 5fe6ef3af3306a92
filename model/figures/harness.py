"""Instrumented run of the chip-level model for the figures in this folder.

The model is the project's model/, one folder up. This file adds:
- build_case: a stimulus with explicit offset, amplitude, channel, carrier phases and noise (None = no noise),
  made as model/stimulus.py makes its cases;
- slip: samples dropped from, or repeated into, both antennas' streams at one ADC sample;
- run: model/run_model.run's slot loop, with each delivered 64-symbol segment tagged by the training
  passes whose taps filtered it and compared with the transmitted data at the chip's frame position.
"""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import cpm                                # noqa: E402
import stimulus                           # noqa: E402
from equalizer import Equalizer           # noqa: E402
from frame import FrameControl, SlotInput  # noqa: E402
from trellis import TrellisDetector, SEGMENT  # noqa: E402
from run_model import SampleBuffer, EQUALIZER_DELAY, POPULATION  # noqa: E402

FRAME_SAMPLES = 2 * cpm.FRAME_LENGTH


# STIMULUS
def build_case(seed, frame_count, offset, amplitude, channels, carrier, es_n0_db=None, start_phase=None):
    """As stimulus.make_case, with every parameter given. channels: [antenna] complex taps, main path at 1."""
    generator = np.random.default_rng(seed)
    symbols = stimulus.make_symbols(frame_count, generator)
    positions = np.arange(len(symbols)) % cpm.FRAME_LENGTH
    if start_phase is None:
        start_phase = generator.uniform(0.0, 2 * np.pi)
    transmit = np.exp(1j * cpm.continuous_phase(symbols, positions, start_phase))
    noise_generator = np.random.default_rng(seed + 100000)
    adc_i, adc_q = [], []
    for antenna in range(2):
        taps = np.asarray(channels[antenna], dtype=complex)
        received = amplitude[antenna] * np.exp(1j * carrier[antenna]) * np.convolve(transmit, taps)[:len(transmit)]
        if es_n0_db is not None:
            power = amplitude[antenna] ** 2 * np.sum(np.abs(taps) ** 2)
            sigma = np.sqrt(power / 10 ** (es_n0_db / 10))
            received = received + sigma * (noise_generator.standard_normal(len(received))
                                           + 1j * noise_generator.standard_normal(len(received)))
        received = received[offset:]
        adc_i.append(stimulus.quantize(received.real))
        adc_q.append(stimulus.quantize(received.imag))
    return stimulus.Case(name="figure", seed=seed, frame_count=frame_count, es_n0_db=es_n0_db or 0.0, offset=offset,
                         amplitude=tuple(amplitude), channels=np.array(channels, dtype=complex),
                         carrier=np.array(carrier), symbols=symbols, data=stimulus.data_symbols(symbols),
                         adc_i=np.array(adc_i), adc_q=np.array(adc_q))


SINGLE_PATH = np.array([0, 1, 0, 0], dtype=complex)


def small_echo_channel(seed, echo_range=(0.05, 0.20)):
    generator = np.random.default_rng(seed + 200000)
    return [stimulus.make_channel(generator, echo_range) for _ in range(2)]


def slip(case, at, count):
    """count > 0: count samples dropped at ADC sample at. count < 0: the -count samples before it repeated."""
    if count > 0:
        adc_i = np.concatenate((case.adc_i[:, :at], case.adc_i[:, at + count:]), axis=1)
        adc_q = np.concatenate((case.adc_q[:, :at], case.adc_q[:, at + count:]), axis=1)
    else:
        repeat = -count
        adc_i = np.concatenate((case.adc_i[:, :at], case.adc_i[:, at - repeat:at], case.adc_i[:, at:]), axis=1)
        adc_q = np.concatenate((case.adc_q[:, :at], case.adc_q[:, at - repeat:at], case.adc_q[:, at:]), axis=1)
    return stimulus.Case(**{**case.__dict__, "adc_i": adc_i, "adc_q": adc_q})


def pilot_sample(case, frame_number):
    """ADC sample at which the pilot of a transmitted frame arrives on the main path."""
    return FRAME_SAMPLES * frame_number - case.offset + stimulus.MAIN_TAP


# INSTRUMENTED TRELLIS
class TaggedTrellis(TrellisDetector):
    """Tags each delivered segment with the slots whose equalizer outputs it holds."""

    slot = 0

    def _segment_end(self, position):
        result = super()._segment_end(position)
        if result is not None and result[0] == "bytes":
            # The decoded segment is the one before the segment that ends now.
            first = self.slot - 2 * SEGMENT + 1
            self.pending_tag = (first, (position - 2 * SEGMENT + 1) % cpm.FRAME_LENGTH)
        return result


def original_sample(stream_index, slips):
    """ADC sample of the unslipped case that a sample of the slipped stream came from.

    slips are (at, count) as given to slip(), applied in order, each at an index of the stream it was applied to.
    A repeated sample maps to the sample it repeats."""
    index = stream_index
    for at, count in reversed(list(slips)):
        if count > 0:
            if index >= at:
                index += count
        else:
            repeat = -count
            if at <= index < at + repeat:
                index = index - repeat
            elif index >= at + repeat:
                index -= repeat
    return index


def run(case, mu_shift=8, threshold=128, slips=(), max_frames=None):
    """Returns a dict with the events and one record a delivered segment.

    Segment record: (chip frame start slot, segment first position, transmitted frame, passes (min, max) of its
    taps, wrong bits, first slot, last slot)."""
    buffer_a = SampleBuffer(case.adc_i[0], case.adc_q[0])
    buffer_b = SampleBuffer(case.adc_i[1], case.adc_q[1])
    frame = FrameControl()
    equalizer = Equalizer(mu_shift=mu_shift)
    trellis = TaggedTrellis()
    trellis.pending_tag = None
    passes_done = 0
    passes_at_slot = []
    position_at_slot = []
    events = []
    segments = []
    taps = []
    slot = 0
    pilot_phase = None
    symbols = case.symbols
    data_bytes_total = len(symbols)

    while len(buffer_a) >= 2 and len(buffer_b) >= 2:
        samples_a = (buffer_a.pop(), buffer_a.pop())
        samples_b = (buffer_b.pop(), buffer_b.pop())
        control = frame.slot(SlotInput(samples_a=samples_a, samples_b=samples_b, threshold=threshold,
                                       pilot_phase=pilot_phase))
        if control.train_done:
            passes_done += 1
        passes_at_slot.append(passes_done)
        position_at_slot.append(control.in_pos)
        y_pos = (control.in_pos - EQUALIZER_DELAY) % cpm.FRAME_LENGTH
        y0, y1 = equalizer.slot(control, samples_a, samples_b)

        trellis.slot = slot
        firing = trellis.pending is not None and trellis.pending[0] == 1
        tag = trellis.pending_tag if firing else None
        pilot_phase = None
        delivered = []
        for kind, value in trellis.symbol(y0, y1, y_pos, control.decode_en):
            if kind == "pilot_phase":
                pilot_phase = value
            else:
                delivered.append(value)
        if delivered:
            first_slot, first_position = tag
            assert len(delivered) == SEGMENT // 4
            # The chip frame of the segment starts 6 slots before its y_pos 0.
            frame_start_slot = first_slot - first_position - EQUALIZER_DELAY
            main_sample = original_sample(2 * frame_start_slot, slips) + case.offset - stimulus.MAIN_TAP
            sent_frame = int(round(main_sample / FRAME_SAMPLES))
            start = sent_frame * cpm.FRAME_LENGTH + first_position
            wrong = None
            if start + SEGMENT <= data_bytes_total:
                expected = cpm.symbols_to_bytes(symbols[start:start + SEGMENT])
                wrong = int(np.sum(POPULATION[np.asarray(delivered) ^ expected]))
            seg_passes = passes_at_slot[first_slot:first_slot + SEGMENT]
            segments.append(dict(slot=first_slot, position=first_position, frame=sent_frame,
                                 passes=(min(seg_passes), max(seg_passes)), wrong=wrong,
                                 sample=2 * first_slot))
        if control.train_done:
            taps.append([list(equalizer.taps(antenna)) for antenna in range(2)])
        for name in ("lock_gained", "lock_lost", "train_done"):
            if getattr(control, name):
                events.append(dict(slot=slot, in_pos=control.in_pos, event=name, sample=2 * slot))
        slot += 1
    return dict(events=events, segments=segments, taps=taps, slots=slot)


def main_tap(taps, antenna=0):
    """Index and magnitude (in units of 1.0) of the largest active tap of an antenna after a pass."""
    values = [complex(*tap) / 16384 for tap in taps[antenna]]
    index = int(np.argmax(np.abs(values)))
    return index, abs(values[index])


def max_tap(taps):
    return max(max(abs(tap[0]), abs(tap[1])) for antenna in taps for tap in antenna)


# SUMMARIES
def pass_tag(segment):
    low, high = segment["passes"]
    return str(low) if low == high else "%d/%d" % (low, high)


def worst_by_pass(segments):
    """Largest number of wrong bits in a 128-bit segment, by the training passes whose taps filtered it."""
    worst = {}
    for segment in segments:
        if segment["wrong"] is not None:
            tag = pass_tag(segment)
            worst[tag] = max(worst.get(tag, 0), segment["wrong"])
    return worst


def right_after(segments, first_pass=0):
    """Smallest k (counted from first_pass) after which every checked segment filtered by later taps only is
    right, or None if the last taps still give wrong bytes."""
    checked = [s for s in segments if s["wrong"] is not None]
    if not checked:
        return None
    last = max(s["passes"][0] for s in checked)
    best = None
    for k in range(last, first_pass - 1, -1):
        later = [s for s in checked if s["passes"][0] >= k]
        if later and all(s["wrong"] == 0 for s in later):
            best = k - first_pass
        else:
            break
    return best
