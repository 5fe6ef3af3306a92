#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import subprocess
import sys
from pathlib import Path

PIN_TABLE = {
    "west": ["adc_clk"] + [f"adc_a_data[{bit}]" for bit in range(10)],
    "south": [f"adc_b_data[{bit}]" for bit in range(10)],
    "east": [f"out_data[{bit}]" for bit in range(8)] + ["out_valid", "out_clk", "lock", "irq"],
    "north": ["clk", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso",
              "tck", "tms", "tdi", "tdo", "trst_n", "test_en"],
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_COUNT = 5
SCAN_INPUTS = [f"adc_a_data[{bit}]" for bit in range(4)] + [f"adc_b_data[{bit}]" for bit in range(4)]
SCAN_OUTPUTS = [f"out_data[{bit}]" for bit in range(8)]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_SPREAD = 0.02
SPARE_COUNT_TOLERANCE = 0.1
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antennanp)")
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$")


def settings(setup):
    """Scalars and arrays that setup.tcl and the block's floorplan.tcl leave behind."""
    script = f"""
        source {{{setup}}}
        source {{{setup.parent / 'floorplan.tcl'}}}
        foreach name [lsort [info vars]] {{
          if {{[array exists $name]}} {{
            foreach key [lsort [array names $name]] {{
              puts "$name\\($key\\)\\t[string map {{"\\n" " "}} [set ${{name}}($key)]]"
            }}
          }} else {{
            puts "$name\\t[string map {{"\\n" " "}} [set $name]]"
          }}
        }}
    """
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def words(text):
    return re.findall(r"\{[^}]*\}|\S+", text)


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
            elif macro and fields[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(fields[1:]).rstrip(" ;")
            elif macro and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes, classes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count), float(step) / self.units)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)",
                                                         text, re.M)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+)(?: \+ \w+(?: \S+)?)*? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                self._section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, status, int(x), int(y), orient)
        self.pins = {}
        for block in self._section(text, "PINS").split(";"):
            found = re.search(r"- (\S+) \+ NET (\S+)", block)
            if found:
                self.pins[found.group(1)] = (found.group(2), re.findall(r"\+ LAYER (\S+)", block),
                                             bool(re.search(r"\+ USE (POWER|GROUND)", block)))
        self.nets = {}
        self.net_layers = collections.defaultdict(set)
        for section in ("SPECIALNETS", "NETS"):
            for block in self._section(text, section).split(";\n"):
                found = re.match(r"\s*- (\S+)", block)
                if not found or re.search(r"\+ USE (POWER|GROUND)", block):
                    continue
                net = found.group(1)
                head = block.split("+", 1)[0]
                self.nets[net] = re.findall(r"\( (\S+) (\S+) \)", head)
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", block):
                    self.net_layers[net].add(layer)

    @staticmethod
    def _section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            return ""
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def box(layout, sizes, name):
    master, _, x, y, orient = layout.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / layout.units, y / layout.units
    return left, bottom, left + width, bottom + height


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", help="chain order table; default: scan_stitch/chains.tsv beside the DEF's stage")
    args = parser.parse_args()

    values = settings(Path(args.setup))
    layout = Def(args.def_file)
    lefs = [values["tech_lef"]] + words(values["cell_lefs"])
    sizes, classes = lef_sizes(lefs)
    report = Report()
    placed = {name: item for name, item in layout.components.items() if item[1] != "UNPLACED"}

    # CORE
    row_left = min(row[0] for row in layout.rows)
    row_bottom = min(row[1] for row in layout.rows)
    row_right = max(row[0] + row[2] * row[3] for row in layout.rows)
    row_top = max(row[1] for row in layout.rows) + float(values["row_height"])
    core = (row_left, row_bottom, row_right, row_top)
    width, height = row_right - row_left, row_top - row_bottom
    report.check("core_square", abs(width - height) < float(values["site_width"]),
                 f"core {width:.2f} x {height:.2f} um, die {layout.die[2]:.2f} x {layout.die[3]:.2f} um")

    # UTILIZATION
    macros = [name for name, item in placed.items() if classes.get(item[0], "").startswith("BLOCK")]
    cells = [name for name, item in placed.items()
             if classes.get(item[0], "").startswith("CORE") and not PHYSICAL_CELLS.match(item[0])]
    cell_area = sum(sizes[placed[name][0]][0] * sizes[placed[name][0]][1] for name in cells)
    macro_area = sum(sizes[placed[name][0]][0] * sizes[placed[name][0]][1] for name in macros)
    utilization = (cell_area + macro_area) / (width * height)
    target = float(values["target_utilization"])
    low, high = (float(value) for value in words(values["utilization_band"]))
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% ({len(cells)} cells {cell_area:.0f} um2, macros {macro_area:.0f} um2; "
                 f"target {100 * target:.0f}%, placed band {100 * low:.0f} to {100 * high:.0f}%)")

    # MACROS
    halo_x, halo_y = (float(value) for value in words(values["macro_halo"]))
    grid = round(float(values["manufacturing_grid"]) * layout.units)
    boxes = {name: box(layout, sizes, name) for name in macros}
    report.check("macro_count", len(macros) == 11, f"{len(macros)} macros")
    bad = [f"{name} {placed[name][4]}" for name in macros if placed[name][4] not in ("N", "FS")]
    report.check("macro_orientation", not bad, "all R0 or MX" if not bad else ", ".join(bad))
    bad = [name for name in macros if placed[name][2] % grid or placed[name][3] % grid]
    report.check("macro_grid", not bad, "on the manufacturing grid" if not bad else ", ".join(bad))
    bad = [name for name in macros if not (core[0] <= boxes[name][0] and boxes[name][2] <= core[2]
                                           and core[1] <= boxes[name][1] and boxes[name][3] <= core[3])]
    bad += [f"{first} and {second}" for first in macros for second in macros
            if first < second and overlap(boxes[first], boxes[second])]
    report.check("macro_overlap", not bad, "inside the core, none overlapping" if not bad else ", ".join(bad))

    roles = {}
    for role, master, pattern in zip(*[iter(words(values["srams"]))] * 3):
        pattern = pattern.strip("{}")
        found = [name for name in macros if placed[name][0] == master and re.search(pattern, name.replace("\\", ""))]
        roles[role] = found[0] if len(found) == 1 else None
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    bad = []
    for role, name in roles.items():
        if name is None:
            bad.append(f"{role} not found once")
            continue
        centre_x = (boxes[name][0] + boxes[name][2]) / 2
        centre_y = (boxes[name][1] + boxes[name][3]) / 2
        if role.startswith("survivor"):
            expected = centre_x > middle_x
        elif role.endswith(("_a", "_a0", "_a1")):
            expected = centre_x < middle_x and centre_y > middle_y
        else:
            expected = centre_x < middle_x and centre_y < middle_y
        if not expected:
            bad.append(role)
    report.check("macro_bands", not bad,
                 "antenna B south-west, antenna A above it, survivor banks east" if not bad else ", ".join(bad))

    # CHANNELS
    # A pin edge (the lower edge in R0, the upper in MX) must see at least the channel width up to
    # the next macro or the core edge.
    channel_min = float(values["channel_min"])
    channels, bad = [], []
    for name in macros:
        left, bottom, right, top = boxes[name]
        upward = placed[name][4] == "FS"
        limit = core[3] if upward else core[1]
        facing = None
        for other in macros:
            if other == name:
                continue
            other_box = boxes[other]
            if min(right, other_box[2]) <= max(left, other_box[0]):
                continue
            if upward and other_box[1] >= top and other_box[1] < limit:
                limit, facing = other_box[1], other
            if not upward and other_box[3] <= bottom and other_box[3] > limit:
                limit, facing = other_box[3], other
        gap = limit - top if upward else bottom - limit
        channels.append(gap)
        if gap < channel_min:
            bad.append(f"{name} to {facing or 'core edge'} {gap:.1f} um")
    if not channels:
        bad.append("no macro to measure")
    report.check("channels", not bad,
                 f"pin edges see at least {min(channels):.1f} um (limit {channel_min:.0f})" if not bad else "; ".join(bad))

    bad = []
    for name in cells:
        cell_box = box(layout, sizes, name)
        for macro in macros:
            keep_out = (boxes[macro][0] - halo_x, boxes[macro][1] - halo_y, boxes[macro][2] + halo_x, boxes[macro][3] + halo_y)
            if overlap(cell_box, keep_out):
                bad.append(name)
                break
    report.check("keepouts", not bad,
                 f"no cell within {halo_x:g} um beside or {halo_y:g} um along a macro" if not bad
                 else f"{len(bad)} cells, first {bad[0]}")

    # PADS
    die_width, die_height = layout.die[2], layout.die[3]
    pad_of_port = {}
    for net, terminals in layout.nets.items():
        ports = [pin for inst, pin in terminals if inst == "PIN"]
        pads = [inst for inst, pin in terminals
                if inst in placed and classes.get(placed[inst][0], "").startswith("PAD") and pin == "pad"]
        for port in ports:
            if pads:
                pad_of_port[port] = pads[0]

    def side(name):
        left, bottom, right, top = box(layout, sizes, name)
        distances = {"west": left, "south": bottom, "east": die_width - right, "north": die_height - top}
        return min(distances, key=distances.get)

    bad = []
    for expected, ports in PIN_TABLE.items():
        for port in ports:
            pad = pad_of_port.get(port)
            if pad is None:
                bad.append(f"{port} has no pad")
            elif side(pad) != expected:
                bad.append(f"{port} on the {side(pad)} side")
    report.check("pin_sides", not bad, "every signal pad on its side of the pin table" if not bad else ", ".join(bad))

    supplies = collections.Counter()
    per_side = collections.defaultdict(collections.Counter)
    for name, item in placed.items():
        if item[0] in SUPPLY_PADS:
            supplies[SUPPLY_PADS[item[0]]] += 1
            per_side[side(name)][SUPPLY_PADS[item[0]]] += 1
    bad = [f"{kind} {supplies[kind]}" for kind in SUPPLY_PADS.values() if supplies[kind] != SUPPLY_COUNT]
    bad += [f"{where} lacks a core pair" for where in PIN_TABLE if not (per_side[where]["VDD"] and per_side[where]["VSS"])]
    report.check("supply_pads", not bad,
                 "five of each supply, a VDD and VSS pair on every side" if not bad else ", ".join(bad))

    bad = []
    pads = [name for name, item in placed.items()
            if classes.get(item[0], "") in ("PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER")]
    for where in PIN_TABLE:
        along = 1 if where in ("west", "east") else 0
        spans = sorted((box(layout, sizes, name)[along], box(layout, sizes, name)[along + 2], name)
                       for name in pads if side(name) == where)
        for first, second in zip(spans, spans[1:]):
            if second[0] - first[1] < float(values["pad_gap_min"]) - 1e-6:
                bad.append(f"{first[2]} and {second[2]}")
    corners = [name for name, item in placed.items() if item[0] == values["corner_cell"]]
    report.check("pad_ring", not bad and len(corners) == 4,
                 f"{len(pads)} pads and {len(corners)} corners, an I/O filler between every two pads" if not bad
                 else "abutting pads: " + ", ".join(bad))

    # ROUTING LAYERS
    bad = []
    for key in ("signal_layers", "route_layers", "clock_layers"):
        low_layer, _, high_layer = values[key].partition("-")
        if low_layer not in SIGNAL_LAYERS or high_layer not in SIGNAL_LAYERS:
            bad.append(f"{key} {values[key]}")
    for port, (net, layers, supply) in layout.pins.items():
        if not supply:
            bad += [f"pin {port} on {layer}" for layer in layers if layer not in SIGNAL_LAYERS]
    for net, layers in layout.net_layers.items():
        bad += [f"net {net} on {layer}" for layer in layers if layer not in SIGNAL_LAYERS]
    report.check("routing_layers", not bad, "signals on Metal1 to Metal5" if not bad else ", ".join(bad[:10]))

    # SCAN CHAINS
    chains_file = Path(args.chains) if args.chains else Path(args.def_file).parent.parent / "scan_stitch" / "chains.tsv"
    if not chains_file.exists():
        report.check("scan_chains", False, f"{chains_file} is missing")
    else:
        check_chains(report, values, layout, placed, classes, chains_file)

    # SPARE CELLS
    check_spares(report, values, layout, lef_inputs(lefs), chains_file)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


