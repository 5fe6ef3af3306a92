import argparse
import re
import sys

import gdstk

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

failures = 0


def result(ok, name, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} gds {name}: {text}", flush=True)
    if not ok:
        failures += 1


def die_area(path):
    """The die corners in um, from the DIEAREA line near the top of a DEF."""
    units = None
    with open(path) as definition:
        for line in definition:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    return None


die = die_area(arguments.def_file)
if die is None:
    result(False, "input", f"no DIEAREA in {arguments.def_file}")
    sys.exit(1)

# TOP CELL
library = gdstk.read_gds(arguments.gds, unit=1e-6)
tops = library.top_level()
names = [cell.name for cell in tops]
result(names == [arguments.top], "top_cell", f"top cells {names}, expected ['{arguments.top}']")
if names != [arguments.top]:
    sys.exit(1)
top = tops[0]

# SIZE
# The seal ring is placed inside the die, ending on its edge, so the whole chip must have the
# die's outline.
tolerance = 0.001


def outline(box):
    return [float(box[0][0]), float(box[0][1]), float(box[1][0]), float(box[1][1])]


def same(first, second):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def size_text(corners):
    return f"{corners[2] - corners[0]:.3f} x {corners[3] - corners[1]:.3f} um at ({corners[0]:.3f}, {corners[1]:.3f})"


chip = outline(top.bounding_box())
result(same(chip, die), "size", f"chip {size_text(chip)}, die {size_text(die)}")

seal_rings = [reference for reference in top.references
              if isinstance(reference.cell, gdstk.Cell) and reference.cell.name == f"{arguments.top}_seal_ring"]
if len(seal_rings) != 1:
    result(False, "seal_ring", f"{len(seal_rings)} seal ring references in {arguments.top}")
else:
    ring = outline(seal_rings[0].bounding_box())
    result(same(ring, die), "seal_ring", f"seal ring {size_text(ring)}")

sys.exit(1 if failures else 0)
