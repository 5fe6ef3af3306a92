"""Which MU_SHIFT values let the training passes converge, by input amplitude.

For every MU_SHIFT 0..15 and main-path amplitude, the chip-level model runs on
- a clean single-path channel (no noise) at an odd and an even pilot offset, four relative carrier phases of B
  against A (0, 90, 180, 270 degrees), 10 frames;
- the workload case's settings (30 dB, echoes 0.05 to 0.20, amplitudes 200/190 scaled) with seeds 11 (the workload
  case itself) to 15, 9 frames as the case;
- the acquire case (seed 23, 20 dB, echoes 0.15 to 0.35, amplitudes 170/210 scaled), 6 frames as the case.
Each delivered 64-symbol segment is compared with the transmitted data. Output: one JSON line a run.

Usage: python3 mu_range.py OUTPUT.jsonl [--amplitudes 200 300 400 500] [--mu 0 .. 15] [--workers 4]
       [--seeds 11 12 13 14 15] [--kinds clean workload acquire]
"""
import argparse
import json
import multiprocessing

import numpy as np

import harness
import stimulus

CLEAN_OFFSETS = (40, 41)                 # pilot reaches ADC sample 2048 f - 39 (odd) and 2048 f - 40 (even)
RELATIVE_PHASES = (0, 90, 180, 270)
CASE_SEEDS = (11, 12, 13, 14, 15)


def conditions(amplitudes, mu_values, seeds=CASE_SEEDS, kinds=("clean", "workload", "acquire")):
    for amplitude in amplitudes:
        for mu in mu_values:
            if "clean" in kinds:
                for offset in CLEAN_OFFSETS:
                    for relative in RELATIVE_PHASES:
                        yield dict(kind="clean", amplitude=amplitude, mu=mu, offset=offset, relative=relative)
            if "workload" in kinds:
                for seed in seeds:
                    yield dict(kind="workload", amplitude=amplitude, mu=mu, seed=seed)
            if "acquire" in kinds:
                yield dict(kind="acquire", amplitude=amplitude, mu=mu, seed=23)


def make(condition):
    amplitude = condition["amplitude"]
    if condition["kind"] == "clean":
        carrier = (0.3, 0.3 + np.radians(condition["relative"]))
        return harness.build_case(1, 10, condition["offset"], (amplitude, amplitude), [harness.SINGLE_PATH] * 2,
                                  carrier)
    settings = dict(stimulus.CASES[condition["kind"]])
    settings["seed"] = condition["seed"]
    nominal = settings["amplitude"]
    settings["amplitude"] = (nominal[0] * amplitude / 200.0, nominal[1] * amplitude / 200.0)
    return stimulus.make_case(condition["kind"], **settings)


def summarize(result, case):
    by_pass = {}
    for segment in result["segments"]:
        if segment["wrong"] is None:
            continue
        low, high = segment["passes"]
        key = str(low) if low == high else "%d/%d" % (low, high)
        by_pass[key] = max(by_pass.get(key, 0), segment["wrong"])
    # Bytes are right after pass k when every segment filtered only by taps of pass k or later is right.
    passes = len(result["taps"])
    right_after = None
    for k in range(passes, 0, -1):
        later = [s for s in result["segments"] if s["wrong"] is not None and s["passes"][0] >= k]
        if later and all(s["wrong"] == 0 for s in later):
            right_after = k
        else:
            break
    checked = [s for s in result["segments"] if s["wrong"] is not None]
    last = [s for s in checked if s["passes"][0] == passes]
    return dict(passes=passes, right_after=right_after, by_pass=by_pass,
                last_pass_wrong=max((s["wrong"] for s in last), default=None),
                segments=len(checked), wrong_bits=sum(s["wrong"] for s in checked),
                events=[(e["event"], e["in_pos"]) for e in result["events"] if e["event"] != "train_done"],
                max_tap=max((harness.max_tap(t) for t in result["taps"]), default=None),
                main_tap=[harness.main_tap(t, 0) for t in result["taps"]][-1:] if result["taps"] else None,
                clipped=int(np.sum((case.adc_i == 511) | (case.adc_i == -512) | (case.adc_q == 511)
                                   | (case.adc_q == -512))),
                offset=case.offset)


def work(condition):
    case = make(condition)
    result = harness.run(case, mu_shift=condition["mu"])
    return {**condition, **summarize(result, case)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--amplitudes", type=float, nargs="+", default=[200, 300, 400, 500])
    parser.add_argument("--mu", type=int, nargs="+", default=list(range(16)))
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(CASE_SEEDS))
    parser.add_argument("--kinds", nargs="+", default=["clean", "workload", "acquire"])
    arguments = parser.parse_args()
    jobs = list(conditions(arguments.amplitudes, arguments.mu, arguments.seeds, arguments.kinds))
    with multiprocessing.Pool(arguments.workers) as pool, open(arguments.output, "w") as handle:
        for record in pool.imap_unordered(work, jobs):
            handle.write(json.dumps(record) + "\n")
            handle.flush()


if __name__ == "__main__":
    main()
