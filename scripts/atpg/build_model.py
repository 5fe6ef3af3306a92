#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from trace_chains import Netlist, block_end, parse_function, read_liberty  # noqa: E402

POWER_PINS = {"VDD", "VSS", "vdd", "vss", "iovdd", "iovss"}
STANDARD_CELL = re.compile(r"^sg13g2_(?!IOPad|Corner)")
PAD_IN = re.compile(r"^sg13g2_IOPadIn")
PAD_OUT = re.compile(r"^sg13g2_IOPad(Tri)?Out")
MACRO = re.compile(r"^RM_")
STATE_FIELDS = {"ff": ("next_state", "clocked_on", "clear", "preset"),
                "latch": ("data_in", "enable", "clear", "preset")}


class ModelError(Exception):
    pass


# SEQUENTIAL GROUPS
# The pin reader of the chain tracer keeps pins and functions only, so the ff, latch and
# statetable groups are read here. The first group of a cell is its own; a scan cell's test_cell
# group follows it.
def read_state_groups(paths, wanted):
    groups = {}
    cell_start = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    group_start = re.compile(r'\b(ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
    for path in paths:
        text = Path(path).read_text()
        for cell in cell_start.finditer(text):
            if cell.group(1) not in wanted:
                continue
            body_end = block_end(text, cell.end() - 1)
            group = group_start.search(text, cell.end(), body_end)
            if not group:
                continue
            group_end = block_end(text, group.end() - 1)
            body = text[group.end():group_end]
            variables = [name.strip(' "') for name in group.group(2).split(",")]
            if group.group(1) == "statetable":
                table = re.search(r'\btable\s*:\s*"([^"]*)"', body)
                groups[cell.group(1)] = ("statetable", {"variables": variables,
                                                        "table": table.group(1) if table else "",
                                                        "pins": gate_pin_roles(text[cell.end():body_end])})
                continue
            fields = {"variables": variables}
            for field in STATE_FIELDS[group.group(1)]:
                found = re.search(r"\b" + field + r'\s*:\s*"([^"]*)"', body)
                fields[field] = found.group(1) if found else None
            groups[cell.group(1)] = (group.group(1), fields)
    return groups


# Pins that a clock gate marks as its clock, enable and test pins, and its output's state function.
def gate_pin_roles(body):
    roles = {}
    pin_start = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for pin in pin_start.finditer(body):
        pin_body = body[pin.end():block_end(body, pin.end() - 1)]
        for role in ("clock", "enable", "test"):
            if re.search(r"\bclock_gate_" + role + r'_pin\s*:\s*"?true', pin_body):
                roles[role] = pin.group(1)
        function = re.search(r'\bstate_function\s*:\s*"([^"]*)"', pin_body)
        if function:
            roles["state_function"] = (pin.group(1), function.group(1))
    return roles


# STATE TABLES
# A state table of one internal node with rows that either set it (L, H) or keep it (N) is a
# latch: it is transparent where a row sets it. Both functions are written as the sum of all their
# prime implicants, with the opaque inputs free for the data, because a shorter cover can read an
# unknown input as unknown where the cell's value is known.
def prime_cover(variables, ones, free):
    terms = {(minterm, 0) for minterm in ones | free}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for value, mask in terms:
            for bit in range(variables):
                if mask >> bit & 1 or value >> bit & 1:
                    continue
                other = (value | 1 << bit, mask)
                if other in terms:
                    merged.add((value, mask | 1 << bit))
                    used.add((value, mask))
                    used.add(other)
        primes |= terms - used
        terms = merged

    def covers(term, minterm):
        return (minterm & ~term[1]) == term[0]

    return sorted(term for term in primes if any(covers(term, minterm) for minterm in ones))


def cover_postfix(terms, variables, pins):
    if not terms:
        return ["0"]
    words = []
    for number, (value, mask) in enumerate(terms):
        factors = 0
        for bit in range(variables):
            if mask >> bit & 1:
                continue
            words.append(f"p{pins[bit]}")
            if not value >> bit & 1:
                words.append("!")
            factors += 1
            if factors > 1:
                words.append("&")
        if factors == 0:
            words.append("1")
        if number > 0:
            words.append("|")
    return words


def statetable_latch(cell, fields, inputs):
    if len(fields["variables"]) != 2:
        raise ModelError(f"{cell}: a state table of {len(fields['variables']) - 1} internal nodes is not read")
    names = fields["variables"][0].split()
    for name in names:
        if name not in inputs:
            raise ModelError(f"{cell}: the state table names {name}, which is not an input pin")
    rows = []
    for text in fields["table"].replace("\\", " ").split(","):
        if not text.strip():
            continue
        parts = [part.split() for part in text.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(names) or parts[1] != ["-"] or len(parts[2]) != 1 \
                or parts[2][0] not in ("L", "H", "N") or any(value not in ("L", "H", "-") for value in parts[0]):
            raise ModelError(f"{cell}: the state table row '{text.strip()}' is not read")
        rows.append((parts[0], parts[2][0]))
    transparent = set()
    high = set()
    for minterm in range(1 << len(names)):
        found = None
        for levels, result in rows:
            if all(level == "-" or (level == "H") == bool(minterm >> bit & 1) for bit, level in enumerate(levels)):
                found = result
                break
        if found is None:
            raise ModelError(f"{cell}: the state table gives no row for every input")
        if found != "N":
            transparent.add(minterm)
        if found == "H":
            high.add(minterm)
    opaque = set(range(1 << len(names))) - transparent
    pins = [inputs.index(name) for name in names]
    enable = cover_postfix(prime_cover(len(names), transparent, set()), len(names), pins)
    data = cover_postfix(prime_cover(len(names), high, opaque), len(names), pins)
    return enable, data


def postfix(tree, inputs, state_name):
    kind = tree[0]
    if kind == "const":
        return [str(tree[1])]
    if kind == "pin":
        if tree[1] in inputs:
            return [f"p{inputs.index(tree[1])}"]
        if tree[1] == state_name:
            return ["q"]
        raise ModelError(f"the function names {tree[1]}, which is not an input pin")
    if kind == "not":
        return postfix(tree[1], inputs, state_name) + ["!"]
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return postfix(tree[1], inputs, state_name) + postfix(tree[2], inputs, state_name) + [operator]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cpmd_chip")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain order traced on the netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, arguments.top)
        used = {cell for cell, _ in netlist.instances.values()}
        groups = read_state_groups(arguments.liberty, used)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    lines = ["model 2"]
    net_ids = {}

    def net_id(name):
        if name not in net_ids:
            net_ids[name] = len(net_ids) + 2
        return net_ids[name]

    # CELL TYPES
    # Pin 0 is the output, the inputs follow in the Liberty's order, and the other outputs of a
    # register (its inverted output) come last.
    types = {}
    type_lines = []
    try:
        for cell in sorted(used):
            if not STANDARD_CELL.match(cell):
                continue
            if cell not in library:
                raise ModelError(f"{cell} is in no Liberty given")
            pins = library[cell]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            inputs = [pin for pin, (direction, _) in pins.items()
                      if direction == "input" and pin not in POWER_PINS]
            kind, fields = groups.get(cell, ("comb", {}))
            type_id = len(types)
            extras = []
            if kind == "statetable":
                roles = fields["pins"]
                output, function = roles.get("state_function", (None, None))
                if len(outputs) != 1 or output != outputs[0]:
                    raise ModelError(f"{cell} is a state table whose output has no state function")
                enable, data = statetable_latch(cell, fields, inputs)
                out = postfix(parse_function(function), inputs, fields["variables"][1])
                type_lines.append(f"type {type_id} {cell} gate {len(inputs)} {' '.join([output] + inputs)}")
                type_lines += [f"fn {type_id} data_in {' '.join(data)}", f"fn {type_id} enable {' '.join(enable)}",
                               f"fn {type_id} out {' '.join(out)}"]
                roles_line = [str(inputs.index(roles[role])) if role in roles else "-"
                              for role in ("clock", "enable", "test")]
                if roles_line[0] == "-" or roles_line[1] == "-":
                    raise ModelError(f"{cell} marks no clock or no enable pin")
                type_lines.append(f"gatepins {type_id} {' '.join(roles_line)}")
                types[cell] = (type_id, [output] + inputs)
                continue
            if kind == "comb":
                if len(outputs) != 1:
                    raise ModelError(f"{cell} has {len(outputs)} outputs")
                output = outputs[0]
                function = pins[output][1]
                if function is None:
                    raise ModelError(f"{cell} pin {output} has no function")
                type_lines.append(f"type {type_id} {cell} comb {len(inputs)} {' '.join([output] + inputs)}")
                type_lines.append(f"fn {type_id} out {' '.join(postfix(parse_function(function), inputs, None))}")
                types[cell] = (type_id, [output] + inputs)
                continue
            state_name, inverse_name = (fields["variables"] + [None])[:2]
            output = None
            for pin in outputs:
                tree = parse_function(pins[pin][1]) if pins[pin][1] else None
                if tree == ("pin", state_name) and output is None:
                    output = pin
                elif tree in (("pin", inverse_name), ("not", ("pin", state_name))):
                    extras.append(pin)
                else:
                    raise ModelError(f"{cell} pin {pin} is neither the state nor its inverse")
            if output is None:
                raise ModelError(f"{cell} has no output that gives its state")
            type_lines.append(f"type {type_id} {cell} {kind} {len(inputs)} {' '.join([output] + inputs)}")
            for field in STATE_FIELDS[kind]:
                text = fields[field]
                rpn = postfix(parse_function(text), inputs, state_name) if text else ["-"]
                type_lines.append(f"fn {type_id} {field} {' '.join(rpn)}")
            type_lines += [f"extra {type_id} {pin} inverted" for pin in extras]
            types[cell] = (type_id, [output] + inputs + extras)
    except (ModelError, ValueError) as error:
        print(f"FAIL liberty: {error}")
        return 1

    # INSTANCES, PADS AND MACROS
    instance_lines = []
    port_lines = []
    source_lines = []
    instance_ids = {}
    connected = 0
    unconnected = 0
    try:
        for name in sorted(netlist.instances):
            cell, connections = netlist.instances[name]
            if cell in types:
                type_id, pin_names = types[cell]
                nets = []
                for pin in pin_names:
                    found = connections.get(pin)
                    if found is None or len(found) == 0:
                        nets.append(-1)
                        unconnected += 1
                        continue
                    if len(found) != 1:
                        raise ModelError(f"{name} pin {pin} has {len(found)} nets")
                    nets.append(net_id(found[0]))
                    connected += 1
                extra = set(connections) - set(pin_names)
                if extra:
                    raise ModelError(f"{name} connects pins that its Liberty does not list: {sorted(extra)}")
                instance_ids[name] = len(instance_ids)
                instance_lines.append(f"inst {instance_ids[name]} {type_id} {name} {' '.join(map(str, nets))}")
            elif PAD_IN.match(cell):
                port = connections["pad"][0]
                port_lines.append(f"input {net_id(connections['p2c'][0])} {port}")
            elif PAD_OUT.match(cell):
                port = connections["pad"][0]
                enable = net_id(connections["c2p_en"][0]) if "c2p_en" in connections else -1
                port_lines.append(f"output {port} {net_id(connections['c2p'][0])} {enable}")
            elif MACRO.match(cell):
                for pin, nets in connections.items():
                    base = re.sub(r"\[\d+\]$", "", pin)
                    direction = library.get(cell, {}).get(pin, library.get(cell, {}).get(base, (None,)))[0]
                    if direction is None:
                        raise ModelError(f"{name}: pin {pin} of {cell} is in no Liberty given")
                    for bit, net in enumerate(reversed(nets)):
                        label = f"{name}.{pin}[{bit}]" if len(nets) > 1 else f"{name}.{pin}"
                        if direction == "output":
                            source_lines.append(f"xsource {net_id(net)} {label}")
                        else:
                            source_lines.append(f"sink {net_id(net)} {label}")
            elif not re.match(r"^sg13g2_(IOPad(Vdd|Vss|IOVdd|IOVss)|Corner)", cell):
                raise ModelError(f"{name} is a {cell}, which the model does not know")
    except (ModelError, KeyError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    # CHAINS
    chain_lines = []
    try:
        rows = Path(arguments.chains).read_text().splitlines()
        header = rows[0].split("\t")
        for number, text in enumerate(rows[1:], start=2):
            row = dict(zip(header, text.split("\t")))
            chain = int(row["chain"])
            if row["kind"] == "scan_in":
                chain_lines.append(f"scanin {chain} {row['instance']}")
            elif row["kind"] == "scan_out":
                chain_lines.append(f"scanout {chain} {row['instance']} {row['parity']}")
            elif row["kind"] in ("flop", "lockup"):
                instance = row["instance"].replace("\\", "")
                if instance not in instance_ids:
                    raise ModelError(f"line {number}: {instance} is not a standard cell of the netlist")
                bit = row["bit"] if row["kind"] == "flop" else "-1"
                chain_lines.append(f"element {chain} {row['position']} {bit} {instance_ids[instance]} "
                                   f"{row['kind']} {row['parity']}")
            else:
                raise ModelError(f"line {number}: unknown kind {row['kind']}")
    except (OSError, ValueError, KeyError, ModelError) as error:
        print(f"FAIL chains: {error}")
        return 1

    lines += [f"types {len(types)}"] + type_lines
    lines.append(f"nets {len(net_ids) + 2}")
    lines += [f"net {number} {name}" for name, number in net_ids.items()]
    lines.append(f"insts {len(instance_ids)}")
    lines += instance_lines + port_lines + source_lines + chain_lines
    lines.append(f"pins {connected} {unconnected}")
    lines.append("end")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"model: {len(instance_ids)} standard cells of {len(types)} types, {len(net_ids)} nets, "
          f"{connected} connected and {unconnected} unconnected pins, "
          f"{sum(line.startswith('input') for line in port_lines)} inputs, "
          f"{sum(line.startswith('output') for line in port_lines)} outputs, "
          f"{sum(line.startswith('xsource') for line in source_lines)} macro outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
