#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read_lefs(paths):
    """Cell sizes and classes, and site sizes, from LEF files."""
    macros, sites = {}, {}
    for path in paths:
        kind = name = None
        for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), start=1):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "PROPERTYDEFINITIONS" and kind is None:
                kind, name = "PROPERTIES", "PROPERTYDEFINITIONS"
            elif fields[0] in ("MACRO", "SITE") and len(fields) == 2 and kind is None:
                kind, name = fields[0], fields[1]
                if kind == "MACRO":
                    macros[name] = {"class": "", "size": None}
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                if kind == "MACRO" and macros[name]["size"] is None:
                    raise InputError(f"{path}:{number}: {name} has no SIZE")
                kind = name = None
            elif kind in ("MACRO", "SITE") and fields[0] == "SIZE":
                if len(fields) < 4 or fields[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                size = (float(fields[1]), float(fields[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif kind == "MACRO" and fields[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(fields[1:])
    if not macros:
        raise InputError("no MACRO in the LEF files")
    return macros, sites


def def_statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    statement = []
    inside = False
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if not inside:
                inside = re.match(rf"^{section} \d+ ;$", text) is not None
                continue
            if text.startswith(f"END {section}"):
                if statement:
                    raise InputError(f"{path}: unfinished statement in {section}: {' '.join(statement)[:120]}")
                return
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                yield " ".join(statement)
                statement = []
    if inside:
        raise InputError(f"{path}: {section} has no end")
    raise InputError(f"{path}: no {section} section")


def read_def(path):
    """Units, rows and placed components of a DEF."""
    units = None
    rows = []
    row_pattern = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                found = row_pattern.match(line.strip())
                if not found:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                site, x, y, orient, count_x, count_y, step_x, step_y = found.groups()
                rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif line.startswith("COMPONENTS"):
                break
    if units is None:
        raise InputError(f"{path}: no UNITS line")
    if not rows:
        raise InputError(f"{path}: no ROW")

    components = []
    component = re.compile(r"^- (\S+) (\S+)\s.*\+ (PLACED|FIXED|COVER|UNPLACED)\b")
    for statement in def_statements(path, "COMPONENTS"):
        found = component.match(statement)
        if not found:
            raise InputError(f"{path}: cannot read component '{statement[:120]}'")
        components.append(found.groups())
    return units, rows, components


def core_box(units, rows, sites):
    """Bounding box of the rows in microns, the core as the placer sees it."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise InputError(f"site {site} is in no LEF")
        width, height = sites[site]
        boxes.append((x / units, y / units,
                      x / units + (count_x - 1) * step_x / units + width,
                      y / units + (count_y - 1) * step_y / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def areas(components, macros):
    """Standard-cell and macro area in um2, without fill and pad cells."""
    cells = blocks = 0.0
    count = 0
    for name, master, status in components:
        if master not in macros:
            raise InputError(f"{name}: cell {master} is in no LEF")
        cell_class = macros[master]["class"]
        width, height = macros[master]["size"]
        if status == "UNPLACED":
            raise InputError(f"{name} is not placed")
        if cell_class.startswith("CORE") and cell_class != "CORE SPACER":
            cells += width * height
            count += 1
        elif cell_class.startswith("BLOCK"):
            blocks += width * height
    return cells, blocks, count


def utilization(path, macros, sites):
    units, rows, components = read_def(path)
    left, bottom, right, top = core_box(units, rows, sites)
    core = (right - left) * (top - bottom)
    cells, blocks, count = areas(components, macros)
    return {"core": core, "cells": cells, "macros": blocks, "count": count,
            "utilization": (cells + blocks) / core, "side": (right - left, top - bottom)}


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core, cells and macros over the core area.")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--routed", required=True, help="DEF after routing")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--target", type=float, default=0.56)
    parser.add_argument("--tolerance", type=float, default=0.02, help="placed figure off the target, as a fraction")
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        placed = utilization(args.placed, macros, sites)
        routed = utilization(args.routed, macros, sites)
    except (OSError, InputError) as error:
        print(f"FAIL input: {error}")
        return 1

    print(f"{'stage':8} {'core um':>17} {'cells':>7} {'cell um2':>11} {'macro um2':>11} {'utilization':>11}")
    for stage, figures in (("placed", placed), ("routed", routed)):
        print(f"{stage:8} {figures['side'][0]:8.2f}x{figures['side'][1]:8.2f} {figures['count']:7d} "
              f"{figures['cells']:11.0f} {figures['macros']:11.0f} {100 * figures['utilization']:10.2f}%")

    failures = 0
    same_core = abs(placed["core"] - routed["core"]) < 1e-6 * placed["core"]
    print(f"{'PASS' if same_core else 'FAIL'} core: {'unchanged' if same_core else 'differs'} from placement to routing")
    failures += not same_core
    off = placed["utilization"] - args.target
    passed = abs(off) <= args.tolerance
    print(f"{'PASS' if passed else 'FAIL'} placed_utilization: {100 * placed['utilization']:.2f}% against "
          f"{100 * args.target:.0f}% +- {100 * args.tolerance:.0f} points")
    failures += not passed
    print(f"FIGURE routed_utilization {100 * routed['utilization']:.2f}")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
