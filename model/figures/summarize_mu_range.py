"""Tables of the MU_SHIFT range from mu_range.py's output.

Usage: python3 summarize_mu_range.py results/mu_range.jsonl [results/mu_range_between.jsonl ...]
"""
import json
import sys
from collections import defaultdict

records = [json.loads(line) for path in sys.argv[1:] for line in open(path)]
amplitudes = sorted({r["amplitude"] for r in records})
mus = sorted({r["mu"] for r in records})
cell = defaultdict(list)
for r in records:
    cell[(r["mu"], r["amplitude"])].append(r)

print("Bytes right after pass k (worst condition), and conditions whose last taps still give wrong bytes")
print("(conditions a cell: %s)" % sorted({len(runs) for runs in cell.values()}))
print("MU  " + "".join("%-22s" % ("amplitude %d" % a) for a in amplitudes))
for mu in mus:
    row = []
    for a in amplitudes:
        runs = cell[(mu, a)]
        failed = [r for r in runs if r["right_after"] is None]
        worst = max((r["right_after"] for r in runs if r["right_after"] is not None), default=None)
        if not runs:
            text = "not run"
        elif not failed:
            text = "right after %d" % worst
        elif len(failed) == len(runs):
            text = "never right (%d/%d)" % (len(failed), len(runs))
        else:
            text = "%d/%d wrong, else %s" % (len(failed), len(runs), worst)
        row.append("%-22s" % text)
    print("%2d  %s" % (mu, "".join(row)))

print()
print("Largest tap part (of 32767) and bit errors / checked segments, summed over the conditions of a cell")
for mu in mus:
    row = []
    for a in amplitudes:
        runs = cell[(mu, a)]
        if not runs:
            row.append("%-22s" % "not run")
            continue
        row.append("%-22s" % ("%5d %6d/%4d" % (max(r["max_tap"] or 0 for r in runs), sum(r["wrong_bits"] for r in runs),
                                              sum(r["segments"] for r in runs))))
    print("%2d  %s" % (mu, "".join(row)))

print()
print("Clipped ADC samples by amplitude (max over runs):",
      {a: max(r["clipped"] for r in records if r["amplitude"] == a) for a in amplitudes})
print("Lock lost in any run:", [(r["kind"], r["mu"], r["amplitude"]) for r in records
                                if any(e[0] == "lock_lost" for e in r["events"])][:20])

print()
print("Per condition, right after pass k (- = wrong at the end), MU rows, amplitude blocks")
kinds = []
for r in records:
    key = (r["kind"], r.get("offset") if r["kind"] == "clean" else r.get("seed"), r.get("relative"))
    if key not in kinds:
        kinds.append(key)
kinds.sort(key=lambda k: (k[0], str(k[1]), str(k[2])))
for a in amplitudes:
    print("amplitude %d" % a)
    print("     " + " ".join("%-9s" % ("%s%s%s" % (k[0][:2], k[1], "/%s" % k[2] if k[2] is not None else "")) for k in kinds))
    index = {(r["mu"], r["kind"], r.get("offset") if r["kind"] == "clean" else r.get("seed"), r.get("relative")): r
             for r in records if r["amplitude"] == a}
    for mu in mus:
        values = []
        for k in kinds:
            r = index.get((mu,) + k)
            values.append("%-9s" % ("?" if r is None else ("-" if r["right_after"] is None else r["right_after"])))
        print("  %2d " % mu + " ".join(values))
