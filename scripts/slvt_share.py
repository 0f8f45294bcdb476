#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  Share of SLVT standard cells in a netlist
# ============================================================================

import argparse
import collections

import netlist as nl
from results import Results


def main():
    parser = argparse.ArgumentParser(description="Threshold flavors of the standard cells of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--key", default="rse_slvt_share")
    parser.add_argument("--result", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results(args.result)
    try:
        design = nl.Netlist(args.netlist)
        views = nl.read_lef(args.lef)
    except (OSError, nl.ReadError) as error:
        results.cannot_run(args.key, str(error))

    # Logic cells only: taps, fill, decap and macros left out
    counts, areas = collections.Counter(), collections.Counter()
    for instance in design.instances.values():
        view = views.get(instance.master)
        if view is None:
            results.cannot_run(args.key, f"no LEF view of {instance.master}")
        if nl.is_block(view) or nl.is_physical(view):
            continue
        flavor = nl.flavor(instance.master)
        if not flavor:
            results.cannot_run(args.key, f"no threshold flavor in the name {instance.master}")
        counts[flavor] += 1
        areas[flavor] += view["size"][0] * view["size"][1]
    cells = sum(counts.values())
    area = sum(areas.values())
    if not cells:
        results.cannot_run(args.key, f"no standard cells in {args.netlist}")

    with open(args.report, "w") as report:
        report.write(f"netlist  {args.netlist}\n\n")
        report.write(f"{'flavor':8s} {'cells':>8s} {'share':>8s} {'area_um2':>10s} {'share':>8s}\n")
        for flavor in ("R", "L", "SL", "SRAM"):
            if counts[flavor]:
                report.write(f"{flavor:8s} {counts[flavor]:8d} {100.0 * counts[flavor] / cells:7.1f}% "
                             f"{areas[flavor]:10.1f} {100.0 * areas[flavor] / area:7.1f}%\n")
    share = 100.0 * counts["SL"] / cells
    results.judge(args.key, share <= args.max_pct,
                  f"{share:.1f}% of {cells} standard cells are SLVT ({100.0 * areas['SL'] / area:.1f}% of "
                  f"their area); limit at most {args.max_pct:g}%")
    results.close()


if __name__ == "__main__":
    main()
