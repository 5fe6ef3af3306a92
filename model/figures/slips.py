"""Samples dropped or repeated while locked, with the two-window lock check of model/frame.py.

A slip of N samples is made on both antennas at one ADC sample while the chip is locked and trained (frame 6 after
the start, lock at frame 2): N > 0 drops N samples, so every later pilot arrives N samples earlier, and N < 0 repeats
the -N samples before that point, so every later pilot arrives later. No noise, amplitude 200, single path or small
echoes (0.05 to 0.20). The slip falls at frame position 600 (data) or 50 (between the two lock checks). 14 frames.
Output: one JSON line a run.

Usage: python3 slips.py OUTPUT.jsonl [--workers 4]
"""
import argparse
import json
import multiprocessing

import numpy as np

import harness

FRAMES = 14
SLIP_FRAME = 6
OFFSETS = (40, 1000, 41, 1001)            # odd, odd, even, even pilot sample
CARRIERS = ((0.3, 0.3 + np.radians(90)), (1.9, 1.9 + np.radians(225)))


def jobs(mu_values, small, large):
    for mu in mu_values:
        for channel in ("single", "echo"):
            for offset in OFFSETS:
                for carrier_index in range(len(CARRIERS)):
                    for position in (600, 50):
                        for count in small:
                            yield dict(mu=mu, channel=channel, offset=offset, carrier=carrier_index,
                                       position=position, count=count, seed=7 + offset + 13 * carrier_index)
    for channel in ("single", "echo"):
        for offset in (40, 41):
            for carrier_index in range(len(CARRIERS)):
                for count in large:
                    yield dict(mu=8, channel=channel, offset=offset, carrier=carrier_index, position=600,
                               count=count, seed=7 + offset + 13 * carrier_index)


def lag_of(case, start_slot, slips):
    sample = harness.original_sample(2 * start_slot, slips) + case.offset - 1
    return sample - harness.FRAME_SAMPLES * round(sample / harness.FRAME_SAMPLES)


def work(job):
    channels = [harness.SINGLE_PATH] * 2 if job["channel"] == "single" else harness.small_echo_channel(job["seed"])
    case = harness.build_case(job["seed"], FRAMES, job["offset"], (200.0, 200.0), channels, CARRIERS[job["carrier"]])
    at = harness.pilot_sample(case, SLIP_FRAME) + 2 * job["position"]
    slips = [(at, job["count"])]
    slipped = harness.slip(case, at, job["count"])
    result = harness.run(slipped, mu_shift=job["mu"], slips=slips)

    slip_slot = at // 2
    events = result["events"]
    gained = [e for e in events if e["event"] == "lock_gained"]
    lost = [e for e in events if e["event"] == "lock_lost"]
    lag_before = lag_of(case, gained[0]["slot"] - 33, ()) if gained else None
    # Pilots after the slip, counted from the first pilot check after it
    first_check_slot = None
    if gained:
        start = gained[0]["slot"] - 33
        frame_slots = 1024
        k = (slip_slot - start) // frame_slots + 1
        first_check_slot = start + k * frame_slots + 65
        if job["position"] < 65 and slip_slot - (start + (k - 1) * frame_slots) < 65:
            first_check_slot -= frame_slots
    lost_after = [e for e in lost if e["slot"] > slip_slot]
    lost_pilot = None
    if lost_after and first_check_slot is not None:
        lost_pilot = (lost_after[0]["slot"] - first_check_slot) // 1024 + 1
    regained = [e for e in gained if e["slot"] > slip_slot]

    passes_at_slip = sum(1 for e in events if e["event"] == "train_done" and e["slot"] <= slip_slot)
    before = [s for s in result["segments"] if s["slot"] + 63 < slip_slot and s["wrong"] is not None]
    after = [s for s in result["segments"] if s["slot"] + 63 >= slip_slot and s["wrong"] is not None]
    wrong_frames = sorted({s["frame"] for s in after if s["wrong"]})
    lag_after = None
    if gained:
        start = gained[0]["slot"] - 33
        lag_after = lag_of(case, start + ((slip_slot - start) // 1024 + 1) * 1024, slips)
    return dict(job, lag_before=lag_before, lag_after=lag_after,
                lock_lost=[(e["slot"] - slip_slot, e["in_pos"]) for e in lost_after], lost_at_pilot=lost_pilot,
                regained=[(e["slot"] - slip_slot, e["in_pos"]) for e in regained],
                passes_at_slip=passes_at_slip, passes=len(result["taps"]),
                wrong_before=sum(s["wrong"] for s in before),
                slip_frame=SLIP_FRAME, wrong_frames=wrong_frames,
                wrong_after=sum(s["wrong"] for s in after),
                worst_after=harness.worst_by_pass(after),
                right_after_passes=harness.right_after(after, passes_at_slip),
                last_segment=max((s["slot"] for s in after), default=None),
                main_tap=[harness.main_tap(t, 0)[0] for t in result["taps"]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--mu", type=int, nargs="+", default=[6, 8, 11])
    parser.add_argument("--small", type=int, nargs="+", default=[1, -1, 2, -2])
    parser.add_argument("--large", type=int, nargs="+", default=[3, -3, 4, -4, 14, -14, 161, -161, 162, -162])
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()
    with multiprocessing.Pool(arguments.workers) as pool, open(arguments.output, "w") as handle:
        for record in pool.imap_unordered(work, list(jobs(arguments.mu, arguments.small, arguments.large))):
            handle.write(json.dumps(record) + "\n")
            handle.flush()


if __name__ == "__main__":
    main()
