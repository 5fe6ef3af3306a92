#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from plant import pin_directions, planting
from runs import (Run, RunError, add_run_options, command_template, fill, read_faults, run_all, sample_faults,
                  write_table)


def main():
    parser = argparse.ArgumentParser(description="Prove netlists with one sampled redundant fault planted equal to "
                                                 "the netlist.")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    add_run_options(parser, "the proof command, with {golden}, {candidate} and {work} filled in; only exit 0 is a "
                    "proof", remove=False)
    arguments = parser.parse_args()
    template = command_template(parser, arguments)

    try:
        faults = read_faults(arguments.faults)
        picked, sizes = sample_faults(faults, ["RE"], arguments.count, arguments.count, arguments.seed)
        directions = pin_directions(arguments.liberty)
        netlist_text = Path(arguments.netlist).read_text()
    except (RunError, OSError, ValueError) as error:
        print(f"FAIL atpg_redundant: {error}")
        return 1
    print(f"drew {len(picked)} of {sizes['RE']} RE faults with seed {arguments.seed}")

    # Each job folder holds the planted netlist, the proof's own files and run.out, which the
    # runner writes beside the log.
    work = Path(arguments.work)
    runs = []
    for fault in picked:
        folder = work / f"fault_{fault.index}"
        run = Run(f"fault {fault.index}", fill(template, golden=Path(arguments.netlist).resolve(),
                                               candidate=(folder / "netlist.v").resolve(),
                                               work=(folder / "proof").resolve()),
                  folder / "proof.log", planting(netlist_text, fault, directions))
        run.fault = fault
        run.netlist = folder / "netlist.v"
        runs.append(run)
    wall = run_all(runs, arguments.jobs, arguments.run_seconds, arguments.budget)

    rows = []
    failed = 0
    for run in runs:
        fault = run.fault
        if run.status == 0:
            outcome = "proved equal"
            run.netlist.unlink(missing_ok=True)
        else:
            failed += 1
            outcome = f"NOT PROVED: {run.note or f'exit {run.status}'}"
        rows.append([fault.index, fault.site, fault.cause, outcome, f"{run.seconds:.1f}"])
    write_table(arguments.table, ["fault", "site", "cause", "outcome", "seconds"], rows)
    with open(arguments.table, "a") as table:
        table.write(f"seed {arguments.seed}, {len(picked)} of {sizes['RE']} RE faults, {arguments.jobs} proofs at a "
                    f"time, wall {wall:.1f} s\n")

    print(f"FIGURE atpg_redundant {len(picked)} of {sizes['RE']} RE faults: {len(picked) - failed} proved equal, "
          f"{failed} not proved; {wall:.1f} s wall")
    for row in rows:
        if row[3] != "proved equal":
            print(f"  {row[0]}  {row[1]}: {row[3]} ({work / f'fault_{row[0]}' / 'run.out'})")
    if failed or arguments.budget < wall:
        print(f"FAIL atpg_redundant: {failed} of {len(picked)} planted faults not proved equal ({arguments.table})")
        return 1
    print(f"PASS atpg_redundant: {len(picked)} planted faults proved equal ({arguments.table})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
