# ----------------------------------------------------------------------------
# shared_init.py  Start state of the two miter copies
# ----------------------------------------------------------------------------

import os
import sys

from pyosys import libyosys as ys

RESET_FLOPS   = ("$adff", "$aldff")
PLAIN_FLOPS   = ("$dff",)
ENABLE_FLOPS  = ("$dffe", "$sdff", "$sdffe", "$sdffce", "$adffe", "$aldffe")
INIT          = ys.IdString("\\init")
COPY_PREFIXES = ("\\gold.", "\\gate.")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def initial_value(wire):
    if wire.has_attribute(INIT):
        return list(wire.attributes[INIT].as_string()[::-1])
    return ["x"] * wire.width


# The attribute table is handed out as a copy, so it is written back whole
def set_initial(wire, value):
    attributes = wire.attributes
    attributes[INIT] = value
    wire.attributes = attributes


def set_initial_bits(sig, values):
    by_wire = {}
    for bit, value in zip(sig.bits(), values):
        name = bit.wire.name.str()
        if name not in by_wire:
            by_wire[name] = (bit.wire, initial_value(bit.wire))
        by_wire[name][1][bit.offset] = value
    for wire, bits in by_wire.values():
        set_initial(wire, ys.Const.from_string("".join(bits[::-1])))


def is_uninitialized(sig):
    for bit in sig.bits():
        if bit.wire is None or initial_value(bit.wire)[bit.offset] in "01":
            return False
    return True


def copy_key(bit):
    name = bit.wire.name.str()
    for prefix in COPY_PREFIXES:
        if name.startswith(prefix):
            return prefix[1:-1], name[len(prefix):], bit.offset
    return "other", name, bit.offset


design = ys.Design()
ys.run_pass(f"read_rtlil {os.environ['MITER_IN']}", design)
module = design.top_module()
port_q = ys.IdString("\\Q")

for cell in module.cells_.values():
    if cell.type.str() in ENABLE_FLOPS:
        fail(f"{cell.name.str()}: {cell.type.str()} left, dffunmap must run first")

# ----------------------------------------------------------------------------
# Flops with a reset start at their reset value
# ----------------------------------------------------------------------------

reset_bits = {"gold": 0, "gate": 0}
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind not in RESET_FLOPS:
        continue
    q = cell.getPort(port_q)
    if kind == "$aldff":
        value = cell.getPort(ys.IdString("\\AD"))
        if not value.is_fully_const():
            fail(f"{cell.name.str()}: load value is not constant")
        value = value.as_const()
    else:
        value = cell.getParam(ys.IdString("\\ARST_VALUE"))
    set_initial_bits(q, list(value.as_string()[::-1]))
    copy = copy_key(q.bits()[0])[0]
    reset_bits[copy] = reset_bits.get(copy, 0) + q.size()

# ----------------------------------------------------------------------------
# Flops without a reset start at one free value shared by both copies
# ----------------------------------------------------------------------------

# Such a flop keeps a zero-initialized register, and its output takes a free
# value in the first cycle. Flops of the same name in the two copies take the
# same free value, so they start equal whatever the solver chooses. A flop of
# one copy alone gets a free value of its own.
initstate = module.Initstate(ys.IdString("\\miter_initstate"))
plain = [(cell, cell.getPort(port_q)) for cell in list(module.cells_.values())
         if cell.type.str() in PLAIN_FLOPS and is_uninitialized(cell.getPort(port_q))]

free_values = {}
plain_bits = {"gold": 0, "gate shared": 0, "gate own": 0}
for copy in ("gold", "gate"):
    for cell, q in plain:
        first = q.bits()[0]
        if copy_key(first)[0] != copy:
            continue
        width = q.size()
        name = f"{first.wire.name.str()[1:]}@{first.offset}"
        own = None
        start = ys.SigSpec()
        for index, bit in enumerate(q.bits()):
            _, path, offset = copy_key(bit)
            if copy == "gate" and (path, offset) in free_values:
                start.append(free_values[(path, offset)])
                plain_bits["gate shared"] += 1
                continue
            if own is None:
                own = module.Anyseq(ys.IdString(f"\\miter_start.{name}"), width).bits()
            start.append(own[index])
            if copy == "gold":
                free_values[(path, offset)] = own[index]
                plain_bits["gold"] += 1
            else:
                plain_bits["gate own"] += 1
        register = module.addWire(ys.IdString(f"\\miter_register.{name}"), width)
        set_initial(register, ys.Const(0, width))
        cell.setPort(port_q, ys.SigSpec(register))
        module.addMux(ys.IdString(f"\\miter_start_mux.{name}"), ys.SigSpec(register), start, initstate, q)

ys.log("Reset flop bits at their reset value: " + ", ".join(f"{key} {value}" for key, value in reset_bits.items()) + "\n")
ys.log("Plain flop bits with a free start value: " + ", ".join(f"{key} {value}" for key, value in plain_bits.items()) + "\n")
ys.run_pass(f"write_rtlil {os.environ['MITER_OUT_FILE']}", design)
