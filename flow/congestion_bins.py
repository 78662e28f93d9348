#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_bins.py  Global-route overflow binned by floorplan region
# ----------------------------------------------------------------------------
"""Usage: congestion_bins.py CONGESTION_RPT REGIONS_TXT"""

import re
import sys
from collections import defaultdict

report_path, regions_path = sys.argv[1:3]

# Regions file: "name x0 y0 x1 y1" in um, one box a line
regions = []
with open(regions_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"unparsed region line: {line.rstrip()}")
        regions.append((fields[0], *map(float, fields[1:])))
bar_top = max(box[4] for box in regions if box[0] == "bar")


def place(x, y):
    for name, x0, y0, x1, y1 in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "over_ways" if y >= bar_top else "outside"


overflow = defaultdict(int)
edges = defaultdict(int)
nets = defaultdict(set)
kind = None
with open(report_path) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("violation type:"):
            kind = "horizontal" if "Horizontal" in line else "vertical"
            sources = []
        elif line.startswith("srcs:"):
            sources = re.findall(r"net:(\S+)", line)
        elif line.startswith("comment:"):
            match = re.search(r"overflow:(\d+)", line)
            if not match:
                raise SystemExit(f"unparsed comment line: {line}")
            amount = int(match.group(1))
        elif line.startswith("bbox"):
            match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not match or kind is None:
                raise SystemExit(f"unparsed bbox line: {line}")
            x0, y0, x1, y1 = map(float, match.groups())
            key = (place((x0 + x1) / 2, (y0 + y1) / 2), kind)
            overflow[key] += amount
            edges[key] += 1
            nets[key].update(sources)
            kind = None
        elif line:
            raise SystemExit(f"unparsed line: {line}")

print(f"{'place':<12} {'direction':<11} {'gcells':>7} {'overflow':>9} {'nets':>6}")
for key in sorted(overflow, key=lambda key: -overflow[key]):
    print(f"{key[0]:<12} {key[1]:<11} {edges[key]:>7} {overflow[key]:>9} {len(nets[key]):>6}")
print(f"{'total':<12} {'':<11} {sum(edges.values()):>7} {sum(overflow.values()):>9}")
