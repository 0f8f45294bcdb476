#!/usr/bin/env python3
# ============================================================================
# power_summary.py  Power by unit and workload, against the power budget
# ============================================================================

import argparse
import collections
import csv
import json
import re
import tomllib

import netlist as nl
from check_floorplan import read_settings, tcl_list
from results import Results

ESTIMATE = "estimate, resting on the SRAM views and models"
MACRO_ESTIMATE = "the specification's estimates for the drop analysis, not simulated"


def read_instances(path):
    text = open(path).read()
    # The power tool escapes bus brackets in names, which JSON does not allow
    text = re.sub(r'\\(?![\\"/bfnrtu])', "", text)
    return {entry["name"]: entry for entry in json.loads(text)}


def read_ports(path):
    with open(path) as handle:
        return {row["port"]: float(row["switching_w"]) for row in csv.DictReader(handle, delimiter="\t")}


def read_window(path):
    window = dict(re.findall(r"^(from_ns|to_ns|run)\s+(\S+)", open(path).read(), re.M))
    if not {"from_ns", "to_ns", "run"} <= window.keys():
        raise nl.ReadError(f"{path}: no run window")
    return window


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def connectivity(design, views):
    def direction(master, pin, full):
        view = views.get(master)
        found = view and (view["pins"].get(full) or view["pins"].get(pin))
        if not found:
            raise nl.ReadError(f"no LEF pin {master}/{full}")
        return found["direction"].lower()
    return design.connectivity(direction)


SPARE_UNIT = "spare cells"
SINK = {"kind": "block", "clocks": [], "outputs": []}


def is_clock_cell(kind, pin):
    return kind["kind"] in ("gate", "buffer", "inverter") and (kind["kind"] != "gate" or pin in kind["clocks"])


def unit_label(units):
    return next(iter(units)) if len(units) == 1 else "clock, shared"


def clock_sinks(design, kinds, loads, clocks, unit_of=nl.unit_of):
    """Clock cells (gates, buffers, inverters reached from the clock
    ports) with the set of units of the registers and macros they clock."""
    served = {}

    def sinks_of(net, depth=0):
        units = set()
        if depth > 128:
            raise nl.ReadError(f"clock net {net} runs through more than 128 cells")
        for name, pin in loads.get(design.resolve(net), []):
            if name == "port":
                continue
            instance = design.instances[name]
            kind = kinds.get(instance.master, SINK)
            if is_clock_cell(kind, pin):
                if name not in served:
                    served[name] = set()
                    for output in kind["outputs"]:
                        served[name] |= sinks_of(instance.pins.get(output), depth + 1)
                units |= served[name]
            else:
                units.add(unit_of(name))
        return units

    for clock in clocks:
        if clock not in design.ports:
            raise nl.ReadError(f"no clock port {clock}")
        sinks_of(clock)
    return served


def without_spares(shared):
    """An unused spare flop on a unit's leaf leaves the leaf that unit's
    own: the leaf's gate stops the spare with the unit, and the spare's
    own power is counted with the spare cells."""
    return {name: units - {SPARE_UNIT} if len(units) > 1 and SPARE_UNIT in units else units
            for name, units in shared.items()}


def clock_network(design, kinds, loads, clocks, unit_of=nl.unit_of):
    return without_spares(clock_sinks(design, kinds, loads, clocks, unit_of))


def spare_reassigned(design, kinds, drivers, loads, shared, served, unit_of=nl.unit_of):
    """Clock cells whose unit the spare rule changes, those of them that
    clock a register or macro directly, and each spare flop below them
    that no clock gate of that unit stops."""
    def gates_above(name):
        found = []
        for _ in range(128):
            instance = design.instances[name]
            kind = kinds[instance.master]
            if kind["kind"] == "gate":
                found.append(name)
            pin = kind["clocks"][0] if kind["kind"] == "gate" else kind["inputs"][0]
            driver, _ = drivers.get(design.resolve(instance.pins.get(pin)), (None, None))
            if driver is None or driver == "port":
                return found
            name = driver
        raise nl.ReadError(f"clock path above {name} runs through more than 128 cells")

    def below(name, gates, found):
        instance = design.instances[name]
        direct = False
        for output in kinds[instance.master]["outputs"]:
            for load, pin in loads.get(design.resolve(instance.pins.get(output)), []):
                if load == "port":
                    continue
                kind = kinds.get(design.instances[load].master, SINK)
                if is_clock_cell(kind, pin):
                    below(load, gates + [load] if kind["kind"] == "gate" else gates, found)
                    continue
                direct = True
                if unit_of(load) == SPARE_UNIT:
                    found.append((load, gates))
        return direct

    moved = sorted(name for name in served if unit_label(served[name]) != unit_label(shared[name]))
    leaves = 0
    loose = []
    for name in moved:
        unit = unit_label(served[name])
        spares = []
        leaves += below(name, [], spares)
        above = gates_above(name)
        for spare, gates in spares:
            if not any(nl.unit_of(gate) == unit for gate in above + gates):
                loose.append((name, unit, spare))
    return moved, leaves, loose