def lef_inputs(paths):
    inputs, macro, pin = collections.defaultdict(set), None, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.split()
            if len(fields) < 2:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "INPUT":
                inputs[macro].add(pin)
    return inputs


def check_spares(report, values, layout, inputs, chains_file):
    cells = dict(zip(*[iter(words(values["spare_cells"]))] * 2))
    tie_master, tie_pin = words(values["spare_tie"])
    wanted = int(values["spare_groups"])
    groups = collections.defaultdict(dict)
    for name, item in layout.components.items():
        found = re.match(r"spare_(\d+)_(\w+)$", name)
        if found:
            groups[int(found.group(1))][found.group(2)] = item
    net_of = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    # Every input must hang on a tie cell of its own group.
    bad = []
    if abs(len(groups) - wanted) > SPARE_COUNT_TOLERANCE * wanted:
        bad.append(f"{len(groups)} groups against {wanted}")
    for group, members in sorted(groups.items()):
        for cell, master in cells.items():
            if cell not in members or members[cell][0] != master:
                bad.append(f"group {group} lacks its {master} {cell}")
                continue
            for pin in sorted(inputs[master]):
                net = net_of.get((f"spare_{group}_{cell}", pin))
                drivers = [inst for inst, name in layout.nets.get(net, []) if name == tie_pin]
                if not (len(drivers) == 1 and drivers[0].startswith(f"spare_{group}_")
                        and layout.components.get(drivers[0], ("",))[0] == tie_master):
                    bad.append(f"spare_{group}_{cell}/{pin} is not tied off in its group")
        bad += [f"spare_{group}_{cell} is {item[1]}" for cell, item in members.items() if item[1] != "FIXED"]
    if chains_file.exists():
        on_chains = {row["instance"] for row in csv.DictReader(chains_file.open(), delimiter="\t")}
        bad += [f"{name} is on a chain" for name in sorted(on_chains) if name.startswith("spare_")]
    else:
        bad.append(f"{chains_file} is missing")
    cell_count = sum(len(members) for members in groups.values())
    report.check("spare_cells", not bad,
                 f"{len(groups)} groups of {cell_count} cells, fixed, tied off in their groups, none on a chain"
                 if not bad else "; ".join(bad[:10]))


