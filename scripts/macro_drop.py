#!/usr/bin/env python3
# ============================================================================
# macro_drop.py  Static drop at each macro from sign-off's drop map
# ============================================================================
"""Lists the static drop at the supply terminal of each macro, read from the
voltage tables that the sign-off command's drop analysis writes (one CSV a
supply net), beside the worst drop of the whole net."""

import argparse
import csv
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="folder of NET.voltage.csv files")
    parser.add_argument("--net", nargs=2, action="append", required=True, metavar=("NET", "KIND"),
                        help="supply net and 'power' or 'ground'")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage of the analysis")
    parser.add_argument("--macro", action="append", required=True, help="instance name of a macro")
    args = parser.parse_args()

    print(f"{'net':5s} {'instance':22s} {'x um':>8s} {'y um':>8s} {'drop mV':>8s} {'drop %':>7s}")
    for net, kind in args.net:
        path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        rows = list(csv.DictReader(open(path)))
        if not rows:
            print(f"macro_drop: {path} has no rows")
            return 1

        def drop(row):
            volts = float(row["Voltage"])
            return args.volts - volts if kind == "power" else volts

        found = {row["Instance"]: row for row in rows if row["Instance"] in args.macro}
        missing = sorted(set(args.macro) - set(found))
        if missing:
            print(f"macro_drop: {path} has no terminal of {', '.join(missing)}")
            return 1
        for name in args.macro:
            row = found[name]
            print(f"{net:5s} {name:22s} {float(row['X location']):8.2f} {float(row['Y location']):8.2f} "
                  f"{1e3 * drop(row):8.2f} {100 * drop(row) / args.volts:6.2f}%")
        worst = max(rows, key=drop)
        print(f"{net:5s} {'worst: ' + worst['Instance'][:15]:22s} {float(worst['X location']):8.2f} "
              f"{float(worst['Y location']):8.2f} {1e3 * drop(worst):8.2f} {100 * drop(worst) / args.volts:6.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
