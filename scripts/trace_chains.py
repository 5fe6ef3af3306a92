#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

from check_chains import key, read_chains

COLUMNS = ["chain", "position", "bit", "kind", "instance", "cell", "clock", "edge", "parity"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")
LOW_LATCH = re.compile(r"^sg13g2_dll")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|slgcp|lgcp)|^RM_")
PAD_IN = re.compile(r"^sg13g2_IOPadIn")
PAD_OUT = re.compile(r"^sg13g2_IOPadOut")
MUX = re.compile(r"^sg13g2_mux2_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
POWER_PINS = {"VDD", "VSS", "vdd", "vss", "iovdd", "iovss"}
SCAN_INS = [f"adc_a_data[{bit}]" for bit in range(4)] + [f"adc_b_data[{bit}]" for bit in range(4)]
SCAN_OUTS = [f"out_data[{bit}]" for bit in range(8)]
SHIFT_SETTINGS = ["u_core.u_tap_ctrl.u_tap_regs.test_mode=1", "test_en=1", "rst_n=1"]


class TraceError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    """Cell name to {pin: (direction, function)} for every cell of the given libraries."""
    cells = {}
    cell_start = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    pin_start = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    for path in paths:
        text = Path(path).read_text()
        found_cells = 0
        for cell in cell_start.finditer(text):
            body_start = cell.end() - 1
            body_end = block_end(text, body_start)
            body = text[body_start:body_end]
            pins = {}
            position = 0
            while True:
                pin = pin_start.search(body, position)
                if not pin:
                    break
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and pin.group(2) not in pins:
                    pins[pin.group(2)] = (direction.group(1), function.group(1) if function else None)
                position = pin_end if pin.group(1) == "pin" else pin.end()
            cells[cell.group(1)] = pins
            found_cells += 1
        if found_cells == 0:
            raise ValueError(f"{path}: no cell found")
    return cells


# Liberty functions: ! and ' negate, * & and juxtaposition are AND, + | are OR, ^ is XOR.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"bad function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"bad function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"bad function '{text}'")
    return tree


def evaluate_tree(tree, values):
    """Three-valued: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate_tree(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate_tree(tree[1], values)
    right = evaluate_tree(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]#=]")


def expand_range(name, text):
    bounds = re.match(r"\[(\d+):(\d+)\]", text)
    if not bounds:
        return [name]
    high, low = int(bounds.group(1)), int(bounds.group(2))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


class Netlist:
    def __init__(self, path, module):
        text = Path(path).read_text()
        header = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
        if not header:
            raise ValueError(f"{path}: no module {module}")
        body_end = text.find("endmodule", header.end())
        body = text[header.end():body_end]
        body = body[body.find(";") + 1:]
        body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", body, flags=re.S)
        self.ports = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[\d+:\d+\])?\s*(.*)", statement, re.S)
                for name in declaration.group(3).split(","):
                    for bit in expand_range(plain(name.strip()), declaration.group(2) or ""):
                        self.ports[bit] = declaration.group(1)
            elif word in ("wire", "supply0", "supply1"):
                continue
            elif word == "assign":
                raise ValueError(f"{path}: assign statements are not read: '{statement[:80]}'")
            else:
                self.read_instance(statement)
        if not self.instances:
            raise ValueError(f"{path}: no instance in module {module}")

    def read_instance(self, statement):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"cannot read '{statement[:80]}'")
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise ValueError(f"{name}: cannot read the connection at '{' '.join(tokens[index:index + 4])}'")
            pin = tokens[index + 1]
            index += 3
            nets = []
            depth = 1
            while depth:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(plain(token))
                index += 1
            pins[pin] = nets
        self.instances[name] = (cell, pins)


# TRACING
class Tracer:
    def __init__(self, netlist, library, settings):
        self.netlist = netlist
        self.library = library
        self.settings = settings
        self.drivers = {}
        self.conflicts = set()
        self.trees = {}
        self.values = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        self.unknown = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in library:
                for nets in pins.values():
                    for net in nets:
                        self.unknown[net] = (name, cell)
                continue
            for pin, nets in pins.items():
                direction = library[cell].get(pin, library[cell].get(re.sub(r"\[\d+\]$", "", pin), (None,)))[0]
                if direction != "output":
                    continue
                for bit, net in enumerate(reversed(nets)):
                    if self.is_constant(net):
                        continue
                    if net in self.drivers:
                        self.conflicts.add(net)
                    self.drivers[net] = (name, pin if len(nets) == 1 else f"{pin}[{bit}]")

    @staticmethod
    def is_constant(net):
        return re.match(r"\d+'[bhdo]", net) is not None

    def cell_of(self, instance):
        cell = self.netlist.instances[instance][0]
        if cell not in self.library:
            raise TraceError(f"{instance} is a {cell}, which no library given defines")
        return cell

    def single_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            raise TraceError(f"{instance}: pin {pin} is not connected to one net")
        return nets[0]

    def driver(self, net):
        if net in self.conflicts:
            raise TraceError(f"net {net} has more than one driver")
        if net not in self.drivers and net in self.unknown:
            raise TraceError("{} is a {}, which no library given defines".format(*self.unknown[net]))
        if net not in self.drivers:
            raise TraceError(f"net {net} has no driver")
        return self.drivers[net]

    def function_inputs(self, cell, pin):
        direction, function = self.library[cell][pin]
        if function is None:
            return None, []
        key = (cell, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(function)
        inputs = [name for name, (kind, _) in self.library[cell].items()
                  if kind == "input" and name not in POWER_PINS]
        return self.trees[key], inputs

    # Scan shift values: the set nets, ties and the logic between them; registers are unknown.
    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        if self.is_constant(net):
            return int(net[-1]) if net[-1] in "01" else None
        if net in self.settings:
            return self.settings[net]
        if depth > 2000 or net not in self.drivers or net in self.conflicts:
            return None
        self.values[net] = None
        instance, pin = self.drivers[net]
        result = None
        if instance != "port":
            cell = self.netlist.instances[instance][0]
            if PAD_IN.match(cell) and pin == "p2c":
                result = self.value(self.single_net(instance, "pad"), depth + 1)
            elif cell in self.library and not SEQUENTIAL.match(cell) and pin in self.library[cell]:
                tree, inputs = self.function_inputs(cell, pin)
                if tree is not None:
                    values = {}
                    for name in inputs:
                        nets = self.netlist.instances[instance][1].get(name)
                        values[name] = self.value(nets[0], depth + 1) if nets and len(nets) == 1 else None
                    result = evaluate_tree(tree, values)
        self.values[net] = result
        return result

    def follow_cell(self, instance, pin):
        """The input net that the cell's output follows in shift, and whether it inverts."""
        cell = self.cell_of(instance)
        if PAD_IN.match(cell) and pin == "p2c":
            return self.single_net(instance, "pad"), 0
        if PAD_OUT.match(cell) and pin == "pad":
            return self.single_net(instance, "c2p"), 0
        tree, inputs = self.function_inputs(cell, pin) if pin in self.library[cell] else (None, [])
        if tree is None or SEQUENTIAL.match(cell):
            raise TraceError(f"{instance} ({cell}) is neither a buffer, an inverter, a pad nor a multiplexer")
        if len(inputs) == 1:
            low = evaluate_tree(tree, {inputs[0]: 0})
            high = evaluate_tree(tree, {inputs[0]: 1})
            if (low, high) == (0, 1):
                return self.single_net(instance, inputs[0]), 0
            if (low, high) == (1, 0):
                return self.single_net(instance, inputs[0]), 1
        if MUX.match(cell):
            select = self.value(self.single_net(instance, "S"))
            if select is None:
                raise TraceError(f"{instance}: the select of the multiplexer is not constant in scan shift")
            return self.single_net(instance, "A1" if select else "A0"), 0
        raise TraceError(f"{instance} ({cell}) is neither a buffer, an inverter, a pad nor a multiplexer")

    def open_gate_clock(self, instance):
        """The clock input of a clock gate that scan shift holds open through its test pin."""
        if self.value(self.single_net(instance, "SCE")) != 1:
            raise TraceError(f"{instance}: the clock gate is not held open in scan shift")
        return self.single_net(instance, "CLK")

    def trace_back(self, net, stop):
        """Follows a net back to the first instance that stop() accepts, or to an input port."""
        parity = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"loop through net {net}")
            seen.add(net)
            if self.is_constant(net):
                raise TraceError(f"the path ends at the constant {net}")
            instance, pin = self.driver(net)
            if instance == "port":
                return "port", pin, parity
            cell = self.cell_of(instance)
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.open_gate_clock(instance)
                continue
            if stop(cell):
                if pin not in ("Q", "Q_N"):
                    raise TraceError(f"the path ends at pin {pin} of {instance}")
                return "instance", instance, parity ^ (pin == "Q_N")
            if re.match(r"^sg13g2_tie", cell):
                raise TraceError(f"the path ends at the tie cell {instance}")
            net, inverts = self.follow_cell(instance, pin)
            parity ^= inverts


