#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from plant import pin_directions, plant
from runs import Run, RunError, fill, read_faults, run_all, sample_faults, write_table
from write_tester import FlushFile, FormatError, RawPatterns, Writer, single_lines


def main():
    parser = argparse.ArgumentParser(description="Replay patterns on netlists with one sampled fault planted each.")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--raw", help="the raw patterns, needed for faults of class DC")
    parser.add_argument("--flush", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--classes", nargs="+", default=["DC", "DT"], choices=("DC", "DT"))
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--minimum", type=int, default=20)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--run-seconds", type=float, required=True)
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--remove", action="append", default=[], help="folder beside each log removed after its run")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- then the replay command, with {log}, {netlist} and {pattern} filled in")
    arguments = parser.parse_args()
    template = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not template:
        parser.error("no replay command")

    # SAMPLE
    try:
        faults = read_faults(arguments.faults)
        picked, sizes = sample_faults(faults, arguments.classes, arguments.count, arguments.minimum, arguments.seed)
        short = [kind for kind in arguments.classes if sizes[kind] < arguments.minimum]
        if short:
            raise RunError(f"fewer than {arguments.minimum} faults of class {' '.join(short)}")
        flush = FlushFile(arguments.flush)
        writer = None
        if any(fault.kind == "DC" for fault in picked):
            if not arguments.raw:
                raise RunError("faults of class DC need --raw")
            raw = RawPatterns(arguments.raw)
            writer = Writer(raw, flush)
        directions = pin_directions(arguments.liberty)
        netlist_text = Path(arguments.netlist).read_text()
    except (RunError, FormatError, OSError, ValueError) as error:
        print(f"FAIL atpg_planted: {error}")
        return 1
    drawn = ", ".join(f"{sum(fault.kind == kind for fault in picked)} of {sizes[kind]} {kind}"
                      for kind in arguments.classes)
    print(f"drew {len(picked)} faults with seed {arguments.seed}: {drawn}")

    # SINGLE-PATTERN FILES
    work = Path(arguments.work)
    patterns_dir = work / "patterns"
    patterns_dir.mkdir(parents=True, exist_ok=True)
    pattern_files = {}
    for fault in picked:
        if fault.kind == "DC" and fault.pattern not in pattern_files:
            index = int(fault.pattern)
            if index >= raw.count:
                print(f"FAIL atpg_planted: fault {fault.index} names pattern {index} of {raw.count}")
                return 1
            path = patterns_dir / f"pattern_{index}.txt"
            path.write_text("\n".join(single_lines(writer, raw.patterns[index])) + "\n")
            pattern_files[fault.pattern] = path

    # RUNS
    # Each planted netlist is written just before its run and removed after a detection.
    def planting(fault):
        def prepare(run):
            text, change = plant(netlist_text, fault.instance, fault.pin, fault.stuck, directions, fault.cell)
            run.netlist.write_text(text)
            (run.log.parent / "planted.txt").write_text(change + "\n")
        return prepare

    runs = []
    for fault in picked:
        folder = work / f"fault_{fault.index}"
        pattern = pattern_files[fault.pattern] if fault.kind == "DC" else Path(arguments.flush)
        log = folder / "sim.log"
        log.unlink(missing_ok=True)
        run = Run(f"fault {fault.index}", fill(template, log=log, netlist=folder / "netlist.v", pattern=pattern), log,
                  planting(fault))
        run.fault = fault
        run.netlist = folder / "netlist.v"
        runs.append(run)
    for key, path in sorted(pattern_files.items(), key=lambda item: int(item[0])):
        log = work / f"unplanted_{key}" / "sim.log"
        log.unlink(missing_ok=True)
        run = Run(f"unplanted pattern {key}", fill(template, log=log, netlist=arguments.netlist, pattern=path), log)
        run.fault = None
        run.pattern = key
        runs.append(run)
    wall = run_all(runs, arguments.jobs, arguments.run_seconds, arguments.budget, arguments.remove)

    # TABLE
    # Only a replay that ran to its end with mismatches detects the fault. A time-out, a crash or a
    # file that the bench refused fails the check, as does a clean replay.
    rows = []
    detected = undetected = broken = reference_failed = 0
    for run in runs:
        if run.fault is None:
            passed = run.status == 0 and run.replayed and run.mismatches == 0
            reference_failed += not passed
            outcome = "pass" if passed else f"fail: {run.note or f'exit {run.status}, {run.mismatches} mismatches'}"
            rows.append(["-", "unplanted", "-", run.pattern, outcome, f"{run.seconds:.1f}"])
            continue
        fault = run.fault
        if run.replayed and run.mismatches > 0 and not run.timed_out:
            detected += 1
            outcome = f"detected, {run.mismatches} mismatches"
            run.netlist.unlink(missing_ok=True)
        elif run.replayed and run.status == 0:
            undetected += 1
            outcome = "NOT DETECTED"
        else:
            broken += 1
            outcome = f"no verdict: {run.note or f'exit {run.status}'}"
        rows.append([fault.index, fault.site, fault.kind, fault.pattern, outcome, f"{run.seconds:.1f}"])
    write_table(arguments.table, ["fault", "site", "class", "pattern", "outcome", "seconds"], rows)
    with open(arguments.table, "a") as table:
        table.write(f"seed {arguments.seed}, {drawn}, {arguments.jobs} runs at a time, wall {wall:.1f} s\n")

    planted = len(picked)
    print(f"FIGURE atpg_planted {planted} faults ({drawn}): {detected} detected, {undetected} not detected, "
          f"{broken} without verdict; {len(pattern_files) - reference_failed} of {len(pattern_files)} pattern files "
          f"pass unplanted; {wall:.1f} s wall")
    for row in rows:
        if row[4] != "pass" and not row[4].startswith("detected"):
            print(f"  {row[0]}  {row[1]}  {row[2]}  pattern {row[3]}: {row[4]}")
    if undetected or broken or reference_failed or arguments.budget < wall:
        print(f"FAIL atpg_planted: {undetected} not detected, {broken} without verdict, {reference_failed} unplanted "
              f"replays failed ({arguments.table})")
        return 1
    print(f"PASS atpg_planted: every one of {planted} planted faults detected ({arguments.table})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
