"""Tables of the first passes from first_passes.py's output.

Usage: python3 summarize_first_passes.py results/first_passes.jsonl
"""
import json
import sys
from collections import Counter, defaultdict

records = [json.loads(line) for line in open(sys.argv[1])]
groups = defaultdict(list)
for r in records:
    parity = "odd" if r["offset"] in (40, 1000) else "even"
    groups[(r["mu"], r["channel"], parity)].append(r)

tags = ["1", "1/2", "2", "2/3", "3", "3/4", "4"]
print("Largest number of wrong bits in one 128-bit segment, by the passes whose taps filtered it (max over runs),")
print("and after which pass the bytes are right (worst run; distribution as pass:runs, - = still wrong after pass 4)")
print("%-3s %-6s %-5s %5s " % ("MU", "chan", "pilot", "runs") + " ".join("%5s" % t for t in tags) + "  right after")
for key in sorted(groups):
    runs = groups[key]
    worst = [max((r["worst"].get(t, 0) for r in runs), default=0) for t in tags]
    right = Counter("-" if r["right_after"] is None else max(1, r["right_after"]) for r in runs)
    worst_right = "-" if "-" in right else max(right)
    print("%-3d %-6s %-5s %5d " % (key + (len(runs),)) + " ".join("%5d" % w for w in worst) +
          "  %s  %s" % (worst_right, " ".join("%s:%d" % (k, right[k]) for k in sorted(right, key=str))))

print()
print("Runs by lag of the pilot against the chip's frame start (main path, samples):",
      Counter((r["offset"] in (40, 1000), r["lag"]) for r in records))
print("Lock lost in any run:", sum(1 for r in records if any(e[0] == "lock_lost" for e in r["events"])))
print("Runs with fewer than 4 passes:", sum(1 for r in records if r["passes"] < 4))

print()
print("Pass-1 worst bits by relative carrier phase of B against A (max over carrier A, offsets and MU), odd pilot")
by_relative = defaultdict(int)
for r in records:
    if r["offset"] in (40, 1000):
        by_relative[(r["channel"], r["relative"])] = max(by_relative[(r["channel"], r["relative"])],
                                                         r["worst"].get("1", 0))
for channel in ("single", "echo"):
    print(channel, " ".join("%d:%d" % (rel, by_relative[(channel, rel)]) for rel in range(0, 360, 45)))

# LONGER RUNS
# Runs whose bytes were still wrong on the fourth pass's taps were run again over 14 frames (passes 1 to 12),
# with the same data, start phase, carrier phases and channel.
if len(sys.argv) > 2:
    longer = {}
    keys = ("mu", "channel", "offset", "carrier", "relative", "seed")
    for line in open(sys.argv[2]):
        record = json.loads(line)
        longer[tuple(record[key] for key in keys)] = record
    print()
    print("After which pass the bytes are right, 6-frame runs completed by the 14-frame reruns (- = wrong after pass 12)")
    for key in sorted(groups):
        runs = groups[key]
        right = Counter()
        for r in runs:
            if r["right_after"] is None:
                r = longer[tuple(r[k] for k in keys)]
            right["-" if r["right_after"] is None else max(1, r["right_after"])] += 1
        print("%-3d %-6s %-5s  %s" % (key + (" ".join("%s:%d" % (k, right[k]) for k in sorted(right, key=str)),)))

print()
print("Pass-1 worst bits by MU, channel, pilot parity and relative carrier phase of B against A (max over carrier A and")
print("the two offsets of that parity)")
table = defaultdict(int)
for r in records:
    parity = "odd" if r["offset"] in (40, 1000) else "even"
    key = (r["mu"], r["channel"], parity, r["relative"])
    table[key] = max(table[key], r["worst"].get("1", 0))
print("%-3s %-6s %-5s " % ("MU", "chan", "pilot") + " ".join("%4d" % rel for rel in range(0, 360, 45)))
for mu in sorted({r["mu"] for r in records}):
    for channel in ("single", "echo"):
        for parity in ("even", "odd"):
            print("%-3d %-6s %-5s " % (mu, channel, parity) +
                  " ".join("%4d" % table[(mu, channel, parity, rel)] for rel in range(0, 360, 45)))
