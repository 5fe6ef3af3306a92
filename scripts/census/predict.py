#!/usr/bin/env python3
"""Power that clock gating predicts for each census group, from the 1.1 layout's per-instance power.

Usage:
  predict.py CENSUS_TSV --instances POWER/instances.tsv --netlist FINAL.v [--shares REPORT.json]
  predict.py CENSUS_TSV --placeholder
"""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict

# 1.1 shares of the workload's power in mW (run 18), used when no report is given
SHARES_11 = {"sequential": 50.880, "clock": 21.099, "combinational": 15.832, "macro": 4.757, "pad": 6.733}

# Gate cost at the typical corner, estimated from the kit's Liberty for sg13g2_slgcp_1: the CLK pin's
# passive energy in every cycle, and its GCLK edges and output net in enabled cycles.
GATE_FIXED_UW = 6.0
GATE_ENABLED_UW = 10.0

# Plan figures for the placeholder mode
IDLE_FLOP_UW = 5.6
BUSY_FLOP_UW = 6.0
LEAF_TREE_UW = 2.0

# Decisions: census group name (regex) -> gated, reason
DECISIONS = [
    (r"fc\.sign_window", True, "x_valid or the correlation's rotation"),
    (r"fc\.correlation", True, "rotation cycles of the slot"),
    (r"fc\.metric", True, "slot cycle 20"),
    (r"fc\.detection", True, "slot cycle 21"),
    (r"fc\.frame_position", False, "feeds gate enables"),
    (r"fc\.phase_held", False, "under 8 flops"),
    (r"fc\.read_address", False, "enable is the training decode, not shallow"),
    (r"fc\.train_k", False, "under 8 flops"),
    (r"fc\.reference_symbols", True, "slot_start or the reference counter running"),
    (r"fc\.reference_(phase|sine|cosine)", True, "one count of the reference counter"),
    (r"fc\.store_.\.address", False, "enable includes the training decode, not shallow"),
    (r"fc\.store_.\.sample", True, "pilot capture"),
    (r"fc\.store_.\.read_data", True, "read pending"),
    (r"sb_.\.read_pointer", True, "pop"),
    (r"sb_.\.read_data", True, "read pending"),
    (r"eq\.ant.\.staged", True, "x_valid"),
    (r"eq\.ant.\.window", True, "window shift"),
    (r"eq\.ant.\.chain", False, "shifts in every cycle"),
    (r"eq\.ant.\.tail", True, "tail capture"),
    (r"eq\.ant.\.operands", False, "load in every cycle"),
    (r"eq\.ant.\.output", True, "output sum"),
    (r"eq\.ant.\.mac.\.pipeline", False, "load in every cycle"),
    (r"eq\.ant.\.mac.\.(first_sum|second_sum|training_sum|updated_tap)", True, "registered accumulate or update"),
    (r"eq\.ant.\.store.\.(active|training)_data", True, "read pending"),
    (r"eq\.lanes", False, "load in every cycle, feed gate enables"),
    (r"eq\.snapshot_(select|address)", False, "under 8 flops"),
    (r"eq\.tap_value", True, "snapshot done"),
    (r"eq\.lms\.reference_(even|odd)", True, "reference valid for its parity"),
    (r"eq\.lms\.(antenna_sums|error)", True, "registered LMS control"),
    (r"eq\.combiner", True, "combine"),
    (r"tr\.(metric|tail)_set.", True, "registered read or write of the set"),
    (r"tr\.samples", True, "y_valid"),
    (r"tr\.projection", False, "loads in 97% of the cycles"),
    (r"tr\.butterfly_pipeline", False, "loads in every cycle"),
    (r"tr\.best_state", False, "enable depends on the metric compare, saving under 0.05 mW"),
    (r"tr\.decision_word", True, "write_active"),
    (r"tr\.reversal", True, "traceback step or byte output"),
    (r"tr\.traceback_walk", True, "traceback start or step"),
    (r"tr\.symbol_context", True, "y_valid"),
    (r"tr\.segment_back", True, "symbol schedule count 8"),
    (r"tr\.bank.\.read_data", True, "read pending"),
    (r"op\.fifo.", True, "write of the entry"),
    (r"op\.stage_data", True, "staging load"),
    (r"rf\.config", True, "register write"),
    (r"rf\.overflow_count", True, "write or overflow event"),
    (r"rf\.frame_position", True, "slot_start"),
    (r"spi\.(receive|transmit)", True, "registered SCK edge or read load"),
]


