#!/usr/bin/env python3
import argparse
import csv
import sys

SIDES = ["west", "north", "east", "south"]
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]
NEEDED = ["side", "order", "port", "direction", "cell", "bond_x_um", "bond_y_um"]


def micron(text):
    return f"{float(text):.3f}".rstrip("0").rstrip(".")


def list_table(headings, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [headings] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def pad_rows(pads):
    rows = []
    for pad in pads:
        rows.append([pad["side"].capitalize(), pad["order"], f"``{pad['port']}``", f"``{pad['cell']}``",
                     pad["direction"], micron(pad["bond_x_um"]), micron(pad["bond_y_um"])])
    return list_table(["Side", "Order", "Port", "Pad cell", "Direction", "Bond pad x (um)", "Bond pad y (um)"],
                      [8, 7, 18, 24, 11, 16, 16], rows)


def supply_rows(pads):
    rows = []
    for side in SIDES:
        on_side = [pad for pad in pads if pad["side"] == side]
        counts = [sum(pad["port"] == supply for pad in on_side) for supply in SUPPLIES]
        signals = sum(pad["port"] not in SUPPLIES for pad in on_side)
        rows.append([side.capitalize()] + [str(count) for count in counts] + [str(signals), str(len(on_side))])
    return list_table(["Side"] + SUPPLIES + ["Signal", "Pads"], [16, 12, 12, 12, 12, 12, 12], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pads", nargs="?", default="build/cpmd_chip/handoff/pads.tsv")
    parser.add_argument("--supplies", action="store_true")
    arguments = parser.parse_args()

    with open(arguments.pads, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [name for name in NEEDED if name not in (reader.fieldnames or [])]
        pads = list(reader)
    if missing or not pads:
        sys.exit(f"{arguments.pads}: no pads, or no column {', '.join(missing)}")

    # Clockwise from the south-west corner, as in a package drawing
    pads.sort(key=lambda pad: (SIDES.index(pad["side"]), int(pad["order"])))
    print(supply_rows(pads) if arguments.supplies else pad_rows(pads))


if __name__ == "__main__":
    main()
