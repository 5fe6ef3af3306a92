#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

COLUMNS = ["chain", "position", "instance", "cell", "clock"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")
FLOP = re.compile(r"^sg13g2_(s?df|dl[lh])")

# Both synchronizer wrappers call their first register stage1. Synthesis appends a bit index
# and a cell suffix, and the netlist escapes the brackets.
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?$")
TAP_SCOPE = "u_core.u_tap_ctrl."
TAP_CLOCK = "tck"


def key(instance):
    return instance.replace("\\", "")


def plain_name(instance):
    return re.sub(r"\$\S*$", "", key(instance))


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: the first line is not the header {' '.join(COLUMNS)}")
    chains = collections.defaultdict(list)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            raise ValueError(f"{path}:{number}: chain {chain} position {position} follows {len(chains[chain]) - 1}")
        chains[chain].append({"instance": fields[2], "cell": fields[3], "clock": fields[4]})
    return chains


def read_netlist_cells(path):
    """Instance name to cell for every kit cell of a flat netlist."""
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found:
                cells[key(found.group(2))] = found.group(1)
    if not cells:
        raise ValueError(f"{path}: no kit cell found")
    return cells


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def main():
    parser = argparse.ArgumentParser(description="Holds the stitched scan chains to the chip's test targets.")
    parser.add_argument("chains", help="chain order table written by the scan stitch")
    parser.add_argument("--netlist", help="final netlist, to find every chain element and the TAP registers in it")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--spread", type=float, default=0.02, help="longest over shortest chain, less one")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        netlist = read_netlist_cells(args.netlist) if args.netlist else None
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    report = Report()

    # COUNT AND BALANCE
    numbers = sorted(chains)
    report.check("chain_count", numbers == list(range(args.count)),
                 f"{len(numbers)} chains numbered {numbers[0] if numbers else '-'} to {numbers[-1] if numbers else '-'}")
    lengths = {chain: sum(1 for row in rows if not LATCH.match(row["cell"])) for chain, rows in chains.items()}
    if lengths and min(lengths.values()) > 0:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = longest / shortest - 1.0
        report.check("chain_balance", spread <= args.spread,
                     f"{shortest} to {longest} flops, spread {100 * spread:.2f}% (limit {100 * args.spread:.0f}%)")
    else:
        report.check("chain_balance", False, "a chain holds no flop")

    # CELLS
    bad = [f"chain {chain} position {index} {row['instance']} is a {row['cell']}"
           for chain, rows in chains.items() for index, row in enumerate(rows)
           if not SCAN_FLOP.match(row["cell"]) and not LATCH.match(row["cell"])]
    seen = collections.Counter(row["instance"] for rows in chains.values() for row in rows)
    bad += [f"{name} stands {count} times" for name, count in seen.items() if count > 1]
    report.check("chain_cells", not bad, "scan flops and lockup latches only, each once" if not bad else "; ".join(bad[:8]))

    # LOCKUP LATCHES
    # A latch passes the launching flop's value while that flop's clock is low, so it belongs
    # to the domain before it and must stand between two flops of different clocks.
    bad = []
    changes = 0
    for chain, rows in sorted(chains.items()):
        for index, row in enumerate(rows):
            if LATCH.match(row["cell"]):
                before = rows[index - 1] if index > 0 else None
                after = rows[index + 1] if index + 1 < len(rows) else None
                if before is None or after is None or LATCH.match(before["cell"]) or LATCH.match(after["cell"]):
                    bad.append(f"chain {chain}: latch {row['instance']} is not between two flops")
                elif before["clock"] == after["clock"]:
                    bad.append(f"chain {chain}: latch {row['instance']} where the clock stays {before['clock']}")
                elif row["clock"] != before["clock"]:
                    bad.append(f"chain {chain}: latch {row['instance']} on {row['clock']} after a {before['clock']} flop")
            elif index > 0 and not LATCH.match(rows[index - 1]["cell"]):
                if rows[index - 1]["clock"] != row["clock"]:
                    bad.append(f"chain {chain}: {rows[index - 1]['clock']} to {row['clock']} at {row['instance']} "
                               "without a lockup latch")
            if index > 0 and LATCH.match(rows[index - 1]["cell"]) and not LATCH.match(row["cell"]):
                changes += 1
    report.check("lockup_latches", not bad,
                 f"{changes} changes of clock, a lockup latch at each" if not bad else "; ".join(bad[:8]))

    # CHAIN ENDS
    bad = []
    for chain, rows in sorted(chains.items()):
        last = rows[-1]
        if LATCH.match(last["cell"]):
            bad.append(f"chain {chain} ends on latch {last['instance']}")
        elif FIRST_STAGE.search(plain_name(last["instance"])):
            bad.append(f"chain {chain} ends on first stage {last['instance']}")
    report.check("chain_ends", not bad, "no chain ends on a synchronizer's first stage" if not bad else "; ".join(bad))

    # TAP REGISTERS
    bad = [f"chain {chain}: {row['instance']} on {row['clock']}"
           for chain, rows in sorted(chains.items()) for row in rows
           if row["clock"] == TAP_CLOCK or plain_name(row["instance"]).startswith(TAP_SCOPE)]
    detail = "no TAP register on a chain"
    if netlist is not None:
        tap = {name: cell for name, cell in netlist.items()
               if plain_name(name).startswith(TAP_SCOPE) and FLOP.match(cell)}
        if not tap:
            bad.append(f"no register under {TAP_SCOPE} in the netlist")
        bad += [f"{name} is a scan flop ({cell})" for name, cell in tap.items() if SCAN_FLOP.match(cell)]
        detail = f"none of the {len(tap)} TAP registers is a scan flop or on a chain"
    report.check("tap_registers", not bad, detail if not bad else "; ".join(bad[:8]))

    # NETLIST
    if netlist is not None:
        bad = [f"{row['instance']} is missing" if key(row["instance"]) not in netlist
               else f"{row['instance']} is a {netlist[key(row['instance'])]}, listed as {row['cell']}"
               for rows in chains.values() for row in rows if netlist.get(key(row["instance"])) != row["cell"]]
        flops = sum(1 for cell in netlist.values() if SCAN_FLOP.match(cell))
        listed = sum(lengths.values())
        if flops != listed:
            bad.append(f"the netlist has {flops} scan flops, the chains {listed}")
        report.check("netlist", not bad, f"all {sum(seen.values())} elements found with their cells, "
                     f"{flops} scan flops" if not bad else "; ".join(bad[:8]))

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
