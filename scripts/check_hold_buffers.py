#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from check_utilization import InputError, read_def, read_lefs

# Hold repair names every cell it inserts after this prefix and a serial number, and it inserts
# nothing but buffers and delay cells.
HOLD_CELLS = re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$")


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers against the standard-cell area.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair")
    parser.add_argument("--limit", type=float, default=0.08, help="share of the standard-cell area")
    args = parser.parse_args()

    try:
        macros, _ = read_lefs(args.lef)
        _, _, components = read_def(args.def_file)
        missing = sorted({master for _, master, _ in components if master not in macros})
        if missing:
            raise InputError(f"cells in no LEF: {' '.join(missing[:5])}")
    except (OSError, InputError) as error:
        print(f"FAIL input: {error}")
        return 1

    pattern = re.compile(rf"^{re.escape(args.prefix)}\d+$")
    cell_area = hold_area = 0.0
    hold_cells = collections.Counter()
    strangers = []
    for name, master, _ in components:
        cell_class = macros[master]["class"]
        if not cell_class.startswith("CORE") or cell_class == "CORE SPACER":
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
        if pattern.match(name):
            hold_area += width * height
            hold_cells[master] += 1
            if not HOLD_CELLS.match(master):
                strangers.append(f"{name} ({master})")

    if cell_area == 0.0:
        print("FAIL input: no standard cell in the DEF")
        return 1
    for master, count in sorted(hold_cells.items()):
        width, height = macros[master]["size"]
        print(f"{master:24} {count:6d} {count * width * height:10.1f} um2")
    share = hold_area / cell_area
    failures = 0
    if strangers:
        print(f"FAIL hold_cells: named as hold buffers but neither buffer nor delay cell: {', '.join(strangers[:5])}")
        failures += 1
    passed = share < args.limit
    print(f"{'PASS' if passed else 'FAIL'} hold_buffers: {sum(hold_cells.values())} cells, {hold_area:.0f} um2, "
          f"{100 * share:.2f}% of {cell_area:.0f} um2 of standard cells (limit {100 * args.limit:.0f}%)")
    failures += not passed
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
