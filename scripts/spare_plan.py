#!/usr/bin/env python3
# ============================================================================
# spare_plan.py  Spare cell group points from the flops' reach
# ============================================================================

import argparse
import sys

import numpy

from spares import (POOL_UNITS, PoolSettings, functional_flops, grow, load_layout, macro_boxes, overlaps,
                    port_regions)
from check_floorplan import read_settings, tcl_list

ROW = 0.27
SITE = 0.054


def empty_corner(design, masters, core, macros):
    """Box from the core's south-west corner up to the lowest cell west of the first operand column."""
    columns = sorted(box["box"][0] for box in macros if box["box"][1] <= core[1] + 2.0)
    east = columns[0] - 2.0 if columns else core[2]
    lowest = core[3]
    for name, component in design.components.items():
        view = masters.get(component["master"])
        if view is None or component["at"] is None or view["class"].startswith("BLOCK"):
            continue
        if view["class"] in ("CORE WELLTAP", "CORE SPACER") or component["master"].startswith("TAPCELL"):
            continue
        x, y = component["at"]
        if x < east:
            lowest = min(lowest, y)
    return ("southwest_corner", core[0], core[1], east, lowest)


def candidate_points(design, core, keepouts, size):
    """Row boundaries on a grid where a group of two rows fits clear of every keep-out."""
    width, height = size
    rows = {}
    for x0, y, x1 in design.rows:
        rows.setdefault(round(y, 3), []).append((x0, x1))
    points = []
    for y, spans in sorted(rows.items()):
        upper = rows.get(round(y + ROW, 3))
        if not upper:
            continue
        boundary = y + ROW
        for x0, x1 in spans:
            x = x0 + width / 2
            while x + width / 2 <= x1:
                box = (x - width / 2, boundary - height / 2, x + width / 2, boundary + height / 2)
                inside = any(u0 <= box[0] and box[2] <= u1 for u0, u1 in upper)
                if inside and not any(overlaps(box, keep[1:]) for keep in keepouts) \
                        and core[0] <= box[0] and box[2] <= core[2]:
                    points.append((x, boundary))
                x += 10 * SITE
    return numpy.array(points)


