#!/usr/bin/env python3
import argparse
import shlex
import sys
from pathlib import Path

from plant import pin_directions, planting
from runs import (Run, RunError, add_run_options, command_template, fill, read_faults, run_all, sample_faults,
                  write_table)
from write_tester import FlushFile, FormatError, RawPatterns, Writer, first_lines, single_lines


def pattern_key(fault):
    return (fault.kind, int(fault.pattern)) if fault.pattern.isdigit() else None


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
    parser.add_argument("--known-start", default="",
                        help="simulator arguments for a start from known values, with {start}")
    parser.add_argument("--known-starts", nargs="+", default=["0", "1"])
    add_run_options(parser, "the replay command, with {log}, {netlist} and {pattern} filled in")
    arguments = parser.parse_args()
    template = command_template(parser, arguments)

    # SAMPLE
    try:
        faults = read_faults(arguments.faults)
        picked, sizes = sample_faults(faults, arguments.classes, arguments.count, arguments.minimum, arguments.seed)
        short = [kind for kind in arguments.classes if sizes[kind] < arguments.minimum]
        if short:
            raise RunError(f"fewer than {arguments.minimum} faults of class {' '.join(short)}")
        flush = FlushFile(arguments.flush)
        writer = None
        if any(fault.pattern.isdigit() for fault in picked):
            if not arguments.raw:
                raise RunError("faults that name a pattern need --raw")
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

    # PATTERN FILES
    # A DC fault replays its first detecting pattern alone. A DT fault that names a pattern was
    # seen in the shifts of the first patterns and replays patterns 0 to that one; any other DT
    # fault replays the scan flush.
    work = Path(arguments.work)
    patterns_dir = work / "patterns"
    patterns_dir.mkdir(parents=True, exist_ok=True)
    pattern_files = {}
    for fault in picked:
        key = pattern_key(fault)
        if key is None or key in pattern_files:
            continue
        index = int(fault.pattern)
        if index >= raw.count:
            print(f"FAIL atpg_planted: fault {fault.index} names pattern {index} of {raw.count}")
            return 1
        if fault.kind == "DC":
            path = patterns_dir / f"pattern_{index}.txt"
            path.write_text("\n".join(single_lines(writer, raw.patterns[index])) + "\n")
        else:
            path = patterns_dir / f"patterns_0_to_{index}.txt"
            path.write_text("\n".join(first_lines(writer, index + 1)) + "\n")
        pattern_files[key] = path

    # RUNS
    # Each planted netlist is written just before its run and removed after a detection.
    runs = []
    for fault in picked:
        folder = work / f"fault_{fault.index}"
        pattern = pattern_files.get(pattern_key(fault), Path(arguments.flush))
        log = folder / "sim.log"
        log.unlink(missing_ok=True)
        run = Run(f"fault {fault.index}", fill(template, log=log, netlist=folder / "netlist.v", pattern=pattern), log,
                  planting(netlist_text, fault, directions))
        run.fault = fault
        run.netlist = folder / "netlist.v"
        runs.append(run)
    for key, path in sorted(pattern_files.items()):
        log = work / f"unplanted_{path.stem}" / "sim.log"
        log.unlink(missing_ok=True)
        run = Run(f"unplanted {path.stem}", fill(template, log=log, netlist=arguments.netlist, pattern=path), log)
        run.fault = None
        run.pattern = path.stem
        runs.append(run)
    wall = run_all(runs, arguments.jobs, arguments.run_seconds, arguments.budget, arguments.remove)

    # KNOWN STARTS
    # The simulator counts an unknown at a strobe as a mismatch. A planted fault whose reported
    # mismatches are all unknown (a flop whose clock stops keeps its unknown first value) is
    # replayed again with every register starting at 0, and again at 1, and must fail both times.
    # The same file must pass on the netlist as it is from those starts.
    again = [run for run in runs if run.fault is not None and run.replayed and run.mismatches > 0
             and not run.known_mismatch]
    known_runs = []
    if again and not arguments.known_start:
        print("FAIL atpg_planted: faults detected only as unknowns and no --known-start given")
        return 1
    extra = shlex.split(arguments.known_start)
    references = {}
    for run in again:
        run.known = []
        pattern = pattern_files.get(pattern_key(run.fault), Path(arguments.flush))
        for start in arguments.known_starts:
            log = run.log.parent / f"known_{start}" / "sim.log"
            log.unlink(missing_ok=True)
            netlist = log.parent / "netlist.v"
            words = fill(template + extra, log=log, netlist=netlist, pattern=pattern, start=start)
            known = Run(f"{run.name} from {start}", words, log, planting(netlist_text, run.fault, directions))
            known.netlist = netlist
            run.known.append(known)
            known_runs.append(known)
            if (pattern, start) not in references:
                log = work / f"unplanted_known_{pattern.stem}_{start}" / "sim.log"
                log.unlink(missing_ok=True)
                words = fill(template + extra, log=log, netlist=arguments.netlist, pattern=pattern, start=start)
                references[(pattern, start)] = Run(f"unplanted {pattern.name} from {start}", words, log)
                known_runs.append(references[(pattern, start)])
    if known_runs:
        wall += run_all(known_runs, arguments.jobs, arguments.run_seconds, max(arguments.budget - wall, 1.0),
                        arguments.remove)

    # TABLE
    # Only a replay that ran to its end with mismatches detects the fault. A time-out, a crash or a
    # file that the bench refused fails the check, as does a clean replay.
    rows = []
    detected = known_detected = undetected = broken = reference_failed = 0
    for run in runs:
        if run.fault is None:
            passed = run.status == 0 and run.replayed and run.mismatches == 0
            reference_failed += not passed
            outcome = "pass" if passed else f"fail: {run.note or f'exit {run.status}, {run.mismatches} mismatches'}"
            rows.append(["-", "unplanted", "-", run.pattern, outcome, f"{run.seconds:.1f}"])
            continue
        fault = run.fault
        known = getattr(run, "known", None)
        if known is not None:
            if all(rerun.replayed and rerun.mismatches > 0 and not rerun.timed_out for rerun in known):
                detected += 1
                known_detected += 1
                outcome = (f"detected from starts {' and '.join(arguments.known_starts)}, "
                           f"{', '.join(str(rerun.mismatches) for rerun in known)} mismatches")
                for rerun in [run] + known:
                    rerun.netlist.unlink(missing_ok=True)
            elif all(rerun.replayed for rerun in known):
                undetected += 1
                outcome = "NOT DETECTED from a known start"
            else:
                broken += 1
                outcome = "no verdict from a known start"
        elif run.replayed and run.mismatches > 0 and not run.timed_out:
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
    for (pattern, start), reference in sorted(references.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        passed = reference.status == 0 and reference.replayed and reference.mismatches == 0
        reference_failed += not passed
        outcome = "pass" if passed else f"fail: {reference.note or f'exit {reference.status}'}"
        rows.append(["-", f"unplanted, registers from {start}", "-", pattern.name, outcome, f"{reference.seconds:.1f}"])
    write_table(arguments.table, ["fault", "site", "class", "pattern", "outcome", "seconds"], rows)
    with open(arguments.table, "a") as table:
        table.write(f"seed {arguments.seed}, {drawn}, {arguments.jobs} runs at a time, wall {wall:.1f} s\n")

    planted = len(picked)
    references_run = len(pattern_files) + len(references)
    print(f"FIGURE atpg_planted {planted} faults ({drawn}): {detected} detected, {known_detected} of them only from "
          f"known starts ({len(again)} replayed from them), {undetected} not detected, {broken} without verdict; "
          f"{references_run - reference_failed} of {references_run} unplanted replays pass; {wall:.1f} s wall")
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
