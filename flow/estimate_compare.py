#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# estimate_compare.py  Estimated against extracted paths, term by term
# ----------------------------------------------------------------------------

import json
import re
import statistics
import sys
from pathlib import Path

NS = 1e9


def split_path(check):
    """Launch clock arrival, wire delay and cell delay of a data path."""
    points = check["source_path"]
    start = check["startpoint"]
    launch_index = 0
    for index, point in enumerate(points):
        if point["pin"] == start:
            launch_index = index
            break
    launch = points[launch_index]["arrival"]
    # An input pin has no load of its own: its arrival less the driver's is
    # the wire's delay.
    wire = 0.0
    for index in range(launch_index + 1, len(points)):
        if points[index].get("capacitance") is None:
            wire += points[index]["arrival"] - points[index - 1]["arrival"]
    data = check["data_arrival_time"] - launch
    capture_points = check.get("target_clock_path") or []
    capture = capture_points[-1]["arrival"] if capture_points else 0.0
    return {
        "start": start,
        "slack": check["slack"] * NS,
        "launch": launch * NS,
        "capture": capture * NS,
        "data": data * NS,
        "wire": wire * NS,
        "cell": (data - wire) * NS,
        "stages": sum(1 for point in points[launch_index:] if "net" in point),
    }


def load_paths(path):
    checks = json.load(open(path))["checks"]
    result = {}
    for check in checks:
        if check.get("path_group") != "clk_mem" or check.get("type") != "check":
            continue
        result[check["endpoint"]] = split_path(check)
    return result


def load_nets(path):
    nets = {}
    for line in open(path):
        name, kind, total, wire, pins = line.rstrip("\n").split("\t")
        nets[name] = (kind, float(total), float(wire), int(pins))
    return nets


# Endpoint classes of the design's known critical paths
CLASSES = [
    ("PRT macro pins", r"u_prt\..*u_ram/"),
    ("replay register", r"u_replay\.|replay_request|match_lines"),
    ("BLT clock-gate enables", r"u_payload_gate"),
    ("BLT entries", r"u_blt\."),
    ("lane results", r"u_lane\.result"),
    ("lanes, other", r"g_lane"),
    ("DECIDE", r"u_decide\."),
    ("recovery", r"u_recovery\."),
    ("ports", r"^[a-z0-9_]+(\[\d+\])?$"),
]


def classify(endpoint):
    for name, pattern in CLASSES:
        if re.search(pattern, endpoint):
            return name
    return "other"


def mean(values):
    return statistics.fmean(values) if values else 0.0


def term_table(title, before, after, names):
    """Mean change of each term from one source to the other, by class."""
    terms = ["slack", "launch", "capture", "data", "wire", "cell"]
    print(title)
    print(f"{'class':26s} {'paths':>5s} " + " ".join(f"{term:>8s}" for term in terms))
    groups = {}
    for name in names:
        groups.setdefault(classify(name), []).append(name)
    groups["all"] = names
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        deltas = [mean([after[n][term] - before[n][term] for n in members]) for term in terms]
        print(f"{group:26s} {len(members):5d} " + " ".join(f"{value:8.3f}" for value in deltas))
    print()


def main(folder):
    folder = Path(folder)
    grt = load_paths(folder / "grt_paths.json")
    rcx = load_paths(folder / "rcx_paths.json")
    nominal_file = folder / "nominal_paths.json"
    nominal = load_paths(nominal_file) if nominal_file.exists() else {}
    if not grt or not rcx:
        sys.exit("no clk_mem paths in one of the reports")

    sources = [("estimate", grt), ("nominal", nominal), ("extraction", rcx)]
    for label, paths in sources:
        if paths:
            negative = [p["slack"] for p in paths.values() if p["slack"] < 0]
            print(f"{label:11s} worst {min(p['slack'] for p in paths.values()):7.3f} ns,"
                  f" {len(negative)} of the {len(paths)} reported endpoints under zero")
    print()

    # Endpoints reported by both, worst first at extraction. The terms are
    # split only where both reports give the same startpoint.
    common = sorted(set(grt) & set(rcx), key=lambda name: rcx[name]["slack"])
    same = [n for n in common if grt[n]["start"] == rcx[n]["start"]]
    if not same:
        sys.exit("no endpoint has the same worst path in both reports")
    print(f"endpoints in both: {len(common)}, with the same startpoint: {len(same)}")
    print("Terms: launch is the startpoint's arrival (clock and clock to output),")
    print("capture the capture clock's arrival, wire the sum of net delays.")
    print()
    term_table("Mean change from estimate to extraction (ns), by endpoint class", grt, rcx, same)
    if nominal:
        both = [n for n in same if n in nominal and nominal[n]["start"] == grt[n]["start"]]
        term_table("Mean change from estimate to nominal extraction (ns)", grt, nominal, both)

    terms = ["launch", "capture", "data", "wire", "cell"]
    print("Worst 25 endpoints of the extraction with the same startpoint (ns)")
    print(f"{'endpoint':50s} {'est':>7s} {'rcx':>7s} " + " ".join(f"{t:>7s}" for t in terms))
    for name in same[:25]:
        row = [rcx[name][t] - grt[name][t] for t in terms]
        print(f"{name[:50]:50s} {grt[name]['slack']:7.3f} {rcx[name]['slack']:7.3f} "
              + " ".join(f"{value:7.3f}" for value in row))
    print()

    for label, other in (("nominal", nominal), ("extraction", rcx)):
        file = folder / ("nominal_nets.tsv" if label == "nominal" else "rcx_nets.tsv")
        if not other or not file.exists():
            continue
        grt_nets = load_nets(folder / "grt_nets.tsv")
        rcx_nets = load_nets(file)
        shared = [name for name in rcx_nets if name in grt_nets]
        print(f"Wire capacitance of the nets (fF), estimate against {label}, by the estimate's size")
        print(f"{'estimate':>16s} {'kind':>7s} {'nets':>7s} {'estimate':>10s} {label:>10s} {'ratio':>6s}")
        bins = [(0, 10), (10, 25), (25, 50), (50, 100), (100, 1e9)]
        for kind in ("SIGNAL", "CLOCK"):
            for low, high in bins:
                names = [n for n in shared if grt_nets[n][0] == kind and low <= grt_nets[n][2] < high]
                if not names:
                    continue
                estimated = sum(grt_nets[n][2] for n in names)
                extracted = sum(rcx_nets[n][2] for n in names)
                text = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and more"
                print(f"{text:>16s} {kind:>7s} {len(names):7d} {estimated:10.0f} {extracted:10.0f}"
                      f" {extracted / estimated if estimated else 0:6.3f}")
        print()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: estimate_compare.py FOLDER")
    main(sys.argv[1])
