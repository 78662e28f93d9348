#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_report.py  Outputs that differ in a miter trace
# ----------------------------------------------------------------------------

import sys


def read_vcd(path):
    names = {}
    changes = []
    scope = []
    time = 0
    with open(path) as handle:
        tokens = iter(handle.read().split())
    for token in tokens:
        if token == "$scope":
            next(tokens)
            scope.append(next(tokens))
        elif token == "$upscope":
            scope.pop()
        elif token == "$var":
            next(tokens)
            width = int(next(tokens))
            code = next(tokens)
            name = next(tokens)
            if len(scope) == 1:
                names.setdefault(code, []).append((name, width))
        elif token.startswith("#"):
            time = int(token[1:])
        elif token[0] in "bB":
            changes.append((time, next(tokens), token[1:]))
        elif token[0] in "01xzXZ" and len(token) > 1:
            changes.append((time, token[1:], token[0]))
    return names, changes


def shown(bits):
    if set(bits) <= set("01"):
        return f"0x{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return "b" + bits


def main():
    vcd_path = sys.argv[1]
    names, changes = read_vcd(vcd_path)
    code_of = {name: code for code, entries in names.items() for name, _ in entries}
    width_of = {name: width for entries in names.values() for name, width in entries}
    clock = code_of.get("in_clk_mem")
    if clock is None:
        raise SystemExit(f"{vcd_path}: no in_clk_mem at the top")
    pairs = sorted(name[len("gold_"):] for name in code_of if name.startswith("gold_") and "gate_" + name[len("gold_"):] in code_of)
    if not pairs:
        raise SystemExit(f"{vcd_path}: no gold_ and gate_ output pairs")

    # Values after each clk_mem edge are those of that cycle
    values = {}
    cycle = -1
    first = None
    times = sorted({time for time, _, _ in changes})
    by_time = {}
    for time, code, value in changes:
        by_time.setdefault(time, []).append((code, value))
    for time in times:
        for code, value in by_time[time]:
            if code == clock and value == "1" and values.get(clock) != "1":
                cycle += 1
            values[code] = value
        if values.get(clock) != "1":
            continue
        differing = []
        for port in pairs:
            gold = values.get(code_of["gold_" + port], "x")
            gate = values.get(code_of["gate_" + port], "x")
            width = width_of["gold_" + port]
            gold = gold.rjust(width, "0" if gold[0] in "01" else gold[0])
            gate = gate.rjust(width, "0" if gate[0] in "01" else gate[0])
            if gold != gate:
                bits = [str(width - 1 - index) for index in range(width) if gold[index] != gate[index]]
                differing.append((port, width, gold, gate, bits))
        if differing:
            first = (cycle, differing)
            break

    if first is None:
        raise SystemExit(f"{vcd_path}: no output differs in {cycle + 1} cycles")
    cycle, differing = first
    for port, width, gold, gate, bits in differing:
        print(f"cycle {cycle}: {port} differs in bit {','.join(bits)} (Rev A {shown(gold)}, Rev B {shown(gate)})")


if __name__ == "__main__":
    main()
