# ----------------------------------------------------------------------------
# power_groups.py  Stage power totals by cell group and unit
# ----------------------------------------------------------------------------

import collections
import csv
import sys

GROUPS = ["clock_tree", "clock_stage", "clock_gate", "register", "macro_way",
          "macro_prt", "logic", "buffer", "other"]

rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
if not rows:
    sys.exit(f"no instances in {sys.argv[1]}")

groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
units = collections.defaultdict(lambda: collections.defaultdict(float))
for row in rows:
    group = row["group"]
    if group not in GROUPS:
        sys.exit(f"unknown group {group} of {row['instance']}")
    entry = groups[group]
    entry[0] += 1
    entry[1] += float(row["internal_w"])
    entry[2] += float(row["switching_w"])
    entry[3] += float(row["leakage_w"])
    entry[4] += float(row["total_w"])
    units[group][row["unit"]] += float(row["total_w"])

total = sum(entry[4] for entry in groups.values())
print(f"{'group':12s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
for group in GROUPS:
    count, internal, switching, leakage, power = groups[group]
    print(f"{group:12s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.4f} {power * 1e3:9.3f}")
print(f"{'total':12s} {len(rows):7d} {'':9s} {'':9s} {'':8s} {total * 1e3:9.3f}")

for group in ("register", "logic", "buffer"):
    print(f"\n{group} by unit (mW)")
    for unit, power in sorted(units[group].items(), key=lambda item: -item[1]):
        print(f"  {unit:16s} {power * 1e3:8.3f}")