def used_spares(design, kinds, loads):
    """Spare cells that took a function: those whose outputs reach a
    cell outside the pool or a port, directly or through other used
    spares. The pool's tie cells reach unused spares alone."""
    spares = {name for name in design.instances if nl.unit_of(name) == SPARE_UNIT}
    reached = {}
    for name in spares:
        instance = design.instances[name]
        reached[name] = {load for output in kinds.get(instance.master, SINK)["outputs"]
                         for load, _ in loads.get(design.resolve(instance.pins.get(output)), [])}
    used = set()
    while True:
        more = {name for name in spares - used
                if any(load == "port" or load not in spares or load in used for load in reached[name])}
        if not more:
            return used
        used |= more


def spare_units(design, kinds, loads):
    """Used spares by the unit whose function each took: that of most
    cells it drives, as for a cell named outside every unit. Used spares
    drive each other in loops, so the votes are repeated until they
    settle, in name order."""
    used = sorted(used_spares(design, kinds, loads))
    outside = load_units(design, kinds, loads, nl.unit_of)
    took = {}
    for _ in range(len(used) + 1):
        changed = False
        for name in used:
            votes = collections.Counter()
            instance = design.instances[name]
            for output in kinds.get(instance.master, SINK)["outputs"]:
                for load, _ in loads.get(design.resolve(instance.pins.get(output)), []):
                    if load != "port":
                        votes[took.get(load) if load in took or load in used else outside(load)] += 1
            for other in ("top", SPARE_UNIT, None):
                votes.pop(other, None)
            best = min(votes, key=lambda key: (-votes[key], key)) if votes else None
            if best is not None and took.get(name) != best:
                took[name] = best
                changed = True
        if not changed:
            break
    return {name: took.get(name, "top") for name in used}


def cell_unit(design, kinds, loads):
    """Unit of a cell by its name, and of a used spare by its function"""
    took = spare_units(design, kinds, loads)
    return lambda name: took.get(name) or nl.unit_of(name)


def load_units(design, kinds, loads, unit):
    """Unit of a cell without a unit name: that of most cells it drives."""
    found = {}

    def of(name, depth=0):
        if name in found:
            return found[name]
        own = unit(name)
        if own != "top" or depth > 64:
            return own
        found[name] = "top"
        votes = collections.Counter()
        instance = design.instances[name]
        for output in kinds.get(instance.master, {}).get("outputs", []):
            for load, _ in loads.get(design.resolve(instance.pins.get(output)), []):
                if load != "port":
                    votes[of(load, depth + 1)] += 1
        votes.pop("top", None)
        found[name] = min(votes, key=lambda key: (-votes[key], key)) if votes else "top"
        return found[name]
    return of


def sdc_period_ns(path, clock):
    with open(path) as sdc:
        for line in sdc:
            words = line.split()
            if words[:1] == ["create_clock"] and "-name" in words and "-period" in words:
                if words[words.index("-name") + 1] == clock:
                    return float(words[words.index("-period") + 1]) / 1000.0
    raise ValueError(f"no create_clock of {clock} in {path}")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def macro_figures(path):
    """Power of each macro master in mW, from a limits file's [power]."""
    with open(path, "rb") as handle:
        figures = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not figures:
        raise ValueError(f"{path}: no [power] macro_mw")
    return {master: float(value) for master, value in figures.items()}


