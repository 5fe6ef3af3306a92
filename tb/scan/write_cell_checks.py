#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["chain", "position", "bit", "kind", "instance", "cell", "clock", "edge", "parity"]
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def reference(instance):
    return instance if SIMPLE.match(instance) else f"\\{instance} "


def read_order(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: the first line is not the header {' '.join(COLUMNS)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        row = dict(zip(COLUMNS, line.split("\t")))
        if len(line.split("\t")) != len(COLUMNS) or not row["chain"].isdigit() or row["parity"] not in ("0", "1"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        chain = chains.setdefault(int(row["chain"]), {"rows": [], "flops": 0, "ended": False})
        kind = row["kind"]
        if chain["ended"]:
            raise ValueError(f"{path}:{number}: chain {row['chain']} goes on after its scan-out port")
        if (kind == "scan_in") != (not chain["rows"]):
            raise ValueError(f"{path}:{number}: chain {row['chain']} must begin with exactly one scan_in row")
        if kind == "flop":
            if row["bit"] != str(chain["flops"]):
                raise ValueError(f"{path}:{number}: flop bit {row['bit']}, expected {chain['flops']}")
            chain["flops"] += 1
        elif kind == "lockup":
            if chain["flops"] == 0 or row["bit"] != str(chain["flops"] - 1):
                raise ValueError(f"{path}:{number}: a lockup latch must hold the bit of the flop before it")
        elif kind == "scan_out":
            chain["ended"] = True
        elif kind != "scan_in":
            raise ValueError(f"{path}:{number}: unknown kind '{kind}'")
        chain["rows"].append(row)
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ValueError(f"{path}: chains are not numbered from 0")
    for number, chain in chains.items():
        if not chain["ended"] or chain["flops"] == 0:
            raise ValueError(f"{path}: chain {number} has no flop or no scan_out row")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("order")
    parser.add_argument("output")
    parser.add_argument("--bench", default="scan_shift_tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--no-cells", action="store_true", help="lengths and parities alone")
    arguments = parser.parse_args()
    try:
        chains = read_order(arguments.order)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    count = len(chains)
    lengths = ", ".join(str(chains[number]["flops"]) for number in range(count))
    parities = ", ".join(f"1'b{chains[number]['rows'][-1]['parity']}" for number in range(count))
    ports = ", ".join(f'"{chains[number]["rows"][0]["instance"]}"' for number in range(count))
    lines = [
        f"// Written by tb/scan/write_cell_checks.py from {arguments.order}.",
        "module scan_chain_order;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LENGTHS [CHAINS] = '{{{lengths}}};",
        f"  localparam bit OUT_PARITY [CHAINS] = '{{{parities}}};",
        f"  localparam string SCAN_INS [CHAINS] = '{{{ports}}};",
        "",
    ]
    cells = 0
    if not arguments.no_cells:
        lines.append("  function automatic void check_cells();")
    for number in range(count):
        for row in chains[number]["rows"]:
            if row["kind"] not in ("flop", "lockup") or arguments.no_cells:
                continue
            path = f"{arguments.bench}.{arguments.dut}.{reference(row['instance'])}.Q"
            lines.append(f"    {arguments.bench}.check_cell({number}, {row['bit']}, 1'b{row['parity']}, {path}, "
                         f"\"{row['instance']}\");")
            cells += 1
    if not arguments.no_cells:
        lines += ["  endfunction", "", f"  localparam int CELLS = {cells};", ""]
    lines.append("endmodule")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    if arguments.no_cells:
        print(f"lengths and parities of {count} chains written to {arguments.output}")
    else:
        print(f"{cells} cell checks in {count} chains written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
