#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_report.py  The check's vectors that are set in a counterexample
# ----------------------------------------------------------------------------
#
# Reads the VCD of a counterexample of `make victim-hold` and prints, for
# each of the check's bad_* vectors set in any cycle, its name, the first
# cycle and the value there. Exits 1 when the trace has no such vector.

import re
import sys

PATTERN = re.compile(r"u_victim_hold_check\.(bad_[a-z_]+)$")


def main(path):
    codes = {}
    values = {}
    first = {}
    time = None
    scope = []
    with open(path) as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = ".".join(scope[1:] + [fields[4]])
                match = PATTERN.search(name)
                if match:
                    codes[fields[3]] = match.group(1)
            elif line.startswith("#"):
                time = int(line[1:])
            elif line[:1] == "b":
                value, code = line[1:].split()
                if code in codes:
                    values[code] = value
            elif line[:1] in "01xz" and len(line) > 1:
                if line[1:] in codes:
                    values[line[1:]] = line[0]
            else:
                continue
            for code, value in values.items():
                if "1" in value and code not in first and time is not None:
                    first[code] = (time, value)
    if not codes:
        print("no bad_* vector in the trace")
        return 1
    if not first:
        print("no bad_* vector is set in the trace")
        return 1
    for code, (when, value) in sorted(first.items(), key=lambda item: item[1][0]):
        print(f"{codes[code]} set at time {when}: {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
