#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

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


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"input: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"input: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and rows and section):
        fail(f"input: {path} lacks UNITS, DIEAREA, ROW or COMPONENTS")
    scale = float(units.group(1))
    components = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)[^;\n]*? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(section.group(1)):
        name, cell, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), cell, int(x) / scale, int(y) / scale, orient))
    die_box = [int(value) / scale for value in die.groups()]
    row_x = min(int(row[0]) for row in rows) / scale
    row_y = min(int(row[1]) for row in rows) / scale
    row_right = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / scale
    core_box = (row_x, row_y, row_right, row_y + (row_right - row_x))
    return die_box, core_box, components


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

    sizes = read_sizes(args.lef)
    die, core, components = read_def(args.def_file)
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
