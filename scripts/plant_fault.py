#!/usr/bin/env python3
# ============================================================================
# plant_fault.py  One changed gate on a register's next state
# ============================================================================
"""Copy a flat netlist with one gate of a register's next state changed.

The gate is the first, by instance name, AND2 or OR2 whose output is the D
input of a register outside the spare groups. It becomes the other of the
two, of the same size and threshold. The line printed names the gate and
the register.

An XOR2 made XNOR2 in the same place was not used, because a register that
takes the complement of its next state left the equivalence job without an
answer rather than with a difference.
"""

import argparse
import re
import sys

import netlist

SWAPS = {"AND2": "OR2", "OR2": "AND2"}
GATE = re.compile(r"^(AND2|OR2)(x\w+_ASAP7_75t_\w+)$")
REGISTER = re.compile(r"^(SDF|DFF)")


def pick(design):
    registers = {}
    for register in design.instances.values():
        if REGISTER.match(register.master) and not register.name.startswith("spare_") and register.pins.get("D"):
            registers.setdefault(design.resolve(register.pins["D"]), []).append(register.name)
    for name in sorted(design.instances):
        gate = design.instances[name]
        output = design.resolve(gate.pins.get("Y") or "")
        if GATE.match(gate.master) and output in registers:
            return gate, min(registers[output])
    raise SystemExit(f"{design.path}: no AND2 or OR2 drives a register's D input")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True, help="cell views, to check the new master")
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    gate, register = pick(design)
    kind, rest = GATE.match(gate.master).groups()
    master = SWAPS[kind] + rest
    if master not in netlist.read_lef(args.lef):
        raise SystemExit(f"{master} is in none of the cell views")

    text = open(args.netlist).read()
    statement = re.compile(r"(?m)^(\s*)" + re.escape(gate.master) + r"(\s+\\?" + re.escape(gate.name) + r"\s*\()")
    text, count = statement.subn(lambda found: found[1] + master + found[2], text)
    if count != 1:
        raise SystemExit(f"{gate.name}: {count} statements found, expected one")
    with open(args.output, "w") as out:
        out.write(text)
    print(f"fault: {gate.name} {gate.master} -> {master}, D input of {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