def element_kind(cell):
    if SCAN_FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "lockup"
    return None


def ends_trace(cell):
    return element_kind(cell) is not None or SEQUENTIAL.match(cell) is not None


def read_stitch(path):
    return {chain: [(key(row["instance"]), row["cell"], row["clock"]) for row in rows]
            for chain, rows in read_chains(path).items()}


def compare(chains, stitch_path, output):
    stitch = read_stitch(stitch_path)
    lines = []
    for chain in sorted(set(stitch) | set(chains)):
        traced = [(row["instance"], row["cell"], row["clock"]) for row in chains.get(chain, [])
                  if row["kind"] in ("flop", "lockup")]
        stitched = stitch.get(chain, [])
        traced_names = [row[0] for row in traced]
        stitched_names = [row[0] for row in stitched]
        if traced_names != stitched_names:
            only_traced = set(traced_names) - set(stitched_names)
            only_stitched = set(stitched_names) - set(traced_names)
            first = next((index for index, (left, right) in enumerate(zip(traced_names, stitched_names))
                          if left != right), min(len(traced_names), len(stitched_names)))
            lines.append(f"chain {chain}\torder\tfirst difference at position {first}, "
                         f"{len(only_traced)} only traced, {len(only_stitched)} only stitched")
            for name in sorted(only_traced):
                lines.append(f"chain {chain}\tonly traced\t{name}")
            for name in sorted(only_stitched):
                lines.append(f"chain {chain}\tonly stitched\t{name}")
        stitched_by_name = {row[0]: row for row in stitched}
        for name, cell, clock in traced:
            if name not in stitched_by_name:
                continue
            _, stitch_cell, stitch_clock = stitched_by_name[name]
            if cell != stitch_cell:
                lines.append(f"chain {chain}\tcell\t{name}\t{stitch_cell} -> {cell}")
            if clock != stitch_clock:
                lines.append(f"chain {chain}\tclock\t{name}\t{stitch_clock} -> {clock}")
    Path(output).write_text("".join(line + "\n" for line in lines))
    kinds = collections.Counter(line.split("\t")[1] for line in lines)
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
    print(f"differences from the stitch report: {summary} ({output})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cpmd_chip")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-in", nargs="+", default=SCAN_INS)
    parser.add_argument("--scan-out", nargs="+", default=SCAN_OUTS)
    parser.add_argument("--set", action="append", metavar="NET=VALUE",
                        help="a net's value in scan shift, replacing the default list")
    parser.add_argument("--output", required=True)
    parser.add_argument("--stitch")
    parser.add_argument("--differences")
    arguments = parser.parse_args()

    failures = 0

    def fail(name, detail):
        nonlocal failures
        failures += 1
        print(f"FAIL {name}: {detail}")

    try:
        if len(arguments.scan_in) != len(arguments.scan_out):
            raise ValueError("the scan-in and scan-out lists differ in length")
        settings = {}
        for setting in arguments.set or SHIFT_SETTINGS:
            net, _, value = setting.partition("=")
            if value not in ("0", "1"):
                raise ValueError(f"--set {setting}: the value must be 0 or 1")
            settings[net] = int(value)
        library = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, arguments.top)
        for port in arguments.scan_in + arguments.scan_out:
            if port not in netlist.ports:
                raise ValueError(f"{port} is not a port of {arguments.top}")
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        print("1 failed")
        return 1

    tracer = Tracer(netlist, library, settings)
    for net in settings:
        if net not in tracer.drivers:
            fail("settings", f"{net} is neither an input port nor a driven net")

    # PREDECESSORS
    elements = {name: cell for name, (cell, _) in netlist.instances.items() if element_kind(cell)}
    predecessor = {}
    for name, cell in sorted(elements.items()):
        data_pin = "SCD" if element_kind(cell) == "flop" else "D"
        try:
            source_kind, source, parity = tracer.trace_back(tracer.single_net(name, data_pin), ends_trace)
            if source_kind == "instance" and not element_kind(netlist.instances[source][0]):
                raise TraceError(f"the path starts at {source} ({netlist.instances[source][0]}), "
                                 "which is not a scan flop or latch")
            predecessor[name] = (source, parity)
        except TraceError as error:
            fail("scan_data", f"{name} {data_pin}: {error}")
    for port in arguments.scan_out:
        try:
            if netlist.ports[port] != "output":
                raise TraceError("not an output port")
            driver_instance, _ = tracer.driver(port)
            net, parity = tracer.follow_cell(driver_instance, "pad")
            source_kind, source, more = tracer.trace_back(net, ends_trace)
            if source_kind == "instance" and not element_kind(netlist.instances[source][0]):
                raise TraceError(f"the path starts at {source}, which is not a scan flop or latch")
            predecessor[port] = (source, parity ^ more)
        except TraceError as error:
            fail("scan_out", f"{port}: {error}")

    # CLOCKS
    clocks = {}
    for name, cell in sorted(elements.items()):
        clock_pin = "CLK" if element_kind(cell) == "flop" else ("GATE_N" if LOW_LATCH.match(cell) else "GATE")
        try:
            source_kind, source, parity = tracer.trace_back(tracer.single_net(name, clock_pin), ends_trace)
            if source_kind != "port":
                raise TraceError(f"the clock comes from the register {source}")
            if element_kind(cell) == "flop":
                edge = "fall" if parity else "rise"
            else:
                edge = "high" if (parity == 1) == (clock_pin == "GATE_N") else "low"
            clocks[name] = (source, edge)
        except TraceError as error:
            fail("clock", f"{name} {clock_pin}: {error}")

    # SHIFT CONTROLS
    # The scan enable must be high at every scan flop and every reset high, so a shift neither
    # captures functional data nor clears a flop.
    for name, cell in sorted(elements.items()):
        pins = netlist.instances[name][1]
        controls = [("SCE", 1)] if element_kind(cell) == "flop" else []
        if "RESET_B" in pins:
            controls.append(("RESET_B", 1))
        for pin, wanted in controls:
            try:
                value = tracer.value(tracer.single_net(name, pin))
            except TraceError:
                value = None
            if value != wanted:
                fail("shift_controls", f"{name} {pin} is {'unknown' if value is None else value} in scan shift, "
                     f"not {wanted}")

    # CHAINS
    successors = collections.defaultdict(list)
    for name, (source, parity) in predecessor.items():
        successors[source].append(name)
    chains = {}
    visited = set()
    for chain, (scan_in, scan_out) in enumerate(zip(arguments.scan_in, arguments.scan_out)):
        rows = [{"position": "-", "bit": "-", "kind": "scan_in", "instance": scan_in, "cell": "port",
                 "clock": "-", "edge": "-", "parity": 0}]
        current, parity, position, bits = scan_in, 0, 0, 0
        while True:
            following = successors.get(current, [])
            if len(following) > 1:
                fail("chain_order", f"chain {chain}: {current} feeds {len(following)} scan inputs "
                     f"({', '.join(sorted(following)[:3])})")
                break
            if not following:
                fail("chain_order", f"chain {chain} stops at {current} and reaches no scan-out port")
                break
            current = following[0]
            if current in visited:
                fail("chain_order", f"chain {chain} loops back to {current}")
                break
            visited.add(current)
            parity ^= predecessor[current][1]
            if current in netlist.ports:
                if current != scan_out:
                    fail("chain_order", f"chain {chain} from {scan_in} ends at {current}, not {scan_out}")
                rows.append({"position": "-", "bit": "-", "kind": "scan_out", "instance": current,
                             "cell": "port", "clock": "-", "edge": "-", "parity": parity})
                break
            cell = elements[current]
            kind = element_kind(cell)
            clock, edge = clocks.get(current, ("-", "-"))
            if kind == "flop":
                bit = bits
                bits += 1
            else:
                bit = bits - 1 if bits else "-"
            rows.append({"position": position, "bit": bit, "kind": kind, "instance": current, "cell": cell,
                         "clock": clock, "edge": edge, "parity": parity})
            position += 1
        chains[chain] = rows

    for name in sorted(set(predecessor) - visited - set(arguments.scan_out)):
        fail("chain_order", f"{name} is on no chain (its scan data comes from {predecessor[name][0]})")
        break
    stray = len(set(elements) - visited)
    if stray:
        fail("chain_order", f"{stray} scan flops or latches are on no chain")

    # TABLE
    with open(arguments.output, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for chain, rows in chains.items():
            for row in rows:
                table.write("\t".join(str(row[column]) if column != "chain" else str(chain)
                                      for column in COLUMNS) + "\n")

    for chain, rows in chains.items():
        flops = sum(row["kind"] == "flop" for row in rows)
        latches = sum(row["kind"] == "lockup" for row in rows)
        inverting = sum(row["parity"] for row in rows if row["kind"] in ("flop", "lockup"))
        clock_names = sorted({row["clock"] for row in rows if row["kind"] in ("flop", "lockup")})
        print(f"chain {chain}: {rows[0]['instance']} to {rows[-1]['instance']}, {flops} flops, "
              f"{latches} lockup latches, {inverting} at odd parity, scan-out parity {rows[-1]['parity']}, "
              f"clocks {' '.join(clock_names)}")

    if arguments.stitch:
        try:
            compare(chains, arguments.stitch, arguments.differences or arguments.output + ".differences")
        except (OSError, ValueError) as error:
            fail("input", str(error))

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
