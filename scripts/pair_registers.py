#!/usr/bin/env python3
# ============================================================================
# pair_registers.py  Registers moved onto spares renamed for equivalence
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pairs", required=True, help="lines of spare instance and register name")
    args = parser.parse_args()

    # A register whose name a spare takes keeps its cell under a name of
    # its own, as a flop that nothing reads
    renames = {}
    for number, line in enumerate(open(args.pairs), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            sys.exit(f"pair_registers: {args.pairs}:{number}: unread line")
        spare, register = (word.replace("\\", "") for word in words)
        renames[spare] = register
        renames.setdefault(register, "retired_" + re.sub(r"\W", "_", register))
    if not renames:
        sys.exit(f"pair_registers: no pairs in {args.pairs}")

    found = set()
    with open(args.output, "w") as out:
        for line in open(args.netlist):
            match = INSTANCE.match(line)
            if match:
                name = match[2].strip().lstrip("\\")
                if name in renames:
                    found.add(name)
                    line = match[1] + verilog_name(renames[name]) + match[3] + line[match.end():]
            out.write(line)
    spares = {spare for spare, register in renames.items() if not register.startswith("retired_")}
    missing = sorted(spares - found)
    if missing:
        sys.exit(f"pair_registers: no instance {missing[0]} in {args.netlist}")
    print(f"pair_registers: {len(spares)} spares named after their registers, "
          f"{len(found) - len(spares)} registers retired")


if __name__ == "__main__":
    main()
