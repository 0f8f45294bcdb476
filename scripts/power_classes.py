#!/usr/bin/env python3
# ============================================================================
# power_classes.py  Power by cell class and kind, against report_power
# ============================================================================

import argparse
import collections
import csv
import json
import math
import re
import sys

import netlist as nl
import power_breakdown as breakdown
import power_summary as summary

KINDS = ["switching", "internal", "leakage"]
DELAY_MASTER = re.compile(r"HB\d+xp67_ASAP7_75t_\w+$")

# Display names of the power summary's units
UNIT_LABELS = {"registers": "register file, shadows", "top": "top glue"}

CLOCK_ROWS = ["tree buffers and inverters", "clock gates", "clock port nets"]
TAIL_ROWS = ["hold buffers", "other repair buffers"]
PORT_ROWS = ("clock port nets", "input port nets")

# Groups of report_power's table and the classes that make them up
GROUPS = {"Clock": ("clock",), "Sequential": ("registers",), "Combinational": ("logic", "tail"),
          "Macro": ("macros",)}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Power tool's files
# ----------------------------------------------------------------------------

NUMBER = r"([-+]?\d+\.\d+e[-+]\d+)"
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([\d.]+)%$")
SHARE_ROW = re.compile(r"^\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%$")
HEADINGS = [re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
            re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$")]


def read_report(path):
    """Groups and total of report_power's table. Every line must be one
    of the table's own."""
    groups = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    headings = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        if headings < len(HEADINGS) and HEADINGS[headings].match(line):
            headings += 1
            continue
        found = GROUP_ROW.match(line)
        if found:
            if found[1] in groups:
                raise ParseError(f"{path}:{number}: group {found[1]} twice")
            groups[found[1]] = {"internal": float(found[2]), "switching": float(found[3]),
                                "leakage": float(found[4]), "total": float(found[5])}
            continue
        if SHARE_ROW.match(line) and "Total" in groups:
            continue
        raise ParseError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if headings != len(HEADINGS) or "Total" not in groups:
        raise ParseError(f"{path}: no report_power table")
    return groups


def read_instances(path):
    text = open(path).read()
    # The power tool escapes bus brackets in names, which JSON does not allow
    text = re.sub(r'\\(?![\\"/bfnrtu])', "", text)
    try:
        entries = json.loads(text)
    except json.JSONDecodeError as error:
        raise ParseError(f"{path}: {error}")
    if not isinstance(entries, list) or not entries:
        raise ParseError(f"{path}: no list of instances")
    found = {}
    for index, entry in enumerate(entries):
        if not isinstance(entry, dict) or set(entry) != {"name", *KINDS, "total"}:
            raise ParseError(f"{path}: entry {index} is not an instance's power: {str(entry)[:80]}")
        if not all(isinstance(entry[key], (int, float)) for key in KINDS + ["total"]):
            raise ParseError(f"{path}: entry {entry['name']} holds a value that is no number")
        if entry["name"] in found:
            raise ParseError(f"{path}: {entry['name']} twice")
        found[entry["name"]] = entry
    return found


def read_ports(path):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["port", "capacitance_ff", "density_per_s", "switching_w"]:
        raise ParseError(f"{path}: not a table of port nets")
    ports = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != 4:
                raise ValueError
            ports[row[0]] = float(row[3])
        except ValueError:
            raise ParseError(f"{path}:{number}: unparsed line: {' '.join(row)[:80]}")
    return ports


def read_netlist(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[-1] != "endmodule":
        raise nl.ReadError(f"{path}: does not close with endmodule, so it may be cut short")
    return nl.Netlist(path)


# Half a unit in the last of the three digits the power tool prints
def rounding(value):
    return 0.0 if value == 0 else 0.5 * 10 ** (math.floor(math.log10(abs(value))) - 2)


def mw(watts):
    return f"{1e3 * watts:11.3f}"


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(design, views, kinds, served, unit_of_logic):
    """Class of each instance: (group, row)."""
    classes = {}
    for name, instance in design.instances.items():
        view = views[instance.master]
        if nl.is_block(view):
            classes[name] = ("macros", "SRAM macros")
            continue
        if nl.is_physical(view):
            classes[name] = ("physical", "fill, tap and decap cells")
            continue
        kind = kinds.get(instance.master, {}).get("kind")
        if kind is None:
            raise nl.ReadError(f"cannot classify {name}: no Liberty cell {instance.master}")
        if name in served:
            classes[name] = ("clock", "clock gates" if kind == "gate" else "tree buffers and inverters")
        elif breakdown.HOLD.match(name) or DELAY_MASTER.match(instance.master):
            classes[name] = ("tail", "hold buffers")
        elif breakdown.REPAIR.match(name):
            classes[name] = ("tail", "other repair buffers")
        elif kind in ("flop", "latch"):
            classes[name] = ("registers", "flops and latches")
        elif kind in ("logic", "buffer", "inverter"):
            unit = unit_of_logic(name)
            classes[name] = ("logic", UNIT_LABELS.get(unit, unit))
        else:
            raise nl.ReadError(f"cannot classify {name}: a {kind} off the clock network")
    return classes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power by cell class and kind, against report_power")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "PREFIX"), required=True,
                        help="a run's name and the prefix of its power reports")
    parser.add_argument("--full", help="full-load run (the first one if not given)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--lane-unit", default="lanes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = [name for name, _ in args.run]
    full = args.full or names[0]
    if full not in names:
        sys.exit(f"power_classes: no run named {full}")
    try:
        design = read_netlist(args.netlist)
        views = nl.read_lef(args.lef)
        kinds = nl.read_liberty_kinds(args.liberty)
        for name, instance in design.instances.items():
            if instance.master not in views:
                raise nl.ReadError(f"cannot classify {name}: no LEF view of {instance.master}")
        _, loads = summary.connectivity(design, views)
        own_unit = summary.cell_unit(design, kinds, loads)
        served = summary.clock_network(design, kinds, loads, args.clocks, own_unit)
        runs = {name: {"instances": read_instances(prefix + ".instances.json"),
                       "ports": read_ports(prefix + ".ports.tsv"),
                       "report": read_report(prefix + ".report.txt"),
                       "window": summary.read_window(prefix + ".window.txt")} for name, prefix in args.run}

        # Units as the power summary takes them, for logic and for the lane share
        def unit(name):
            if name in served:
                return next(iter(served[name])) if len(served[name]) == 1 else "clock, shared"
            return own_unit(name)

        summary_unit = summary.load_units(design, kinds, loads, unit)
        classes = classify(design, views, kinds, served, summary_unit)
    except (OSError, ValueError, KeyError, IndexError, nl.ReadError, ParseError) as error:
        sys.exit(f"power_classes: {error}")

    # Tables by run
    tables, checks, figures = {}, {}, {}
    for run, data in runs.items():
        instances, ports, report = data["instances"], data["ports"], data["report"]
        missing = [name for name in classes if name not in instances]
        if missing:
            sys.exit(f"power_classes: {run}: no power for {len(missing)} instances, e.g. {missing[0]}")
        unknown = [name for name in instances if name not in classes]
        if unknown:
            sys.exit(f"power_classes: {run}: {len(unknown)} instances not in the netlist, e.g. {unknown[0]}")

        table = tables[run] = collections.defaultdict(collections.Counter)
        tolerance = collections.Counter()
        group_tolerance = collections.defaultdict(collections.Counter)
        by_unit = collections.Counter()
        for name, (group, row) in classes.items():
            power = instances[name]
            parts = sum(power[kind] for kind in KINDS)
            if abs(parts - power["total"]) > rounding(power["total"]) + sum(rounding(power[kind]) for kind in KINDS):
                sys.exit(f"power_classes: {run}: {name}: parts add up to {parts:.3e} W, not {power['total']:.3e} W")
            for kind in KINDS:
                table[(group, row)][kind] += power[kind]
                tolerance[kind] += rounding(power[kind])
                group_tolerance[group][kind] += rounding(power[kind])
            if group == "physical" and power["total"] != 0:
                sys.exit(f"power_classes: {run}: physical cell {name} has power")
            if group != "macros" and group != "physical":
                by_unit[summary_unit(name)] += power["total"]
        for port, watts in ports.items():
            row = ("clock", "clock port nets") if port in args.clocks else ("logic", "input port nets")
            table[row]["switching"] += watts
            by_unit["clock, shared" if port in args.clocks else "input ports"] += watts

        # Cells against report_power's total and groups, kind by kind
        def cells_of(groups):
            found = collections.Counter()
            for (group, row), counter in table.items():
                if group in groups and row not in PORT_ROWS:
                    found.update(counter)
            return found

        every_group = {group for group, _ in classes.values()}
        compared = [("Total", every_group)] + [(label, set(groups)) for label, groups in GROUPS.items()]
        for label, groups in compared:
            if label not in report:
                sys.exit(f"power_classes: {run}: report_power has no group {label}")
            cells = cells_of(groups)
            for kind in KINDS:
                allowed = sum(group_tolerance[group][kind] for group in groups) + rounding(report[label][kind])
                if abs(cells[kind] - report[label][kind]) > allowed:
                    sys.exit(f"power_classes: {run}: {kind} of the classes of {label} adds up to "
                             f"{1e3 * cells[kind]:.3f} mW, report_power gives {1e3 * report[label][kind]:.3f} mW")
                checks[(run, label, kind)] = (cells[kind], report[label][kind], allowed)
        own = sum(by_unit.values())
        figures[run] = {"own": own, "lanes": by_unit[args.lane_unit]}

    # Row order: classes by group, logic by power at full load
    def total_of(run, row):
        return sum(tables[run][row][kind] for kind in KINDS)

    every = set().union(*(tables[run] for run in names))
    logic = sorted((row for row in every if row[0] == "logic" and row[1] != "input port nets"),
                   key=lambda row: (-total_of(full, row), row))
    layout = [("Clock network", [("clock", row) for row in CLOCK_ROWS]),
              ("Flops and latches", [("registers", "flops and latches")]),
              ("Combinational logic by unit", logic + [("logic", "input port nets")]),
              ("Repair", [("tail", row) for row in TAIL_ROWS])]

    lines = [f"Power at TT in mW by cell class and kind, from the power tool's per-instance report "
             f"({summary.ESTIMATE}).",
             "The power tool gives internal power per instance, not per pin, so the flops' row holds their",
             "whole internal power: the clock pin's share with the data and output toggles included.",
             "Each cell's switching power is that of the net it drives, so the clock nets count with the tree",
             "buffers and gates that drive them, and the nets of the clock ports on their own row. Clock",
             "cells are those that the clock ports reach through buffers, inverters and gates. Logic cells",
             "named outside every unit, port buffers and tie cells included, count with the unit they drive.",
             "Hold buffers are named hold<N> or are delay cells (HB*xp67); other repair buffers carry the",
             "names that design and timing repair give (rebuffer, split, remap, load_slew and the like).",
             "The row 'All instances' must match report_power's total within the rounding of its figures.",
             f"netlist {args.netlist}", ""]
    for run in names:
        window = runs[run]["window"]
        lines.append(f"{run:10s} {window['run']}, {window['from_ns']} to {window['to_ns']} ns")

    def row_line(label, counter, indent="  "):
        return f"{indent}{label:{36 - len(indent)}s}" + "".join(mw(counter[kind]) for kind in KINDS) \
            + mw(sum(counter[kind] for kind in KINDS))

    for run in names:
        table = tables[run]
        lines += ["", "", f"{run:36s}" + "".join(f"{kind:>11s}" for kind in KINDS) + f"{'total':>11s}"]
        own = collections.Counter()
        for heading, rows in layout:
            group = collections.Counter()
            if len(rows) > 1:
                lines.append(heading)
            for row in rows:
                group.update(table[row])
                if len(rows) > 1:
                    lines.append(row_line(row[1], table[row], "    "))
            lines.append(row_line("subtotal" if len(rows) > 1 else heading, group, "  " if len(rows) > 1 else ""))
            own.update(group)
        lines.append(row_line("Standard cells and port nets", own, ""))
        macros = table[("macros", "SRAM macros")]
        physical = table[("physical", "fill, tap and decap cells")]
        lines.append(row_line("SRAM macros", macros, ""))
        lines.append(row_line("Fill, tap and decap cells", physical, ""))
        ports = collections.Counter()
        ports.update(table[("clock", "clock port nets")])
        ports.update(table[("logic", "input port nets")])
        cells = collections.Counter(own)
        cells.update(macros)
        cells.update(physical)
        cells.subtract(ports)
        lines.append(row_line("All instances", cells, ""))
        report = runs[run]["report"]["Total"]
        lines.append(f"{'report_power total':36s}" + "".join(mw(report[kind]) for kind in KINDS) + mw(report["total"]))
        lines.append(f"{'  allowed for rounding':36s}" + "".join(mw(checks[(run, 'Total', kind)][2]) for kind in KINDS))

    # Power tool's groups
    lines += ["", "", "report_power's groups against the classes that make them up (cells alone, no port nets),",
              f"in {full}.", "",
              f"{'group':15s}{'classes':34s}" + "".join(f"{kind:>11s}" for kind in KINDS)]
    labels = {"clock": "clock network", "registers": "flops and latches", "logic": "logic", "tail": "repair",
              "macros": "SRAM macros"}
    for label, groups in GROUPS.items():
        lines.append(f"{label:15s}{', '.join(labels[group] for group in groups):34s}"
                     + "".join(mw(checks[(full, label, kind)][0]) for kind in KINDS))
        lines.append(f"{'':15s}{'report_power':34s}" + "".join(mw(checks[(full, label, kind)][1]) for kind in KINDS))

    # Figures of the power check
    lines += ["", "", "Totals as the power check counts them: each instance's total for the standard cells, and the",
              "port nets, with the macros left out. The lane share is the unit "
              f"'{args.lane_unit}' with its own clock", "branches over the total.", "",
              f"{'run':12s}{'total mW':>10s}{'of full':>9s}{'lanes mW':>10s}{'lane share':>12s}"]
    for run in names:
        figure = figures[run]
        lines.append(f"{run:12s}{1e3 * figure['own']:10.3f}{100.0 * figure['own'] / figures[full]['own']:8.1f}%"
                     f"{1e3 * figure['lanes']:10.3f}{100.0 * figure['lanes'] / figure['own']:11.1f}%")

    text = "\n".join(lines) + "\n"
    try:
        with open(args.report, "w") as handle:
            handle.write(text)
    except OSError as error:
        sys.exit(f"power_classes: {error}")
    print(text, end="")


if __name__ == "__main__":
    main()
