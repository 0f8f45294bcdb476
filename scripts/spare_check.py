#!/usr/bin/env python3
# ============================================================================
# spare_check.py  Reach, spread and ties of the spare cell groups
# ============================================================================

import argparse
import collections

import numpy

import netlist as nl
from results import Results
from spares import (POOL_UNITS, SPARE_NAME, PoolSettings, functional_flops, load_layout, overlaps,
                    read_plan, unit_of)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a layout against their plan")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--key", default="rse_spare_pool")
    parser.add_argument("--result", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results(args.result)
    try:
        settings = PoolSettings(args.settings)
        planned, keepouts = read_plan(args.plan)
        design, masters = load_layout(args.def_file, args.lef)
        views = nl.read_lef(args.lef)
    except (OSError, KeyError, ValueError, nl.ReadError) as error:
        results.cannot_run(args.key, str(error))
    if not planned:
        results.cannot_run(args.key, f"no groups in {args.plan}")
    row_height = 0.27

    # Groups by name
    groups = collections.defaultdict(dict)
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match[1])][match[2]] = (name, component)
    faults = []
    expected = set(settings.cells)
    for number in sorted({group["number"] for group in planned} - set(groups)):
        faults.append(f"group {number} is missing")
    for number in sorted(set(groups) - {group["number"] for group in planned}):
        faults.append(f"group {number} is not in the plan")

    # Members, places, rows and ties of each group
    nets_of = collections.defaultdict(dict)
    for net, members in design.nets.items():
        for instance, pin in members:
            nets_of[instance][pin] = net
    clock_pins = collections.Counter()
    for net, members in design.nets.items():
        clock_pins[net] = sum(1 for instance, pin in members if pin == "CLK" and not SPARE_NAME.match(instance))

    centres, boxes, spans, area, count = {}, {}, {}, 0.0, 0
    used = collections.defaultdict(list)
    for number, members in sorted(groups.items()):
        kinds = set(members)
        if kinds != expected:
            faults.append(f"group {number}: kinds {sorted(kinds ^ expected)} differ from the settings")
        x0 = y0 = float("inf")
        x1 = y1 = float("-inf")
        rows = set()
        for kind, (name, component) in members.items():
            master = component["master"]
            if kind in settings.cells and master != settings.cells[kind]:
                faults.append(f"{name} is {master}, not {settings.cells[kind]}")
            if component["status"] not in ("FIRM", "FIXED", "LOCKED"):
                faults.append(f"{name} is {component['status']}, not FIRM")
            width, height = masters[master]["size"]
            x, y = component["at"]
            x0, y0, x1, y1 = min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height)
            rows.add(round(y / row_height))
            area += width * height
            count += 1
        centres[number] = ((x0 + x1) / 2, (y0 + y1) / 2)
        boxes[number] = (x0, y0, x1, y1)
        spans[number] = len(rows)
        if len(rows) > settings.max_rows:
            faults.append(f"group {number} spans {len(rows)} rows")
        for keep in keepouts:
            if overlaps(boxes[number], keep[1:]):
                faults.append(f"group {number} overlaps {keep[0]}")

        # Unused cells: inputs on the group's tie and outputs open. Used
        # cells: an input off the tie and an output that drives a net. The
        # flop's clock is on a leaf of the tree either way.
        tie = members.get("tielo", (None,))[0]
        tie_net = nets_of.get(tie, {}).get("L")
        if tie_net is None:
            faults.append(f"group {number} has no tie net")
            continue
        for kind, (name, component) in members.items():
            if kind == "tielo":
                continue
            inputs, outputs = {}, {}
            for pin, view in views[component["master"]]["pins"].items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                net = nets_of.get(name, {}).get(pin)
                if kind == "flop" and pin == "CLK":
                    if net is None or net == tie_net or not clock_pins[net]:
                        faults.append(f"{name}/CLK is on no leaf that clocks a flop of the design")
                elif view["direction"] == "INPUT":
                    inputs[pin] = net
                else:
                    outputs[pin] = net
            off = sorted(pin for pin, net in inputs.items() if net != tie_net)
            driving = sorted(pin for pin, net in outputs.items() if net is not None and len(design.nets[net]) > 1)
            if not off and not driving:
                continue
            used[kind].append(number)
            if not driving:
                faults.append(f"{name} is half used: {'/'.join(off)} off the tie, its output drives nothing")
            elif not off:
                faults.append(f"{name} drives {outputs[driving[0]]} with every input on the tie")
            # A used gate may keep an input on the tie as a constant 0,
            # but a used flop takes its data, scan input and enable
            held = [pin for pin in ("D", "SI", "SE") if kind == "flop" and pin not in off]
            if driving and held:
                faults.append(f"{name} is used with {'/'.join(held)} on the tie")
            for pin in off:
                if inputs[pin] is None:
                    faults.append(f"{name}/{pin} is on no net")

    # Reach from every flop of the design
    names, flops, units = functional_flops(design)
    if not len(names):
        results.cannot_run(args.key, f"no flops in {args.def_file}")
    numbers = sorted(centres)
    points = numpy.array([centres[number] for number in numbers]) if numbers else numpy.zeros((0, 2))
    # Sides of the rule: the lanes, each finer unit that the settings
    # give a reach of its own, and the rest
    finer = [unit for unit in settings.reach if unit not in ("lanes", "other")]
    sides = ["lanes", *finer, "other"]
    limits = {side: settings.reach[side] for side in sides}
    labels = {"registers": "register file"}
    worst = {side: (0.0, "") for side in sides}
    over = collections.Counter()
    for index, name in enumerate(names):
        distance = numpy.abs(points[:, 0] - flops[index, 0]) + numpy.abs(points[:, 1] - flops[index, 1])
        nearest = float(distance.min()) if len(distance) else float("inf")
        if units[index] == "lanes":
            side = "lanes"
        elif unit_of(name) in finer:
            side = unit_of(name)
        else:
            side = "other"
        if nearest > worst[side][0]:
            worst[side] = (nearest, name)
        if nearest > settings.reach_of_flop(name):
            over[side] += 1

    # Groups of each unit: the unit of most flops within the lanes' reach
    unit_index = numpy.array([POOL_UNITS.index(unit) for unit in units])
    per_unit = collections.Counter()
    unit_of_group = {}
    for number, (x, y) in centres.items():
        inside = numpy.abs(flops[:, 0] - x) + numpy.abs(flops[:, 1] - y) <= settings.reach["lanes"]
        counts = numpy.bincount(unit_index[inside], minlength=len(POOL_UNITS))
        unit_of_group[number] = POOL_UNITS[int(counts.argmax())]
        per_unit[unit_of_group[number]] += 1

    # Pool left: cells still on their ties, by unit, and the reach of
    # each kind from the groups that still hold it unused
    taken = {(number, kind) for kind, numbers in used.items() for number in numbers}
    left = {unit: collections.Counter() for unit in POOL_UNITS}
    for number, members in groups.items():
        unit = unit_of_group[number]
        left[unit]["groups"] += 1
        left[unit]["whole"] += not any((number, kind) in taken for kind in members)
        for kind in members:
            if kind != "tielo" and (number, kind) not in taken:
                left[unit]["cells"] += 1
                left[unit]["flops"] += kind == "flop"
    lanes = numpy.array([unit == "lanes" for unit in units])
    reach_left = {}
    for kind in sorted(expected - {"tielo"}):
        holding = [centres[number] for number in numbers if kind in groups[number] and (number, kind) not in taken]
        if not holding:
            reach_left[kind] = (float("inf"), float("inf"))
            continue
        points_left = numpy.array(holding)
        nearest = numpy.min(numpy.abs(flops[:, None, 0] - points_left[None, :, 0])
                            + numpy.abs(flops[:, None, 1] - points_left[None, :, 1]), axis=1)
        reach_left[kind] = (float(nearest[lanes].max(initial=0.0)), float(nearest[~lanes].max(initial=0.0)))

    with open(args.report, "w") as report:
        report.write(f"layout {args.def_file}, plan {args.plan}\n\n")
        report.write(f"groups {len(groups)} of {len(planned)} planned, {count} cells, {area:.1f} um2\n")
        for side in sides:
            distance, name = worst[side]
            report.write(f"largest flop to group distance, {labels.get(side, side):13s} {distance:6.2f} um (limit {limits[side]:g}), {name}\n")
        report.write(f"row spans: {dict(sorted(collections.Counter(spans.values()).items()))}\n\n")
        report.write("groups by unit\n")
        for unit in POOL_UNITS:
            report.write(f"  {unit:28s} {per_unit[unit]:4d}\n")
        report.write(f"\nused cells {len(taken)}\n")
        for kind, numbers_used in sorted(used.items()):
            report.write(f"  {kind:8s} {len(numbers_used):3d}   groups {' '.join(str(n) for n in sorted(numbers_used))}\n")
        report.write(f"\n{'pool left by unit':30s} {'groups':>6s} {'whole':>6s} {'cells':>6s} {'flops':>6s}\n")
        for unit in POOL_UNITS:
            counts = left[unit]
            report.write(f"  {unit:28s} {counts['groups']:6d} {counts['whole']:6d} {counts['cells']:6d} {counts['flops']:6d}\n")
        report.write(f"\n{'reach of the unused cells, um':30s} {'lanes':>6s} {'other':>6s}\n")
        for kind, (lane_reach, other_reach) in reach_left.items():
            report.write(f"  {kind:28s} {lane_reach:6.2f} {other_reach:6.2f}\n")
        report.write("\ngroup  centre_x  centre_y  rows  unit\n")
        for number in numbers:
            x, y = centres[number]
            report.write(f"{number:5d} {x:9.3f} {y:9.3f} {spans[number]:5d}  {unit_of_group[number]}\n")
        if faults:
            report.write("\nfaults\n")
            for fault in faults:
                report.write(f"  {fault}\n")

    for unit in POOL_UNITS:
        if per_unit[unit] < 2:
            faults.append(f"{unit} holds {per_unit[unit]} groups")
    for side in sides:
        if over[side]:
            faults.append(f"{over[side]} flops ({side}) beyond reach, worst {worst[side][0]:.2f} um at {worst[side][1]}")
    reach_text = "".join(f", {worst[side][0]:.2f} um in the {labels.get(side, side)} (limit {limits[side]:g})" for side in finer)
    text = (f"{len(groups)} groups, {count} cells, {area:.1f} um2; farthest flop {worst['lanes'][0]:.2f} um "
            f"in the lanes (limit {limits['lanes']:g}){reach_text}, {worst['other'][0]:.2f} um elsewhere "
            f"(limit {limits['other']:g}); at least {min(per_unit[unit] for unit in POOL_UNITS)} groups "
            f"a unit; at most {max(spans.values()) if spans else 0} rows a group")
    if faults:
        text += f"; {len(faults)} faults, first: {faults[0]}"
    results.judge(args.key, not faults, text)
    worst_lanes = max(reach_left.items(), key=lambda item: item[1][0])
    worst_other = max(reach_left.items(), key=lambda item: item[1][1])
    results.note(f"{args.key}_left",
                 f"{len(taken)} cells used"
                 + (f" ({', '.join(f'{kind} {len(numbers_used)}' for kind, numbers_used in sorted(used.items()))})"
                    if taken else "")
                 + f"; {sum(counts['cells'] for counts in left.values())} cells and "
                 f"{sum(counts['flops'] for counts in left.values())} flops left, "
                 f"at least {min(left[unit]['whole'] for unit in POOL_UNITS)} whole groups a unit; farthest flop to "
                 f"an unused cell of its kind {worst_lanes[1][0]:.2f} um in the lanes ({worst_lanes[0]}), "
                 f"{worst_other[1][1]:.2f} um elsewhere ({worst_other[0]})")
    results.close()


if __name__ == "__main__":
    main()
