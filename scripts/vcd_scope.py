#!/usr/bin/env python3
# ============================================================================
# vcd_scope.py  Nets and cell pins of one VCD scope, for power
# ============================================================================

import argparse
import re
import statistics
import sys


def fail(message):
    print(f"vcd_scope: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Keep the nets of one scope of a VCD")
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted path, e.g. rse_tb.dut.netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--clock", help="net of the scope whose period is measured")
    parser.add_argument("--period-out", help="file for the clock's period in ns")
    args = parser.parse_args()
    if bool(args.clock) != bool(args.period_out):
        fail("--clock and --period-out go together")

    target = args.scope.split(".")
    depth = len(target)
    path, kept, declarations, timescale = [], set(), [], ""
    changes = 0
    clock_code, clock_value, rises, now = None, None, [], 0
    try:
        source = open(args.vcd, errors="replace")
    except OSError as error:
        fail(str(error))

    with source, open(args.output, "w") as out:
        # Header: the scope's nets and the pins of the cells in it
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                timescale = line if "$end" in line else line + next(source)
            elif words[0] == "$scope":
                path.append(words[2])
                if len(path) == depth + 1 and path[:depth] == target:
                    declarations.append(f"$scope module {words[2]} $end\n")
            elif words[0] == "$upscope":
                if len(path) == depth + 1 and path[:depth] == target:
                    declarations.append("$upscope $end\n")
                path.pop()
            elif (words[0] == "$var" and path[:depth] == target and len(path) <= depth + 1
                  and words[1] in ("wire", "reg", "logic")):
                kept.add(words[3])
                declarations.append(line)
                if args.clock and len(path) == depth and words[4] == args.clock:
                    clock_code = words[3]
            elif words[0] == "$enddefinitions":
                break
        if not kept:
            fail(f"no nets in scope {args.scope} of {args.vcd}")
        out.write(timescale)
        for name in target:
            out.write(f"$scope module {name} $end\n")
        out.writelines(declarations)
        out.write("$upscope $end\n" * depth)
        out.write("$enddefinitions $end\n")

        # Changes of the kept nets
        for line in source:
            first = line[:1]
            if first == "#":
                out.write(line)
                now = int(line[1:])
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in kept:
                    out.write(line)
                    changes += 1
                if code == clock_code:
                    if first == "1" and clock_value == "0":
                        rises.append(now)
                    clock_value = first
            elif first in "bB":
                value, _, code = line.partition(" ")
                if code.strip() in kept:
                    out.write(line)
                    changes += 1
            elif first == "$":
                out.write(line)
            elif first in "rR" or not line.strip():
                continue
            else:
                fail(f"unread line: {line.strip()[:60]}")
    print(f"vcd_scope: {len(kept)} signals of {args.scope} and its cells, {changes} changes")

    # Simulated clock period, from the rising edges in the dump
    if args.clock:
        if clock_code is None:
            fail(f"no net {args.clock} in scope {args.scope}")
        unit = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)\b", timescale)
        if not unit:
            fail(f"timescale not understood: {timescale.strip()}")
        scale = int(unit[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit[2]]
        if len(rises) < 3:
            fail(f"{args.clock} rises {len(rises)} times in the dump")
        period = statistics.median(later - earlier for earlier, later in zip(rises, rises[1:])) * scale
        with open(args.period_out, "w") as out:
            out.write(f"clock      {args.clock}\nperiod_ns  {period:.4f}\nrises      {len(rises)}\n")
        print(f"vcd_scope: {args.clock} period {period:.4f} ns over {len(rises)} rising edges")


if __name__ == "__main__":
    main()