def check_chains(report, values, layout, placed, classes, chains_file):
    rows = list(csv.DictReader(chains_file.open(), delimiter="\t"))
    chains = collections.defaultdict(list)
    for row in rows:
        chains[int(row["chain"])].append(row)
    count = int(values["scan_chain_count"])
    lengths = {chain: sum(1 for row in items if row["cell"] != values["lockup_cell"]) for chain, items in chains.items()}
    spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values()) if lengths else 1.0
    report.check("scan_chain_lengths", len(chains) == count and spread <= CHAIN_SPREAD,
                 f"{len(chains)} chains of {min(lengths.values())} to {max(lengths.values())} flops, spread {100 * spread:.2f}%")

    bad = []
    first_stage = re.compile(values["synchronizer_first_stage"])
    excluded = set(words(values["scan_excluded_clocks"]))
    for chain, items in chains.items():
        for previous, current in zip(items, items[1:]):
            if (previous["cell"] != values["lockup_cell"] and current["cell"] != values["lockup_cell"]
                    and previous["clock"] != current["clock"]):
                bad.append(f"chain {chain} changes clock at {current['instance']} without a lockup latch")
        if first_stage.search(items[-1]["instance"].replace("\\", "")):
            bad.append(f"chain {chain} ends on {items[-1]['instance']}")
        bad += [f"{row['instance']} on {row['clock']}" for row in items if row["clock"] in excluded]
        bad += [f"{row['instance']} is not in the layout" for row in items if row["instance"] not in placed]
    report.check("scan_chain_rules", not bad,
                 "a lockup latch at every change of clock, no chain ends on a first stage, no TAP register"
                 if not bad else "; ".join(bad[:10]))

    # Each element's scan input must be reached from the previous element's output, through
    # buffers and inverters that repair may have added, and likewise from and to the pads.
    pin_net = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            pin_net[terminal] = net

    def reach(net, depth=20):
        found = set()
        for inst, pin in layout.nets.get(net, []):
            found.add((inst, pin))
            if depth and inst in placed and PASS_CELLS.match(placed[inst][0]) and pin == "A":
                for output in ("X", "Y"):
                    if (inst, output) in pin_net:
                        found |= reach(pin_net[(inst, output)], depth - 1)
        return found

    def pad_of(port):
        for inst, pin in layout.nets.get(port, []):
            if pin == "pad" and inst in placed and classes.get(placed[inst][0], "").startswith("PAD"):
                return inst
        return None

    bad = []
    for chain, items in sorted(chains.items()):
        scan_in, scan_out = SCAN_INPUTS[chain], SCAN_OUTPUTS[chain]
        source = pin_net.get((pad_of(scan_in), "p2c"))
        for row in items:
            inst = row["instance"]
            target = (inst, "D") if row["cell"] == values["lockup_cell"] else (inst, "SCD")
            if source is None or target not in reach(source):
                bad.append(f"chain {chain} is broken before {inst}")
                break
            source = pin_net.get((inst, "Q"))
        else:
            muxes = [inst for inst, pin in reach(source) if pin == "A1"] if source else []
            pad = pad_of(scan_out)
            if not any((pad, "c2p") in reach(pin_net.get((mux, "X"), "")) for mux in muxes):
                bad.append(f"chain {chain} does not reach {scan_out} through its multiplexer")
    report.check("scan_chain_wiring", not bad,
                 f"every chain runs from {SCAN_INPUTS[0]}..{SCAN_INPUTS[-1]} to {SCAN_OUTPUTS[0]}..{SCAN_OUTPUTS[-1]} unbroken"
                 if not bad else "; ".join(bad[:10]))


if __name__ == "__main__":
    sys.exit(main())