def flop_patterns():
    """Census group -> regex over the flop instance names of the netlist."""
    def names(prefix, *bases):
        return re.escape(prefix) + "(" + "|".join(bases) + r")(\[|\$)"

    fc = "u_core.u_frame_control."
    eq = "u_core.u_equalizer."
    tr = "u_core.u_trellis."
    patterns = {
        "fc.sign_window": names(fc + "u_search.", "window"),
        "fc.correlation": names(fc + "u_search.", "real_count", "imaginary_count"),
        "fc.metric": names(fc + "u_search.", "metric_half"),
        "fc.detection": names(fc + "u_search.", "previous_above", "previous_half", "best_half", "fill_count",
                              "missed"),
        "fc.frame_position": names(fc + "u_search.", "in_pos", "realign"),
        "fc.phase_held": names(fc, "phase_held"),
        "fc.read_address": names(fc, "read_address"),
        "fc.train_k": names(fc, "train_k"),
        "fc.reference_symbols": names(fc + "u_reference.", "lfsr", "symbols", "valid", "newest_odd",
                                      "accumulator", "start_phase"),
        "fc.reference_phase": names(fc + "u_reference.", "phase"),
        "fc.reference_sine": names(fc + "u_reference.", "d_q"),
        "fc.reference_cosine": names(fc + "u_reference.", "d_i"),
        "eq.lanes": names(eq, "lane", "control", "next_lane", "active_bank"),
        "eq.snapshot_select": names(eq, "snapshot_select"),
        "eq.snapshot_address": names(eq, "snapshot_address"),
        "eq.tap_value": names(eq, "tap_i", "tap_q"),
        "eq.lms.reference_even": re.escape(eq + "u_error.") + r"reference_[iq]\[0\]",
        "eq.lms.reference_odd": re.escape(eq + "u_error.") + r"reference_[iq]\[1\]",
        "eq.lms.antenna_sums": names(eq + "u_error.", "antenna_a_i", "antenna_a_q", "antenna_b_i", "antenna_b_q"),
        "eq.lms.error": names(eq + "u_error.", "e_i", "e_q"),
        "eq.combiner": names(eq + "u_combiner.", "y0_i", "y0_q", "y1_i", "y1_q", "y_pos"),
        "tr.samples": names(tr + "u_branch_metric.", "first_i", "first_q", "second_i", "second_q"),
        "tr.projection": names(tr + "u_branch_metric.", "first_ring", "second_ring"),
        "tr.butterfly_pipeline": "(" + names(tr + "u_branch_metric.", "second_term") + "|"
                                 + names(tr + "u_path_metrics.", "partial") + "|"
                                 + re.escape(tr) + r"g_acs\[\d\]\.u_acs_unit\.(metric|decision)(\[|\$))",
        "tr.best_state": names(tr + "u_path_metrics.", "best_metric", "best_state"),
        "tr.decision_word": names(tr + "u_survivor_memory.", "word"),
        "tr.reversal": names(tr + "u_traceback.", "reversed"),
        "tr.traceback_walk": names(tr + "u_traceback.", "pilot", "first_bank", "second_bank", "theta", "symbol",
                                   "offset"),
        "tr.symbol_context": names(tr, "position", "have_position", "segment_contiguous", "segment_decode"),
        "tr.segment_back": names(tr, "back_parity", "back_offset", "back_trigger", "back_decode",
                                 "back_index"),
        "op.stage_data": names("u_core.u_output_port.", "stage_data"),
        "rf.config": names("u_core.u_reg_file.", "run", "soft_reset", "mu_shift", "train_en", "irq_enable",
                           "sync_threshold", "tap_select"),
        "rf.overflow_count": names("u_core.u_reg_file.", "overflow_count"),
        "rf.frame_position": names("u_core.u_reg_file.", "frame_position_q"),
        "spi.receive": names("u_core.u_spi_slave.", "rx_shift", "command"),
        "spi.transmit": names("u_core.u_spi_slave.", "tx_shift"),
    }
    for side in "ab":
        store = fc + f"u_store_{side}."
        patterns[f"fc.store_{side}.address"] = names(store, "address_q")
        patterns[f"fc.store_{side}.sample"] = names(store, "sample_q")
        patterns[f"fc.store_{side}.read_data"] = names(store + "u_mem.", "dout")
        buffer = f"u_core.u_sample_buffer_{side}."
        patterns[f"sb_{side}.read_pointer"] = names(buffer, "rd_ptr", "rd_ptr_gray")
        patterns[f"sb_{side}.read_data"] = names(buffer + "u_mem.", "b_dout")
    for antenna in range(2):
        ant = eq + f"g_antenna[{antenna}].u_antenna."
        group = f"eq.ant{antenna}."
        patterns[group + "staged"] = names(ant, "staged_newest", "staged_older")
        patterns[group + "window"] = names(ant, "window")
        patterns[group + "chain"] = names(ant, "chain")
        patterns[group + "tail"] = names(ant, "tail")
        patterns[group + "operands"] = names(ant, "first_sample", "second_sample")
        patterns[group + "output"] = names(ant, "y0_i", "y0_q", "y1_i", "y1_q")
        for unit in range(2):
            mac = ant + f"g_unit[{unit}].u_mac."
            store = ant + f"g_unit[{unit}].u_store.u_sram."
            patterns[group + f"mac{unit}.pipeline"] = names(
                mac, "error_select", "update_select", "first_enable", "first_restart", "second_enable",
                "second_restart", "update_enable", "update_keep", "step_shift", "training_enable",
                "training_restart", "active_delay", "training_delay", "first_real", "first_imag", "second_real",
                "second_imag")
            patterns[group + f"mac{unit}.first_sum"] = names(mac, "y0_i", "y0_q")
            patterns[group + f"mac{unit}.second_sum"] = names(mac, "y1_i", "y1_q")
            patterns[group + f"mac{unit}.training_sum"] = names(mac, "training_i", "training_q")
            patterns[group + f"mac{unit}.updated_tap"] = names(mac, "updated_tap")
            patterns[group + f"store{unit}.active_data"] = names(store, "a_dout")
            patterns[group + f"store{unit}.training_data"] = names(store, "b_dout")
    for bank in range(3):
        patterns[f"tr.bank{bank}.read_data"] = names(tr + f"u_survivor_memory.g_bank[{bank}].u_bank.", "dout")
    for entry in range(8):
        patterns[f"op.fifo{entry}"] = re.escape(f"u_core.u_output_port.fifo[{entry}]") + r"\["
    return {name: re.compile(pattern) for name, pattern in patterns.items()}


