"""Tables of the slips from slips.py's output.

Usage: python3 summarize_slips.py results/slips.jsonl
"""
import json
import sys
from collections import Counter, defaultdict

records = [json.loads(line) for line in open(sys.argv[1])]
small = [r for r in records if abs(r["count"]) <= 2]
large = [r for r in records if abs(r["count"]) > 2]

print("Slips of 1 and 2 samples (N > 0 dropped, N < 0 repeated). lag: pilot against the chip's frame start,")
print("before -> after the slip. kept: runs that kept lock. frames: most frames with wrong bytes after the slip,")
print("slip frame included. passes: most passes after the slip until the bytes are right. bits: most wrong bits in a")
print("segment after the slip.")
groups = defaultdict(list)
for r in small:
    parity = "odd" if r["offset"] in (40, 1000) else "even"
    groups[(r["count"], parity, r["lag_before"], r["mu"], r["channel"], r["position"])].append(r)
print("%3s %-5s %-8s %3s %-6s %4s %6s %6s %7s %5s  %s" % ("N", "pilot", "lag", "MU", "chan", "pos", "kept", "frames",
                                                        "passes", "bits", "lost at pilot"))
for key in sorted(groups, key=lambda k: (abs(k[0]), -k[0], k[1], k[2], k[3], k[4], k[5])):
    runs = groups[key]
    kept = [r for r in runs if not r["lock_lost"]]
    frames = max((len(r["wrong_frames"]) for r in runs), default=0)
    passes = [r["right_after_passes"] for r in runs]
    passes_text = "-" if None in passes else str(max(passes))
    bits = max((max(r["worst_after"].values(), default=0) for r in runs), default=0)
    lags = sorted({(r["lag_before"], r["lag_after"]) for r in runs})
    lost = Counter(r["lost_at_pilot"] for r in runs if r["lock_lost"])
    print("%+3d %-5s %-8s %3d %-6s %4d %3d/%-2d %6d %7s %5d  %s" % (
        key[0], key[1], ",".join("%+d>%+d" % l for l in lags), key[3], key[4], key[5], len(kept), len(runs), frames,
        passes_text, bits, dict(lost) if lost else ""))

print()
print("Wrong bits before the slip, all runs:", sum(r["wrong_before"] for r in records))
print()
print("Larger slips, MU_SHIFT 8, position 600: lock lost at which pilot after the slip (1 = first check after it),")
print("and at which in_pos, and whether lock was regained")
groups = defaultdict(list)
for r in large:
    parity = "odd" if r["offset"] in (40, 1000) else "even"
    groups[(r["count"], parity)].append(r)
for key in sorted(groups, key=lambda k: (abs(k[0]), -k[0], k[1])):
    runs = groups[key]
    lost = Counter((r["lost_at_pilot"], tuple(e[1] for e in r["lock_lost"][:1])) for r in runs)
    regained = sum(1 for r in runs if r["regained"])
    kept = sum(1 for r in runs if not r["lock_lost"])
    print("%+5d %-5s runs %d, kept %d, lost at (pilot, in_pos): %s, regained %d" % (
        key[0], key[1], len(runs), kept, dict(lost), regained))