def settings_macros(path):
    """Macro masters of a layout, one entry for each instance, from the
    key, master and instance pattern triples of its settings."""
    entries = tcl_list(read_settings(path).get("macros", ""))
    if not entries or len(entries) % 3:
        raise ValueError(f"{path}: no list of macros")
    return collections.Counter(entries[1::3])


def macro_power(counts, figures, source):
    missing = sorted(set(counts) - set(figures))
    if missing:
        raise ValueError(f"{source}: no power figure for {', '.join(missing)}")
    return {master: (count, figures[master]) for master, count in counts.items()}


def macro_totals(macros):
    return sum(count for count, _ in macros.values()), sum(count * mw for count, mw in macros.values())


def macro_table(args, macros, reference, cells_mw):
    columns = [(args.level, macros, cells_mw)]
    if reference:
        columns.append((args.reference, reference, args.reference_cells_mw))
    masters = sorted(set().union(*(set(found) for _, found, _ in columns)))
    width = max([len(master) for master in masters] + [24])
    lines = [f"Macros at full load in mW ({MACRO_ESTIMATE}),",
             "beside the standard cells" + (f" and {args.reference}'s figures" if reference else "") + ".", "",
             f"{'':{width}s}" + "".join(f"{name:>26s}" for name, _, _ in columns),
             f"{'':{width}s}" + f"{'count':>8s}{'each':>9s}{'total':>9s}" * len(columns)]
    for master in masters:
        row = f"{master:{width}s}"
        for _, found, _ in columns:
            count, mw = found.get(master, (0, None))
            row += f"{count:8d}" + (f"{mw:9.2f}{count * mw:9.2f}" if count else f"{'-':>9s}{'-':>9s}")
        lines.append(row)
    lines.append(f"{'macros':{width}s}" + "".join(f"{macro_totals(found)[0]:8d}{'':9s}{macro_totals(found)[1]:9.2f}"
                                                   for _, found, _ in columns))
    lines.append(f"{'standard cells':{width}s}" + "".join(f"{'':17s}{cells:9.2f}" for _, _, cells in columns))
    lines.append(f"{'together':{width}s}" + "".join(f"{'':17s}{cells + macro_totals(found)[1]:9.2f}"
                                                     for _, found, cells in columns))
    return lines


