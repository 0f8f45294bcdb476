#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Power of the workloads by unit and cell category
# ============================================================================

import argparse
import collections
import re
import sys

import netlist as nl
import power_summary as summary

CATEGORIES = ["clock", "flops", "logic", "repair", "hold", "leakage"]

# Names that timing and design repair give the cells they insert
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|split|remap|clone|load_slew|wire|max_length|fanout)\d+$")

# Every clock gate sits in a wrapper of its own, which names the branch
GATE_LEAF = ".u_cell"


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_of(name):
    name = re.sub(r"\$.*$", "", name)
    return fold(re.sub(r"(\[\d+\])+$", "", name))


def category(name, kind, served):
    if name in served:
        return "clock"
    if HOLD.match(name):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    if kind in ("flop", "latch"):
        return "flops"
    return "logic"


def clock_roots(design, kinds, drivers, served):
    """Nearest clock gate above each clock cell, or the clock port."""
    roots = {}

    def root_of(name, depth=0):
        if name in roots:
            return roots[name]
        if depth > 128:
            raise nl.ReadError(f"clock cell {name} lies below more than 128 cells")
        instance = design.instances[name]
        kind = kinds[instance.master]
        pin = kind["clocks"][0] if kind["kind"] == "gate" else kind["inputs"][0]
        driver, driver_pin = drivers.get(design.resolve(instance.pins.get(pin)), (None, None))
        if driver == "port":
            roots[name] = driver_pin
        elif driver in served:
            above = design.instances[driver]
            roots[name] = driver if kinds[above.master]["kind"] == "gate" else root_of(driver, depth + 1)
        else:
            roots[name] = f"driven by {driver}"
        return roots[name]

    for name in served:
        root_of(name)
    return roots


def branch_name(name):
    return fold(name[:-len(GATE_LEAF)] if name.endswith(GATE_LEAF) else name)