RING = re.compile(r"u_core\.u_trellis\.u_(path_metrics|survivor_tail)\.ring\[(\d+)\]")


def group_of(instance, patterns):
    ring = RING.match(instance)
    if ring:
        # Packed [set][b][position][bit]: 704 bits a set of metrics, 128 of tails
        size = 704 if ring.group(1) == "path_metrics" else 128
        kind = "metric" if ring.group(1) == "path_metrics" else "tail"
        return f"tr.{kind}_set{int(ring.group(2)) // size}"
    for name, pattern in patterns.items():
        if pattern.match(instance):
            return name
    return None


def decision(group):
    for pattern, gated, reason in DECISIONS:
        if re.fullmatch(pattern, group):
            return gated, reason
    raise SystemExit(f"FAIL: no decision for census group {group}")


def read_census(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["group", "flops"]:
            raise SystemExit(f"FAIL: {path} is not a census table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = {"flops": int(fields[1]), "rate": int(fields[2]) / int(fields[3])}
    if not rows:
        raise SystemExit(f"FAIL: {path} holds no group")
    return rows


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for name in ("instance", "cell", "total_w"):
            if name not in column:
                raise SystemExit(f"FAIL: {path} has no column {name}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[column["instance"]]] = (fields[column["cell"]], float(fields[column["total_w"]]) * 1e6)
    return power


INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clock_sinks(netlist):
    """Clock buffer -> (flop sinks reached below it, drives a flop clock pin directly)."""
    text = open(netlist).read()
    loads = defaultdict(list)
    outputs = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\").strip()
        cells[name] = cell
        for pin, net in PIN.findall(body):
            net = net.strip()
            if pin in ("X", "Y", "Q", "GCLK"):
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    buffers = [name for name in cells if name.startswith("clkbuf_")]
    if not buffers:
        raise SystemExit(f"FAIL: no clock buffer found in {netlist}")
    memo = {}

    def sinks(buffer):
        if buffer in memo:
            return memo[buffer]
        flops = []
        leaf = False
        for load, pin in loads.get(outputs.get(buffer, ""), []):
            if pin == "CLK" and re.search(r"df|dl", cells[load]):
                flops.append(load)
                leaf = True
            elif load.startswith("clkbuf_"):
                flops.extend(sinks(load)[0])
        memo[buffer] = (flops, leaf)
        return memo[buffer]

    return {buffer: sinks(buffer) for buffer in buffers}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census")
    parser.add_argument("--instances")
    parser.add_argument("--netlist")
    parser.add_argument("--shares", help="report.json of the 1.1 sign-off run")
    parser.add_argument("--placeholder", action="store_true")
    parser.add_argument("--table", help="write the per-group table here")
    options = parser.parse_args()

    census = read_census(options.census)
    shares = dict(SHARES_11)
    if options.shares:
        figures = json.load(open(options.shares))["figures"]
        shares = {key: figures[key + "_power_mw"] for key in shares}

    groups = {name: {"flops_netlist": 0, "sequential": 0.0, "leaf": 0.0, "tree": 0.0} for name in census}

    if options.placeholder:
        for name, row in census.items():
            group = groups[name]
            group["flops_netlist"] = row["flops"]
            group["sequential"] = row["flops"] * (IDLE_FLOP_UW + (BUSY_FLOP_UW - IDLE_FLOP_UW) * row["rate"])
            group["clock_part"] = row["flops"] * IDLE_FLOP_UW
            group["leaf"] = row["flops"] * LEAF_TREE_UW
        source = "plan figures"
    else:
        if not (options.instances and options.netlist):
            raise SystemExit("FAIL: give --instances and --netlist, or --placeholder")
        power = read_instances(options.instances)
        patterns = flop_patterns()
        flop_group = {}
        idle = defaultdict(list)
        for instance, (cell, microwatts) in power.items():
            if not re.search(r"sg13g2_s?dfr", cell):
                continue
            name = group_of(instance, patterns)
            if name is None:
                continue
            if name not in groups:
                raise SystemExit(f"FAIL: flop {instance} maps to {name}, which the census lacks")
            flop_group[instance] = name
            groups[name]["flops_netlist"] += 1
            groups[name]["sequential"] += microwatts
            if census[name]["rate"] < 0.005:
                idle[cell].append(microwatts)
        if not idle:
            raise SystemExit("FAIL: no idle group to take the clock part of a flop from")
        # A flop whose group loads in under 0.5% of the cycles holds its D and Q still, so its
        # power is the clock part alone.
        clock_part = {cell: statistics.median(values) for cell, values in idle.items()}
        for instance, name in flop_group.items():
            cell = power[instance][0]
            groups[name].setdefault("clock_part", 0.0)
            groups[name]["clock_part"] += clock_part.get(cell, clock_part["sg13g2_sdfrbpq_1"])

        tree_total = 0.0
        for buffer, (flops, leaf) in clock_sinks(options.netlist).items():
            if buffer not in power or not flops:
                continue
            microwatts = power[buffer][1]
            tree_total += microwatts
            for flop in flops:
                name = flop_group.get(flop)
                if name is not None:
                    groups[name]["leaf" if leaf else "tree"] += microwatts / len(flops)
        source = f"{options.instances} ({len(power)} instances); clock part of an idle flop " + ", ".join(
            f"{cell} {value:.2f} uW" for cell, value in sorted(clock_part.items()))
        print(f"clock buffers: {tree_total / 1000:.3f} mW attributed over their register sinks")

    # PREDICTION
    # A gated group keeps its data part, and its clock part and leaf buffers scale with the load
    # rate. The tree above the leaf buffers is kept. Each gate adds its own cost.
    saved_sequential = 0.0
    saved_tree = 0.0
    gate_cost = 0.0
    gates = 0
    lines = ["group\tflops\tload_rate\tgated\treason\tsequential_uw\tleaf_tree_uw\tpredicted_uw\tsaved_uw"]
    for name in sorted(census):
        row = census[name]
        group = groups[name]
        gated, reason = decision(name)
        if not options.placeholder and group["flops_netlist"] != row["flops"]:
            print(f"note: {name} has {group['flops_netlist']} flops in the netlist against {row['flops']} in the RTL")
        before = group["sequential"] + group["leaf"]
        after = before
        if gated:
            rate = row["rate"]
            clock = group.get("clock_part", 0.0)
            sequential = group["sequential"] - clock * (1.0 - rate)
            leaf = group["leaf"] * rate
            cost = GATE_FIXED_UW + GATE_ENABLED_UW * rate
            after = sequential + leaf + cost
            saved_sequential += group["sequential"] - sequential
            saved_tree += group["leaf"] - leaf
            gate_cost += cost
            gates += 1
        lines.append(f"{name}\t{row['flops']}\t{row['rate']:.4f}\t{'yes' if gated else 'no'}\t{reason}\t"
                     f"{group['sequential']:.1f}\t{group['leaf']:.1f}\t{after:.1f}\t{before - after:.1f}")
    if options.table:
        with open(options.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    predicted = dict(shares)
    predicted["sequential"] -= saved_sequential / 1000
    predicted["clock"] += (gate_cost - saved_tree) / 1000
    print(f"source: {source}")
    print(f"gates: {gates} census groups, {gate_cost / 1000:.3f} mW of gate cost")
    print(f"saved: sequential {saved_sequential / 1000:.3f} mW, leaf clock buffers {saved_tree / 1000:.3f} mW")
    print("share\t1.1_mw\t2.0_predicted_mw")
    for key in SHARES_11:
        print(f"{key}\t{shares[key]:.2f}\t{predicted[key]:.2f}")
    total_before = sum(shares.values())
    total_after = sum(predicted.values())
    print(f"total\t{total_before:.2f}\t{total_after:.2f}")
    print(f"PREDICTION {total_after:.1f} mW against the goal of 85 mW: {'met' if total_after <= 85.0 else 'missed'}")


if __name__ == "__main__":
    main()
