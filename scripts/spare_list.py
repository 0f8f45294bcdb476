#!/usr/bin/env python3
# ============================================================================
# spare_list.py  Spare cells of a routed layout for the hand-off
# ============================================================================

import argparse
import sys

from spares import SPARE_NAME, load_layout


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--header", required=True, help="first comment line of the list")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design, masters = load_layout(args.def_file, args.lef)
    pin_net = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net

    rows = []
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        if component["at"] is None:
            sys.exit(f"spare_list: {name} is not placed")
        clock = pin_net.get((name, "CLK"), "") if match[2] == "flop" else ""
        if match[2] == "flop" and not clock:
            sys.exit(f"spare_list: {name} has no clock net")
        x, y = component["at"]
        rows.append((int(match[1]), name, component["master"], match[2], x, y, component["orient"], clock))
    if not rows:
        sys.exit(f"spare_list: no spare cells in {args.def_file}")

    rows.sort()
    with open(args.output, "w") as out:
        out.write(f"# {args.header}\n")
        out.write("# Locations are the cell origins in um; the clock leaf is the net on a spare flop's clock pin.\n")
        out.write("instance,master,group,kind,x_um,y_um,orient,clock_leaf\n")
        for group, name, master, kind, x, y, orient, clock in rows:
            out.write(f"{name},{master},{group},{kind},{x:.3f},{y:.3f},{orient},{clock}\n")
    print(f"spare_list: {len(rows)} cells in {len({row[0] for row in rows})} groups")


if __name__ == "__main__":
    main()
