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
    parser.add_argument("--mark-used", action="store_true",
                        help="add a column that tells spares in use from those left on their ties")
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
        use = ""
        if args.mark_used:
            tie = f"spare_g{match[1]}_tie"
            pins = {pin: net for (instance, pin), net in pin_net.items() if instance == name}
            if match[2] == "tielo":
                use = "tie"
            else:
                # A flop's clock pin is on a leaf either way
                off_tie = [pin for pin, net in pins.items() if net != tie and pin not in ("CLK", "QN", "Y")]
                driving = [pin for pin in ("QN", "Y") if pins.get(pin)]
                use = "used" if off_tie or driving else "unused"
        rows.append((int(match[1]), name, component["master"], match[2], x, y, component["orient"], clock, use))
    if not rows:
        sys.exit(f"spare_list: no spare cells in {args.def_file}")

    rows.sort()
    with open(args.output, "w") as out:
        out.write(f"# {args.header}\n")
        out.write("# Locations are the cell origins in um; the clock leaf is the net on a spare flop's clock pin.\n")
        if args.mark_used:
            out.write("# A spare is used where a pin other than its clock is off its group's tie, or its output drives a net.\n")
            out.write("instance,master,group,kind,x_um,y_um,orient,clock_leaf,use\n")
        else:
            out.write("instance,master,group,kind,x_um,y_um,orient,clock_leaf\n")
        for group, name, master, kind, x, y, orient, clock, use in rows:
            line = f"{name},{master},{group},{kind},{x:.3f},{y:.3f},{orient},{clock}"
            out.write(line + (f",{use}" if args.mark_used else "") + "\n")
    used = sum(1 for row in rows if row[-1] == "used")
    print(f"spare_list: {len(rows)} cells in {len({row[0] for row in rows})} groups"
          + (f", {used} used" if args.mark_used else ""))


if __name__ == "__main__":
    main()
