#!/usr/bin/env python3
# ============================================================================
# gated_flops.py  Share of flops clocked through a clock gate
# ============================================================================

import argparse
import collections
import sys

import netlist as nl
from results import Results


def clock_source(design, kinds, drivers, net):
    """The gate, port or cell behind a clock net, through buffers and inverters."""
    for _ in range(256):
        driver = drivers.get(design.resolve(net))
        if driver is None:
            return "undriven", net
        if driver[0] == "port":
            return "port", driver[1]
        instance = design.instances[driver[0]]
        kind = kinds.get(instance.master, {}).get("kind", "unknown")
        if kind == "gate":
            return "gate", instance.name
        if kind not in ("buffer", "inverter"):
            return kind, instance.name
        net = instance.pins.get(kinds[instance.master]["inputs"][0])
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description="Flops behind clock gates in a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that hold every cell kind")
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--key", default="rse_gated_flops")
    parser.add_argument("--result", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results(args.result)
    try:
        design = nl.Netlist(args.netlist)
        views = nl.read_lef(args.lef)
        kinds = nl.read_liberty_kinds(args.liberty)
    except (OSError, nl.ReadError) as error:
        results.cannot_run(args.key, str(error))

    def direction(master, pin, full):
        view = views.get(master)
        if view is None:
            results.cannot_run(args.key, f"no LEF view of {master}")
        found = view["pins"].get(full) or view["pins"].get(pin)
        if found is None:
            results.cannot_run(args.key, f"{master} has no pin {full}")
        return found["direction"].lower()

    drivers, loads = design.connectivity(direction)

    # A spare flop is used once its inputs leave its group's tie or its
    # output drives a net
    def spare_used(instance):
        tie = design.instances.get(instance.name.rsplit("_", 1)[0] + "_tielo")
        tie_net = design.resolve(tie.pins.get("L")) if tie else None
        output = instance.pins.get("QN") or instance.pins.get("Q")
        if output and loads.get(design.resolve(output)):
            return True
        return any(design.resolve(instance.pins.get(pin)) != tie_net for pin in ("D", "SI", "SE"))

    # Every flop by its clock source
    sources = collections.Counter()
    ungated = collections.defaultdict(list)
    flops = 0
    spares = 0
    spares_gated = 0
    used = collections.Counter()
    for instance in design.instances.values():
        kind = kinds.get(instance.master)
        if kind is None:
            if instance.master in views and not (nl.is_block(views[instance.master])
                                                 or nl.is_physical(views[instance.master])):
                results.cannot_run(args.key, f"{instance.master} is in no given Liberty")
            continue
        if kind["kind"] != "flop":
            continue
        if len(kind["clocks"]) != 1:
            results.cannot_run(args.key, f"{instance.master} has clock pins {kind['clocks']}")
        flops += 1
        source, name = clock_source(design, kinds, drivers, instance.pins.get(kind["clocks"][0]))
        sources[source] += 1
        # Unused spare flops count as flops that no gate serves, used
        # ones by their clock like every functional flop
        if instance.name.startswith("spare_") and spare_used(instance):
            used[source] += 1
        elif instance.name.startswith("spare_"):
            spares += 1
            if source == "gate":
                spares_gated += 1
        if source != "gate":
            ungated[nl.unit_of(instance.name)].append(f"{instance.name} ({source} {name})")
    if not flops:
        results.cannot_run(args.key, f"no flops in {args.netlist}")

    share = 100.0 * (sources["gate"] - spares_gated) / flops
    own = flops - spares
    own_share = 100.0 * (sources["gate"] - spares_gated) / own if own else 0.0
    with open(args.report, "w") as report:
        report.write(f"netlist  {args.netlist}\n")
        report.write(f"flops    {flops}, {spares} of them unused spares, {sum(used.values())} used spares\n")
        for source, count in sources.most_common():
            report.write(f"  clocked from {source:10s} {count:6d}\n")
        for source, count in used.most_common():
            report.write(f"  used spares from {source:10s} {count:2d}\n")
        report.write("\nflops not behind a gate, by unit\n")
        for unit, names in sorted(ungated.items(), key=lambda item: -len(item[1])):
            report.write(f"  {unit:20s} {len(names):6d}   e.g. {names[0]}\n")
    results.judge(args.key, share >= args.min_pct,
                  f"{share:.1f}% of {flops} flops behind clock gates ({own_share:.1f}% of {own} without the "
                  f"{spares} unused spare flops, {used['gate']} of {sum(used.values())} used ones gated); "
                  f"limit at least {args.min_pct:g}%")
    results.close()


if __name__ == "__main__":
    main()
