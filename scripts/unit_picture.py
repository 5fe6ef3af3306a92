#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

from check_utilization import InputError, core_box, def_statements, read_def, read_lefs

# COLOURS
# Units by instance prefix, first match wins; the SRAMs take a darker shade of their unit.
UNITS = [
    ("u_core.u_trellis.", (220, 60, 60)),
    ("u_core.u_equalizer.", (70, 130, 230)),
    ("u_core.u_frame_control.", (60, 180, 90)),
    ("u_core.", (240, 160, 40)),
]
BUFFER = (150, 150, 150)
BACKGROUND = (12, 12, 12)
CORE = (35, 35, 50)
PAD = (200, 200, 170)
BOND_PAD = (230, 200, 80)
RING = (90, 90, 90)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def die_area(path, units):
    with open(path) as layout:
        for line in layout:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise InputError(f"{path}: no DIEAREA line")


def placements(path, units):
    placed = re.compile(r"^- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(path, "COMPONENTS"):
        found = placed.match(statement)
        if found:
            name, cell, x, y, orient = found.groups()
            yield name.replace("\\", ""), cell, int(x) / units, int(y) / units, orient


def colour_of(name, cell):
    if cell.startswith("bondpad"):
        return BOND_PAD
    if cell.startswith("sg13g2_IOPad"):
        return PAD
    if cell.startswith("sg13g2_Corner") or cell.startswith("sg13g2_Filler"):
        return RING
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            if cell.startswith("RM_IHPSG13"):
                return tuple(channel // 2 for channel in colour)
            return colour
    return BUFFER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        units, rows, _ = read_def(args.def_file)
        die = die_area(args.def_file, units)
        core = core_box(units, rows, sites)
        components = list(placements(args.def_file, units))
    except (OSError, InputError) as error:
        fail(f"input: {error}")
    sizes = {name: macro["size"] for name, macro in macros.items()}
    width = height = args.width
    per_pixel = (die[2] - die[0]) / width
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) / per_pixel))
        right = min(width, max(left + 1, int(round((x1 - die[0]) / per_pixel))))
        top = max(0, int((die[3] - y1) / per_pixel))
        bottom = min(height, max(top + 1, int(round((die[3] - y0) / per_pixel))))
        line = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + len(line)] = line

    fill(*core, CORE)

    # Standard cells first, so that macros and pads lie on top.
    missing = set()
    order = sorted(components, key=lambda item: item[1].startswith(("RM_IHPSG13", "sg13g2_IOPad", "bondpad")))
    for name, cell, x, y, orient in order:
        if "FILLER" in name or cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if cell not in sizes:
            missing.add(cell)
            continue
        cell_width, cell_height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        fill(x, y, x + cell_width, y + cell_height, colour_of(name, cell))

    if missing:
        fail(f"no LEF size for {len(missing)} cells, e.g. {sorted(missing)[0]}")
    write_png(args.out, width, height, pixels)
    print(f"wrote {args.out}: {width} px, {per_pixel:.2f} um a pixel, {len(components)} instances")


if __name__ == "__main__":
    main()