def mw(watts):
    return f"{1e3 * watts:10.3f}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of the workloads by unit and cell category")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "PREFIX"), required=True,
                        help="a run's name and the prefix of its power reports")
    parser.add_argument("--full", help="run that orders the tables (the first one if not given)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--registers", type=int, default=40, help="register groups listed")
    parser.add_argument("--branches", type=int, default=30, help="clock branches listed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = [name for name, _ in args.run]
    full = args.full or names[0]
    if full not in names:
        sys.exit(f"power_breakdown: no run named {full}")
    try:
        design = nl.Netlist(args.netlist)
        views = nl.read_lef(args.lef)
        kinds = nl.read_liberty_kinds(args.liberty)
        drivers, loads = summary.connectivity(design, views)
        own_unit = summary.cell_unit(design, kinds, loads)
        served = summary.clock_network(design, kinds, loads, args.clocks, own_unit)
        roots = clock_roots(design, kinds, drivers, served)
        runs = {name: (summary.read_instances(prefix + ".instances.json"), summary.read_ports(prefix + ".ports.tsv"),
                       summary.read_window(prefix + ".window.txt")) for name, prefix in args.run}
    except (OSError, ValueError, KeyError, IndexError, nl.ReadError) as error:
        sys.exit(f"power_breakdown: {error}")

    # Units as in the power summary
    def unit(name):
        if name in served:
            return next(iter(served[name])) if len(served[name]) == 1 else "clock, shared"
        return own_unit(name)

    driven_unit = summary.load_units(design, kinds, loads, unit)
    cells = {}
    for name, instance in design.instances.items():
        view = views.get(instance.master)
        if view is None:
            sys.exit(f"power_breakdown: no LEF view of {instance.master}")
        if nl.is_block(view):
            continue
        kind = kinds.get(instance.master, {}).get("kind")
        cells[name] = (driven_unit(name), category(name, kind, served))

    # Sums by run
    by_unit, registers, branches = {}, {}, {}
    bits = collections.Counter()
    members = collections.defaultdict(set)
    for run, (instances, ports, _) in runs.items():
        missing = [name for name in cells if name not in instances]
        if missing:
            sys.exit(f"power_breakdown: {run}: no power for {len(missing)} cells, e.g. {missing[0]}")
        table = by_unit[run] = collections.defaultdict(collections.Counter)
        registers[run] = collections.Counter()
        branches[run] = collections.Counter()
        for name, (unit_name, kind) in cells.items():
            power = instances[name]
            table[unit_name][kind] += power["total"] - power["leakage"]
            table[unit_name]["leakage"] += power["leakage"]
            if kind == "flops":
                registers[run][register_of(name)] += power["total"]
                if run == full:
                    bits[register_of(name)] += 1
            if name in served:
                gate = name if kinds[design.instances[name].master]["kind"] == "gate" else roots[name]
                branches[run][branch_name(gate)] += power["total"]
                if run == full:
                    members[branch_name(gate)].add(name)
        for port, watts in ports.items():
            if port in args.clocks:
                table["clock, shared"]["clock"] += watts
                branches[run][port] += watts
            else:
                table["input ports"]["logic"] += watts

    # Unit table
    lines = [f"Power at TT in mW, standard cells only with the SRAM macros left out ({summary.ESTIMATE}).",
             "Units are those of the power summary. Each category holds the dynamic power (internal and",
             "switching) of its cells and the column 'leakage' the leakage of all of them, so a row adds up",
             "to its total. Clock cells count with the unit they alone clock, the nets of the clock ports",
             "with 'clock, shared'. Repair holds the cells that timing and design repair inserted (rebuffer,",
             "split, remap, load_slew and the like), hold the hold buffers. Flops include the scan lockup",
             "latches. Port buffers, tie cells and the nets of the other input ports count as logic.",
             f"netlist {args.netlist}", ""]
    for run in names:
        window = runs[run][2]
        lines.append(f"{run:10s} {window['run']}, {window['from_ns']} to {window['to_ns']} ns")

    def unit_total(run, unit_name):
        return sum(by_unit[run][unit_name].values())

    units = sorted(set().union(*(by_unit[run] for run in names)), key=lambda item: (-unit_total(full, item), item))
    for run in names:
        lines += ["", "", f"{run:24s}" + "".join(f"{column:>10s}" for column in CATEGORIES + ["total"])]
        for unit_name in units:
            row = by_unit[run][unit_name]
            lines.append(f"{unit_name:24s}" + "".join(mw(row[column]) for column in CATEGORIES)
                         + mw(unit_total(run, unit_name)))
        lines.append(f"{'total':24s}" + "".join(mw(sum(by_unit[run][item][column] for item in units))
                                                 for column in CATEGORIES)
                     + mw(sum(unit_total(run, item) for item in units)))

    # Register groups
    groups = sorted(registers[full], key=lambda item: (-registers[full][item], item))
    shown = groups[:args.registers]
    width = max([len(group) for group in shown] + [24])
    lines += ["", "", "Register groups: the flops of each register with bit and generate indices folded, and their",
              f"power with leakage. Largest {len(shown)} of {len(groups)} by power in {full}.", "",
              f"{'register':{width}s}{'flops':>7s}" + "".join(f"{run:>10s}" for run in names)]
    for group in shown:
        lines.append(f"{group:{width}s}{bits[group]:7d}" + "".join(mw(registers[run][group]) for run in names))
    lines.append(f"{'all flops':{width}s}{sum(bits.values()):7d}"
                 + "".join(mw(sum(registers[run].values())) for run in names))

    # Clock branches
    found = sorted(branches[full], key=lambda item: (-branches[full][item], item))
    shown = found[:args.branches]
    width = max([len(branch) for branch in shown] + [24])
    lines += ["", "", "Clock branches: each clock gate with the buffers below it down to the next gate, generate",
              "indices folded, and their power with leakage. Rows named by a clock port hold its net and the",
              f"buffers above the first gates. Largest {len(shown)} of {len(found)} by power in {full}.", "",
              f"{'branch':{width}s}{'gates':>7s}{'buffers':>9s}" + "".join(f"{run:>10s}" for run in names)]
    for branch in shown:
        gates = sum(kinds[design.instances[name].master]["kind"] == "gate" for name in members[branch])
        lines.append(f"{branch:{width}s}{gates:7d}{len(members[branch]) - gates:9d}"
                     + "".join(mw(branches[run][branch]) for run in names))

    try:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        sys.exit(f"power_breakdown: {error}")


if __name__ == "__main__":
    main()