def read_period(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["period_ns"]:
                return float(words[1])
    raise ValueError(f"no period_ns in {path}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of the workloads by unit")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "PREFIX"), required=True,
                        help="a run's name and the prefix of its power reports")
    parser.add_argument("--full", required=True, help="name of the full-load run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--lane-unit", default="lanes")
    parser.add_argument("--max-ratio-pct", nargs=2, action="append", metavar=("NAME", "PCT"), default=[])
    parser.add_argument("--min-lane-share-pct", type=float, required=True)
    parser.add_argument("--max-full-mw", type=float, help="release target of full-load power")
    parser.add_argument("--sdc", required=True, help="constraints that the power was computed with")
    parser.add_argument("--sdc-clock", default="core_clk", help="clock whose period the runs must share")
    parser.add_argument("--macro-limits", help="limits file whose [power] macro_mw prices the layout's macros")
    parser.add_argument("--level", default="layout", help="name of the layout in the macro table")
    parser.add_argument("--reference", help="release whose macros stand beside the layout's")
    parser.add_argument("--reference-limits", help="limits file of that release")
    parser.add_argument("--reference-settings", help="layout settings that list that release's macros")
    parser.add_argument("--reference-cells-mw", type=float, help="that release's standard cells at full load")
    parser.add_argument("--key-prefix", default="rse", help="level's prefix of the result keys")
    parser.add_argument("--result", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results(args.result)
    power_key = args.key_prefix + "_power_"
    names = [name for name, _ in args.run]
    if args.full not in names:
        results.cannot_run(power_key + "full", f"no run named {args.full}")
    try:
        design = nl.Netlist(args.netlist)
        views = nl.read_lef(args.lef)
        kinds = nl.read_liberty_kinds(args.liberty)
        drivers, loads = connectivity(design, views)
        took = spare_units(design, kinds, loads)
        own_unit = lambda name: took.get(name) or nl.unit_of(name)
        shared = clock_sinks(design, kinds, loads, args.clocks, own_unit)
        served = without_spares(shared)
        moved, leaves, loose = spare_reassigned(design, kinds, drivers, loads, shared, served, own_unit)
        runs = {name: (read_instances(prefix + ".instances.json"), read_ports(prefix + ".ports.tsv"),
                       read_window(prefix + ".window.txt")) for name, prefix in args.run}
    except (OSError, ValueError, KeyError, nl.ReadError) as error:
        results.cannot_run(power_key + "full", str(error))

    # The layout's macros, counted in its netlist, and the reference's
    # from its layout settings, each priced by its own limits
    macros = reference = None
    try:
        if args.macro_limits:
            counts = collections.Counter(instance.master for instance in design.instances.values()
                                         if instance.master in views and nl.is_block(views[instance.master]))
            if not counts:
                raise ValueError(f"no macros in {args.netlist}")
            macros = macro_power(counts, macro_figures(args.macro_limits), args.macro_limits)
        if args.reference:
            if not (args.macro_limits and args.reference_limits and args.reference_settings
                    and args.reference_cells_mw is not None):
                raise ValueError(f"the reference {args.reference} needs the layout's and its own limits, "
                                 "its settings and its standard-cell figure")
            reference = macro_power(settings_macros(args.reference_settings),
                                    macro_figures(args.reference_limits), args.reference_limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        results.cannot_run(power_key + "macros", str(error))

    # The activity densities hold only at the clock that the constraints give
    try:
        sdc_period = sdc_period_ns(args.sdc, args.sdc_clock)
        simulated = {name: read_period(prefix + ".clock.txt") for name, prefix in args.run}
    except (OSError, ValueError) as error:
        results.cannot_run(power_key + "period", str(error))
    # The simulator rounds each half period to its 1 ps precision
    apart = {name: period for name, period in simulated.items() if abs(period - sdc_period) > 0.0011}
    results.judge(power_key + "period", not apart,
                  f"{args.sdc_clock} simulated at " + ", ".join(f"{period:g} ns ({name})" for name, period
                                                               in simulated.items())
                  + f"; the constraints give {sdc_period:g} ns")

    # Each instance's unit; a clock cell takes the unit it alone serves
    def unit(name):
        return unit_label(served[name]) if name in served else own_unit(name)

    # Cells that synthesis or repair named outside every unit, mostly
    # buffers, go with the unit they drive
    driven_unit = load_units(design, kinds, loads, unit)
    units_of = {}
    for name, instance in design.instances.items():
        view = views.get(instance.master)
        if view is None:
            results.cannot_run(power_key + "full", f"no LEF view of {instance.master}")
        if nl.is_block(view):
            continue
        units_of[name] = driven_unit(name)

    # Totals by run
    table = {}
    for name, (instances, ports, window) in runs.items():
        missing = [instance for instance in units_of if instance not in instances]
        if missing:
            results.cannot_run(power_key + "full", f"{name}: no power for {len(missing)} cells, e.g. {missing[0]}")
        by_unit = collections.Counter()
        clock = 0.0
        for instance, unit_name in units_of.items():
            watts = instances[instance]["total"]
            by_unit[unit_name] += watts
            if instance in served:
                clock += watts
        for port, watts in ports.items():
            if port in args.clocks:
                by_unit["clock, shared"] += watts
                clock += watts
            else:
                by_unit["input ports"] += watts
        table[name] = {"total": sum(by_unit.values()), "clock": clock, "units": by_unit, "window": window,
                       "leakage": sum(instances[instance]["leakage"] for instance in units_of)}

    # Report
    full = table[args.full]
    columns = names
    with open(args.report, "w") as report:
        report.write(f"Power at TT, standard cells only: the SRAM macros are left out ({ESTIMATE}).\n")
        report.write("Cells named outside every unit count with the unit they drive, clock cells with the unit\n"
                     "they alone clock. Nets driven by input ports are priced from their load and activity.\n"
                     f"The lane share is the row '{args.lane_unit}' over the total.\n")
        report.write(f"With the spare flops left out, {len(moved)} clock cells ({leaves} of them leaves) take a unit "
                     f"instead of 'clock, shared'.\nNo gate of that unit stops the spare flops below "
                     f"{len({name for name, _, _ in loose})} of them.\n")
        for name, owner, spare in loose:
            report.write(f"  {spare} below {name} ({owner})\n")
        if took:
            counts = collections.Counter(took.values())
            report.write(f"{len(took)} used spare cells count with the unit whose function they took, that of the cells\n"
                         "they drive: " + ", ".join(f"{unit_name} {count}" for unit_name, count
                                                    in sorted(counts.items(), key=lambda item: (-item[1], item[0])))
                         + ".\n")
        report.write(f"netlist {args.netlist}\n\n")
        for name in columns:
            window = table[name]["window"]
            report.write(f"{name:10s} {window['run']}, {window['from_ns']} to {window['to_ns']} ns\n")
        report.write("\n" + f"{'mW':24s}" + "".join(f"{name:>12s}" for name in columns) + "\n")
        units = sorted(set().union(*(table[name]["units"] for name in columns)), key=lambda item: -full["units"][item])
        for unit_name in units:
            report.write(f"{unit_name:24s}" + "".join(f"{1e3 * table[name]['units'][unit_name]:12.3f}"
                                                       for name in columns) + "\n")
        for label, key in (("total", "total"), ("of which clock network", "clock"), ("of which leakage", "leakage")):
            report.write(f"{label:24s}" + "".join(f"{1e3 * table[name][key]:12.3f}" for name in columns) + "\n")
        report.write(f"{'share of full load':24s}" + "".join(
            f"{100.0 * table[name]['total'] / full['total']:11.1f}%" for name in columns) + "\n")
        if macros:
            report.write("\n" + "\n".join(macro_table(args, macros, reference, 1e3 * full["total"])) + "\n")

    # Figures and limits
    window = full["window"]
    results.note(power_key + "full",
                 f"{1e3 * full['total']:.2f} mW at TT, clock network {1e3 * full['clock']:.2f} mW, standard cells only "
                 f"with the macros left out, {window['run']} from {window['from_ns']} to {window['to_ns']} ns "
                 f"({ESTIMATE})")
    for name, limit in args.max_ratio_pct:
        if name not in table:
            results.cannot_run(power_key + name, f"no run named {name}")
        ratio = 100.0 * table[name]["total"] / full["total"]
        results.judge(power_key + name, ratio <= float(limit),
                      f"{ratio:.1f}% of full load, {1e3 * table[name]['total']:.2f} mW against "
                      f"{1e3 * full['total']:.2f} mW ({ESTIMATE}); limit {float(limit):g}%")
    lanes = 100.0 * full["units"][args.lane_unit] / full["total"]
    results.judge(power_key + "lane_share", lanes >= args.min_lane_share_pct,
                  f"{lanes:.1f}% of full-load power in the lanes and their own clock branches, "
                  f"{1e3 * full['units'][args.lane_unit]:.2f} mW ({ESTIMATE}); "
                  f"limit at least {args.min_lane_share_pct:.1f}%")
    # The rule's reason holds where a gate of the unit stops the spare; a
    # free-running leaf of the unit's own flops runs with or without it
    results.note(power_key + "spare_leaves",
                  f"{len(moved)} clock cells ({leaves} leaves) named by a unit with the spare flops left out, "
                  + ("every spare below them behind a gate of that unit" if not loose else
                     f"{len({name for name, _, _ in loose})} of them with a spare that no gate of that unit stops: "
                     + ", ".join(f"{spare} below {name} ({owner})" for name, owner, spare in loose[:4])))
    if macros:
        count, total = macro_totals(macros)
        cells = 1e3 * full["total"]
        text = (f"{total:.2f} mW in {count} macros beside {cells:.2f} mW of standard cells at full load, "
                f"{cells + total:.2f} mW together ({MACRO_ESTIMATE})")
        if reference:
            count, total = macro_totals(reference)
            text += (f"; {args.reference} {total:.2f} mW in {count} macros beside {args.reference_cells_mw:.2f} mW, "
                     f"{args.reference_cells_mw + total:.2f} mW together")
        results.note(power_key + "macros", text)
    if args.max_full_mw is not None:
        results.judge(power_key + "at_grade", 1e3 * full["total"] <= args.max_full_mw,
                      f"{1e3 * full['total']:.2f} mW at full load ({ESTIMATE}); target at most {args.max_full_mw:g} mW")
    results.close()


if __name__ == "__main__":
    main()
