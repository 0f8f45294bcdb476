#!/usr/bin/env python3
# ============================================================================
# remove_ports.py  Turn output ports of a flat netlist into wires
# ============================================================================
"""Copy a flat gate netlist with some output ports of its top turned into wires.

The ports leave the module header and their declarations become wires, so the
cells that drove them stay connected. Every named port must be an output of
the top, or the script fails.
"""

import argparse
import re
import sys


def remove(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"{port} is no port of {top}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        raise SystemExit(f"{port} is not declared as an output of {top}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        text = remove(text, args.top, port)
    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
