#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from runs import Run, add_run_options, command_template, fill, run_all, write_table


def main():
    parser = argparse.ArgumentParser(description="Replay every pattern chunk on the netlist, several at a time.")
    parser.add_argument("--list", required=True, help="file that lists the chunk files, beside them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    add_run_options(parser, "the replay command, with {log}, {netlist} and {pattern} filled in")
    arguments = parser.parse_args()
    template = command_template(parser, arguments)

    list_path = Path(arguments.list)
    if not list_path.is_file():
        print(f"FAIL atpg_replay: no chunk list {list_path}")
        return 1
    names = [line.strip() for line in list_path.read_text().splitlines() if line.strip()]
    missing = [name for name in names if not (list_path.parent / name).is_file()]
    if not names or missing:
        print(f"FAIL atpg_replay: {len(names)} chunks listed, missing {' '.join(missing) or '-'}")
        return 1

    work = Path(arguments.work)
    runs = []
    for name in names:
        log = work / Path(name).stem / "sim.log"
        log.unlink(missing_ok=True)
        words = fill(template, log=log, netlist=arguments.netlist, pattern=list_path.parent / name)
        runs.append(Run(name, words, log))
    wall = run_all(runs, arguments.jobs, arguments.run_seconds, arguments.budget, arguments.remove)

    # SUMMARY
    rows = []
    failed = 0
    for run in runs:
        passed = run.status == 0 and run.replayed and run.mismatches == 0 and run.strobes > 0
        failed += not passed
        if passed:
            result = "pass"
        elif run.note:
            result = run.note
        elif run.replayed:
            result = f"fail, exit {run.status}"
        else:
            result = f"no verdict, exit {run.status}"
        rows.append([run.name, run.rows if run.replayed else "-", run.strobes if run.replayed else "-",
                     run.mismatches if run.replayed else "-", f"{run.seconds:.1f}", result])
    total_rows = sum(run.rows or 0 for run in runs)
    total_strobes = sum(run.strobes or 0 for run in runs)
    total_mismatches = sum(run.mismatches or 0 for run in runs)
    run_seconds = sum(run.seconds for run in runs)
    rows.append(["total", total_rows, total_strobes, total_mismatches, f"{run_seconds:.1f}",
                 f"{len(runs) - failed} of {len(runs)} pass"])
    lines = write_table(arguments.summary, ["chunk", "rows", "strobes", "mismatches", "seconds", "result"], rows)
    over = wall > arguments.budget
    closing = [f"wall {wall:.1f} s for {len(runs)} chunks, {arguments.jobs} at a time, budget {arguments.budget:.0f} s"]
    with open(arguments.summary, "a") as summary:
        summary.write("\n".join(closing) + "\n")
    print("\n".join(lines + closing))

    print(f"FIGURE atpg_replay {len(runs)} chunks, {total_rows} rows, {total_strobes} strobes, "
          f"{total_mismatches} mismatches, {wall:.1f} s wall")
    if failed or over:
        print(f"FAIL atpg_replay: {failed} of {len(runs)} chunks failed"
              + (f", wall {wall:.1f} s over the budget of {arguments.budget:.0f} s" if over else ""))
        return 1
    print(f"PASS atpg_replay: {len(runs)} chunks, {arguments.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
