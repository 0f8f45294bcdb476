#!/usr/bin/env python3
# ============================================================================
# eco_allowance.py  Bounds of an ECO's added cells and rerouted nets
# ============================================================================

import argparse
import collections
import math
import re

import netlist as nl


def read_lines(path):
    return [line.split() for line in open(path) if line.strip()]


def plain(name):
    return name.replace("\\", "")


def read_def(path, wanted):
    """Places of the wanted components, and each net's M1 and M2 shapes
    and vias as boxes, in DEF units."""
    places, shapes = {}, collections.defaultdict(list)
    section = None
    net = None
    layer = None
    last = None
    for raw in open(path):
        line = raw.strip()
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and plain(found[1]) in wanted:
                places[plain(found[1])] = (found[2], int(found[3]), int(found[4]))
        elif section == "nets":
            if line.startswith("- "):
                net = plain(line.split()[1])
                continue
            found = re.match(r"(?:\+ ROUTED|NEW) (\S+) (.*)$", line)
            if not found:
                continue
            layer = found[1]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", found[2])
            via = re.search(r"\)\s+(VIA\S*|\S*via\S*)", found[2])
            last = None
            boxes = []
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                last = (x, y)
            if len(points) == 1:
                boxes.append((last[0], last[1], last[0], last[1]))
            if layer in ("M1", "M2") or (via and re.match(r"VIA(12|23)", via[1])):
                shapes[net] += boxes
    return places, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-netlist", required=True, help="1.0 routed netlist")
    parser.add_argument("--release-def", required=True, help="1.0 routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="cells of the patch, name and master")
    parser.add_argument("--removed-fill", required=True, help="filler and decap cells taken out")
    parser.add_argument("--links", required=True, help="new scan links: flop, next flop, clock net")
    parser.add_argument("--touched", required=True, help="nets whose pins the patch changes")
    parser.add_argument("--crossing", nargs=2, metavar=("FROM", "TO"), action="append", default=[],
                        help="1.0 registers of a crossing like the new one")
    parser.add_argument("--ripup-pct", type=float, default=10)
    parser.add_argument("--min-buffers", type=int, default=1,
                        help="hold buffers allowed on each new link and crossing path at least")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    views = nl.read_lef(args.lef)
    site = min(view["size"][0] for view in views.values() if view["class"] == "CORE SPACER" and view["size"])
    cells = read_lines(args.cells)
    removed = read_lines(args.removed_fill)
    links = read_lines(args.links)
    touched = {plain(words[0]) for words in read_lines(args.touched)}

    # Sites of the taken-out runs that the new cells leave to the refill
    removed_width = sum(views[master]["size"][0] for name, master in removed)
    cell_width = sum(views[master]["size"][0] for name, master in cells)
    refill = math.floor((removed_width - cell_width) / site + 1e-6)
    if refill < 0:
        raise nl.ReadError("the new cells are wider than the fill taken out")

    # Hold buffers on 1.0 scan links, between two flops of one clock net
    design = nl.Netlist(args.release_netlist)

    def direction(master, pin, full):
        view = views.get(master)
        name = pin if view is not None and pin in view["pins"] else full
        if view is None or name not in view["pins"]:
            raise nl.ReadError(f"no LEF pin {master}/{full}")
        return "output" if view["pins"][name]["direction"] == "OUTPUT" else "input"

    drivers, loads = design.connectivity(direction)
    instances = {plain(name): instance for name, instance in design.instances.items()}

    def pin_net(instance, pin):
        return design.resolve(instance.pins[pin])

    def hold_chain(net):
        count = 0
        while net in drivers and drivers[net][0] != "port":
            inst = design.instances[drivers[net][0]]
            if not plain(inst.name).startswith("hold"):
                return count, inst
            count += 1
            net = pin_net(inst, "A")
        return count, None

    def register(name):
        found = [key for key in instances if key == name or key.startswith(name + "$_")]
        if len(found) != 1:
            raise nl.ReadError(f"{len(found)} 1.0 registers named {name}")
        return instances[found[0]]

    per_clock = collections.defaultdict(int)
    for instance in design.instances.values():
        if not instance.master.startswith("SDFH") or "SI" not in instance.pins:
            continue
        count, source = hold_chain(pin_net(instance, "SI"))
        if source is not None and "CLK" in source.pins and pin_net(source, "CLK") == pin_net(instance, "CLK"):
            clock = plain(pin_net(instance, "CLK"))
            per_clock[clock] = max(per_clock[clock], count)

    link_rows = []
    link_buffers = 0
    for flop, following, clock in links:
        most = max(per_clock.get(plain(clock), 0), args.min_buffers)
        # Into the new flop and out of it
        link_rows.append((plain(flop), plain(following), plain(clock), most))
        link_buffers += 2 * most

    # Hold buffers on 1.0 paths of the crossing between the clocks
    crossing_buffers = 0
    crossing_rows = []
    for source_name, sink_name in args.crossing:
        source, sink = register(source_name), register(sink_name)
        forward = set()
        frontier = [pin_net(source, "QN")]
        while frontier:
            net = frontier.pop()
            if net in forward:
                continue
            forward.add(net)
            for inst_name, pin in loads.get(net, []):
                if inst_name == "port":
                    continue
                inst = design.instances[inst_name]
                if inst.master.startswith(("SDFH", "DFF", "ICG", "fakeram")):
                    continue
                for out_pin, out_net in inst.pins.items():
                    if out_net is not None and direction(inst.master, out_pin, out_pin) == "output":
                        frontier.append(design.resolve(out_net))
        found = 0
        seen = set()
        frontier = [pin_net(sink, "D")]
        while frontier:
            net = frontier.pop()
            if net in seen or net not in forward:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst = design.instances[driver[0]]
            if plain(inst.name).startswith("hold"):
                found += 1
            for in_pin, in_net in inst.pins.items():
                if in_net is not None and direction(inst.master, in_pin, in_pin) == "input":
                    frontier.append(design.resolve(in_net))
        crossing_rows.append((source_name, sink_name, found))
        crossing_buffers = max(crossing_buffers, found, args.min_buffers)

    # Nets of the 1.0 layout with M1 or M2 wires or their vias over the
    # sites taken out, beyond the nets that the patch touches
    places, shapes = read_def(args.release_def, {plain(name) for name, master in removed})
    if len(places) != len(removed):
        raise nl.ReadError(f"{len(removed) - len(places)} taken-out cells are not in {args.release_def}")
    units = 1000
    boxes = []
    for name, (master, x, y) in places.items():
        width, height = views[master]["size"]
        boxes.append((x, y, x + round(width * units), y + round(height * units)))
    over = set()
    for net, net_boxes in shapes.items():
        for x0, y0, x1, y1 in net_boxes:
            if any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in boxes):
                over.add(net)
                break
    over_untouched = sorted(over - touched)
    margin = math.ceil(args.ripup_pct / 100 * (len(touched) + len(over_untouched)))

    cells_bound = len(cells) + link_buffers + crossing_buffers + refill
    nets_bound = len(touched) + len(over_untouched) + margin

    with open(args.report, "w") as report:
        report.write("# generated by scripts/eco_allowance.py from the patch stage and the 1.0 layout\n")
        report.write(f"patch_cells              {len(cells)}\n")
        for flop, following, clock, most in link_rows:
            report.write(f"scan_link_hold_buffers   {2 * most:4d}  {flop} ahead of {following} on {clock}\n")
        report.write(f"# links and crossings allow the 1.0 layout's most hold buffers on a like path, at least {args.min_buffers}\n")
        for source_name, sink_name, found in crossing_rows:
            report.write(f"crossing_hold_buffers    {found:4d}  {source_name} to {sink_name} in 1.0\n")
        report.write(f"refill_sites             {refill}\n")
        report.write(f"cells_added_bound        {cells_bound}\n")
        report.write(f"nets_touched             {len(touched)}\n")
        report.write(f"nets_over_taken_sites    {len(over_untouched)}\n")
        report.write(f"ripup_margin             {margin}  ({args.ripup_pct:g}% of the two above)\n")
        report.write(f"nets_rerouted_bound      {nets_bound}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
