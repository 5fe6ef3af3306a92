"""Reset delays, MBIST cycles and the output port around a reset, from the delay_tb logs.

Usage: python3 summarize_sims.py logs
"""
import collections
import glob
import os
import re
import sys

PERIOD = 7.272
folder = sys.argv[1]
delays = collections.defaultdict(list)
cycles = collections.Counter()
for path in sorted(glob.glob(os.path.join(folder, "delays_phase*.log"))):
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SOFT_RESET":
            delays[("SOFT_RESET", "clk edges " + fields[4])].append(float(fields[6]))
        elif fields[0] == "MBIST_START":
            delays[("MBIST_START " + fields[1], "clk edges " + fields[5])].append(float(fields[7]))
        elif fields[0] == "MBIST_CYCLES":
            cycles[(fields[1], fields[3], fields[5], fields[7], fields[9])] += 1
        elif "ERROR" in line:
            print(path, line.strip())

print("Delay from the request edge at the pin to rst_dp_n falling (clk period %.3f ns)" % PERIOD)
for key, values in sorted(delays.items()):
    print("  %-40s %-13s runs %3d  %.3f to %.3f ns (%.2f to %.2f core cycles)" % (
        key[0], key[1], len(values), min(values), max(values), min(values) / PERIOD, max(values) / PERIOD))
print("MBIST CYCLES read through MBIST_STATUS (condition, cycles, pass, done, running): runs")
for key, count in sorted(cycles.items()):
    print("  %s: %d" % (" ".join(key), count))

print("Output port around rst_dp_n falling (divider count at the fall, byte launched at the edge that coincides with")
print("the fall, value launched at the first edge after it, any valid byte launched later): runs")
stats = collections.Counter()
for path in sorted(glob.glob(os.path.join(folder, "output_phase*.log"))):
    for line in open(path):
        if not line.startswith("OUTPUT"):
            continue
        phase = int(re.search(r"div4_count_at_fall (\d)", line).group(1))
        edges = [(float(time), int(valid), data) for time, valid, data in
                 re.findall(r"\[(-?[0-9.]+) ns v(\d) d(..)\]", line)]
        before = [edge for edge in edges if edge[0] < -0.001]
        coincident = [edge for edge in edges if abs(edge[0]) <= 0.001]
        after = [edge for edge in edges if edge[0] > 0.001]
        stats[(line.split()[1], phase, "in burst" if before[-1][1] else "idle",
               ("coincident edge valid %d" % coincident[0][1]) if coincident else "no coincident edge",
               "first edge after: valid %d data %s" % (after[0][1], after[0][2]),
               "later valid %d" % any(edge[1] for edge in after))] += 1
for key, count in sorted(stats.items(), key=str):
    print("  %s: %d" % (", ".join(str(part) for part in key), count))
