#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from trace_chains import read_liberty  # noqa: E402

OPEN_NET = "atpg_fault_open"
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")


class PlantError(Exception):
    pass


def pin_directions(liberty_paths):
    return {cell: {pin: direction for pin, (direction, _) in pins.items()}
            for cell, pins in read_liberty(liberty_paths).items()}


# INSTANCE TEXT
def find_instance(text, instance):
    """Start of the cell name, the cell, and the position of the instance's opening bracket."""
    if PLAIN_NAME.match(instance):
        name = re.escape(instance) + r"\s*"
    else:
        name = r"\\" + re.escape(instance) + r"\s+"
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+" + name + r"\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise PlantError(f"instance {instance} is found {len(found)} times in the netlist")
    return found[0].start(1), found[0].group(1), found[0].end() - 1


def skip_space(text, position):
    while text[position].isspace():
        position += 1
    return position


def connections(text, opening):
    """Pin name to the span of its connection, and the position of the instance's closing bracket."""
    spans = {}
    position = skip_space(text, opening + 1)
    while text[position] != ")":
        match = re.compile(r"\.(\w+)\s*\(").match(text, position)
        if not match:
            raise PlantError(f"cannot read the connection at '{text[position:position + 40]}'")
        start = match.end()
        position = start
        depth = 0
        while depth > 0 or text[position] != ")":
            if text[position] == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        spans[match.group(1)] = (start, position)
        position = skip_space(text, position + 1)
        if text[position] == ",":
            position = skip_space(text, position + 1)
    if text[skip_space(text, position + 1)] != ";":
        raise PlantError("the instance does not end with ');'")
    return spans, position


# PLANTING
def plant(text, instance, pin, stuck, directions, cell=None):
    """The netlist text with the fault planted, and a line that says what was changed."""
    cell_start, netlist_cell, opening = find_instance(text, instance)
    if cell and cell != netlist_cell:
        raise PlantError(f"{instance} is a {netlist_cell} in the netlist, the fault names a {cell}")
    if netlist_cell not in directions or pin not in directions[netlist_cell]:
        raise PlantError(f"the libraries give no pin {pin} of {netlist_cell}")
    spans, closing = connections(text, opening)
    constant = f"1'b{stuck}"
    direction = directions[netlist_cell][pin]

    if direction == "input":
        if pin in spans:
            start, end = spans[pin]
            change = f"{instance}/{pin} tied to {constant} instead of '{text[start:end].strip()}'"
            return text[:start] + constant + text[end:], change
        change = f"{instance}/{pin} was unconnected and is tied to {constant}"
        return text[:opening + 1] + f".{pin}({constant}), " + text[opening + 1:], change

    if direction != "output":
        raise PlantError(f"{netlist_cell}/{pin} is an {direction} pin, which is not planted")
    net = text[spans[pin][0]:spans[pin][1]].strip() if pin in spans else ""
    if not net:
        return text, f"{instance}/{pin} drives no net, so the netlist is unchanged"
    if re.search(r"\b" + OPEN_NET + r"\b", text):
        raise PlantError(f"the netlist already holds a net {OPEN_NET}")
    module_end = text.find("endmodule", closing)
    if module_end < 0:
        raise PlantError("no endmodule after the instance")

    # The pin keeps a net of its own, declared before the instance, and the constant drives the
    # old net, so every load of the net sees the fault, as the fault model has it for an output pin.
    start, end = spans[pin]
    line_start = text.rfind("\n", 0, cell_start) + 1
    text = (text[:line_start] + f" wire {OPEN_NET};\n" + text[line_start:start] + OPEN_NET + text[end:module_end]
            + f" assign {net} = {constant};\n" + text[module_end:])
    change = f"{instance}/{pin} moved onto {OPEN_NET}, net '{net}' driven with {constant}"
    return text, change


def planting(netlist_text, fault, directions):
    """A run's preparation: writes the netlist with the fault planted, and planted.txt beside the log."""
    def prepare(run):
        text, change = plant(netlist_text, fault.instance, fault.pin, fault.stuck, directions, fault.cell)
        run.netlist.write_text(text)
        (run.log.parent / "planted.txt").write_text(change + "\n")
    return prepare


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one stuck-at fault planted.")
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--stuck", required=True, choices=("0", "1"))
    parser.add_argument("--cell", help="the cell that the instance must be")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text, change = plant(Path(arguments.netlist).read_text(), arguments.instance, arguments.pin, arguments.stuck,
                             pin_directions(arguments.liberty), arguments.cell)
    except (PlantError, OSError, ValueError) as error:
        print(f"FAIL plant: {error}")
        return 1
    Path(arguments.out).write_text(text)
    print(f"planted: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