def main():
    parser = argparse.ArgumentParser(description="Plan the spare cell groups of a placed layout")
    parser.add_argument("def_file", help="placed DEF without spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--margin", type=float, default=1.5,
                        help="um of the reach held back for legalisation and later moves")
    parser.add_argument("--source", required=True, help="words naming the layout in the file's header")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = PoolSettings(args.settings)
    values = read_settings(args.settings)
    core = [float(value) for value in tcl_list(values["core_area"])]
    design, masters = load_layout(args.def_file, args.lef)
    names, flops, units = functional_flops(design)
    if not len(names):
        sys.exit(f"spare_plan: no flops in {args.def_file}")

    # Group footprint: the cells in two rows of about equal length
    widths = [masters[master]["size"][0] for master in settings.cells.values()]
    size = (sum(widths) / 2 + 0.4, 2 * ROW)

    # Keep-outs: macros with their halo, pin edges, port regions, the empty corner
    macros = macro_boxes(design, masters)
    keepouts = []
    for macro in macros:
        keepouts.append((f"macro_{macro['name']}", *grow(macro["box"], settings.macro_halo)))
        x0, y0, x1, y1 = macro["box"]
        edge = (macro["pin_x"], y0, macro["pin_x"], y1)
        keepouts.append((f"pin_edge_{macro['name']}", *grow(edge, settings.clearance)))
    for region in port_regions(design, core, settings.port_depth):
        keepouts.append((region[0], *grow(region[1:], settings.clearance)))
    keepouts.append(empty_corner(design, masters, core, macros))

    points = candidate_points(design, core, keepouts, size)
    full = numpy.array([settings.reach_of_flop(name) for name in names])
    unit_index = numpy.array([POOL_UNITS.index(unit) for unit in units])

    # Flops that no allowed point reaches with the margin are planned at
    # their full reach, and any out of that reach stop the plan
    def pairs_within(radius):
        pair_points, pair_flops = [], []
        for start in range(0, len(points), 1024):
            block = points[start:start + 1024]
            distance = numpy.abs(block[:, None, 0] - flops[None, :, 0]) + numpy.abs(block[:, None, 1] - flops[None, :, 1])
            rows, columns = numpy.nonzero(distance <= radius[None, :])
            pair_points.append(rows + start)
            pair_flops.append(columns)
        return numpy.concatenate(pair_points), numpy.concatenate(pair_flops)

    radius = full - args.margin
    pair_points, pair_flops = pairs_within(radius)
    reachable = numpy.zeros(len(names), dtype=bool)
    reachable[pair_flops] = True
    tight = numpy.flatnonzero(~reachable)
    if len(tight):
        radius[tight] = full[tight]
        pair_points, pair_flops = pairs_within(radius)
        reachable[pair_flops] = True
    if not reachable.all():
        left = [names[i] for i in numpy.flatnonzero(~reachable)[:5]]
        sys.exit(f"spare_plan: {(~reachable).sum()} flops out of reach of every allowed point, such as {left}")

    def covered_by(point):
        return numpy.abs(flops[:, 0] - point[0]) + numpy.abs(flops[:, 1] - point[1]) <= radius

    # Points whose group would overlap a chosen one, where the settings
    # ask for space between groups
    free = numpy.ones(len(points), dtype=bool)

    def take(pick):
        if settings.group_gap is None:
            return
        near_x = numpy.abs(points[:, 0] - points[pick][0]) < size[0] + settings.group_gap
        near_y = numpy.abs(points[:, 1] - points[pick][1]) < size[1] + settings.group_gap
        free[near_x & near_y] = False

    # Greedy cover: each pick covers the most flops still out of reach
    uncovered = numpy.ones(len(names), dtype=bool)
    chosen = []
    while uncovered.any():
        counts = numpy.bincount(pair_points[uncovered[pair_flops]], minlength=len(points))
        counts[~free] = 0
        best = int(counts.argmax())
        if not counts[best]:
            left = [names[i] for i in numpy.flatnonzero(uncovered)[:5]]
            sys.exit(f"spare_plan: {uncovered.sum()} flops out of reach of every point clear of the groups, such as {left}")
        chosen.append(best)
        take(best)
        uncovered &= ~covered_by(points[best])

    # Groups that others make redundant go, the last picked first
    for pick in list(reversed(chosen)):
        reach = numpy.zeros(len(names), dtype=bool)
        for other in chosen:
            if other != pick:
                reach |= covered_by(points[other])
        if reach.all():
            chosen.remove(pick)

    # Every unit holds at least two groups, a group being counted for the
    # unit of most flops within the lanes' reach of it. A group counts here only where that
    # unit has half as many flops again as the next, so that the flops'
    # moves in legalisation cannot hand it to another unit.
    def unit_counts(point):
        inside = numpy.abs(flops[:, 0] - point[0]) + numpy.abs(flops[:, 1] - point[1]) <= settings.reach["lanes"]
        return numpy.bincount(unit_index[inside], minlength=len(POOL_UNITS))

    def group_unit(point):
        return int(unit_counts(point).argmax())

    def firm_unit(point):
        counts = numpy.sort(unit_counts(point))
        return group_unit(point) if counts[-1] >= 1.5 * counts[-2] else -1

    added = 0
    for unit in range(len(POOL_UNITS)):
        while sum(firm_unit(points[pick]) == unit for pick in chosen) < 2:
            best, best_count = None, -1
            for index, point in enumerate(points):
                if index in chosen or not free[index] or firm_unit(point) != unit:
                    continue
                count = int((covered_by(point) & (unit_index == unit)).sum())
                if count > best_count:
                    best, best_count = index, count
            if best is None:
                sys.exit(f"spare_plan: no allowed point serves the unit {POOL_UNITS[unit]}")
            chosen.append(best)
            take(best)
            added += 1

    # Order from south-west to north-east, row by row of 20 um
    picks = sorted(chosen, key=lambda pick: (round(points[pick][1] // 20), points[pick][0]))
    area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master in settings.cells.values())
    with open(args.output, "w") as out:
        out.write("# " + "-" * 66 + "\n")
        out.write("# spare_plan.tcl  Points of the spare cell groups\n")
        out.write("# " + "-" * 66 + "\n\n")
        out.write(f"# Generated by scripts/spare_plan.py (make spare-plan) from {args.source}.\n")
        out.write(f"# {len(picks)} groups of {len(settings.cells)} cells, {len(picks) * area:.1f} um2. Every flop is\n")
        reaches = [f"{reach - args.margin:g} um in the {unit}" for unit, reach in settings.reach.items() if unit != "other"]
        out.write(f"# planned within its reach less {args.margin:g} um: {', '.join(reaches)}, "
                  f"{settings.reach['other'] - args.margin:g} um elsewhere.\n")
        out.write(f"# {len(tight)} flops could be planned only at their full reach.\n")
        out.write(f"# {added} groups were added so that every unit holds two.\n\n")
        out.write("# Areas that no group may overlap, in um\n")
        out.write("set spare_keepouts {\n")
        for name, x0, y0, x1, y1 in keepouts:
            out.write(f"    {name:28s} {x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f}\n")
        out.write("}\n\n")
        out.write("# Group centres on a row boundary, in um, and the unit each serves\n")
        out.write("set spare_groups {\n")
        for number, pick in enumerate(picks, start=1):
            x, y = points[pick]
            out.write(f"    {number:3d} {x:8.3f} {y:8.3f}  {{{POOL_UNITS[group_unit(points[pick])]}}}\n")
        out.write("}\n")

    counts = {unit: sum(group_unit(points[pick]) == POOL_UNITS.index(unit) for pick in picks) for unit in POOL_UNITS}
    print(f"spare_plan: {len(picks)} groups, {len(picks) * area:.1f} um2, {len(points)} allowed points")
    for unit in POOL_UNITS:
        print(f"  {unit:28s} {counts[unit]:4d} groups")


if __name__ == "__main__":
    main()
