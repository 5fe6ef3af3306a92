"""Wrong bits per 128-bit segment on the taps of the first training passes after lock.

Clean channels (no noise), single path and small echoes (0.05 to 0.20, drawn per run), amplitude 200 on both
antennas, pilot offsets odd and even, carrier phase of antenna A in 4 steps and of B against A in 8 steps,
6 frames (lock at frame 2, passes 1 to 4). Output: one JSON line a run.

Usage: python3 first_passes.py OUTPUT.jsonl [--mu 6 7 8 9 10 11] [--workers 4]
       python3 first_passes.py OUTPUT.jsonl --mu 10 11 --frames 14 --unresolved EARLIER.jsonl
"""
import argparse
import json
import multiprocessing

import numpy as np

import harness
import stimulus

OFFSETS = (40, 1000, 41, 1001)            # 40 and 1000 put the pilot on an odd ADC sample, 41 and 1001 on an even one
CARRIER_A = (0.3, 1.9, 3.5, 5.1)
RELATIVE = tuple(range(0, 360, 45))
CHANNELS = ("single", "echo")
FRAMES = 6


def jobs(mu_values):
    index = 0
    for mu in mu_values:
        for channel in CHANNELS:
            for offset in OFFSETS:
                for carrier in CARRIER_A:
                    for relative in RELATIVE:
                        index += 1
                        yield dict(mu=mu, channel=channel, offset=offset, carrier=carrier, relative=relative,
                                   seed=1000 + index % 997)


def work(job):
    channels = [harness.SINGLE_PATH] * 2 if job["channel"] == "single" else harness.small_echo_channel(job["seed"])
    carrier = (job["carrier"], job["carrier"] + np.radians(job["relative"]))
    # A longer rerun keeps the start phase that the 6-frame run drew, so its first 6 frames are the same.
    generator = np.random.default_rng(job["seed"])
    stimulus.make_symbols(FRAMES, generator)
    start_phase = generator.uniform(0.0, 2 * np.pi)
    case = harness.build_case(job["seed"], job.get("frames", FRAMES), job["offset"], (200.0, 200.0), channels, carrier,
                              start_phase=start_phase)
    result = harness.run(case, mu_shift=job["mu"])
    lag = None
    for event in result["events"]:
        if event["event"] == "lock_gained":
            # pilot arrival on the main path against the chip's frame start (slot of position 0)
            start_slot = event["slot"] - event["in_pos"]
            lag = harness.original_sample(2 * start_slot, ()) + case.offset - 1
            lag = lag - harness.FRAME_SAMPLES * round(lag / harness.FRAME_SAMPLES)
            break
    return dict(job, lag=lag, passes=len(result["taps"]),
                events=[(e["event"], e["in_pos"]) for e in result["events"] if e["event"] != "train_done"],
                worst=harness.worst_by_pass(result["segments"]), right_after=harness.right_after(result["segments"]),
                main_tap=[harness.main_tap(t, a)[0] for t in result["taps"] for a in range(2)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--mu", type=int, nargs="+", default=[6, 7, 8, 9, 10, 11])
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--unresolved", help="rerun only the runs of this earlier output whose bytes were still wrong")
    arguments = parser.parse_args()
    selected = list(jobs(arguments.mu))
    if arguments.unresolved:
        keys = ("mu", "channel", "offset", "carrier", "relative", "seed")
        wrong = {tuple(record[key] for key in keys) for record in map(json.loads, open(arguments.unresolved))
                 if record["right_after"] is None}
        selected = [job for job in selected if tuple(job[key] for key in keys) in wrong]
    selected = [dict(job, frames=arguments.frames) for job in selected]
    with multiprocessing.Pool(arguments.workers) as pool, open(arguments.output, "w") as handle:
        for record in pool.imap_unordered(work, selected):
            handle.write(json.dumps(record) + "\n")
            handle.flush()


if __name__ == "__main__":
    main()
