#!/usr/bin/env python3
# ============================================================================
# outline.py  Outline, aspect and utilization of a placed DEF
# ============================================================================

import argparse
import re

import netlist as nl
from results import Results


def read_sites(paths):
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sites[name] = (float(width), float(height))
    return sites


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise nl.ReadError(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    rows = [(site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale)
            for site, x, y, count_x, count_y, step_x, step_y in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise nl.ReadError(f"{path}: no ROW or COMPONENTS")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section[2], re.M | re.S)
    if len(components) != int(section[1]):
        raise nl.ReadError(f"{path}: {len(components)} components read, {section[1]} declared")
    return points, rows, components


def main():
    parser = argparse.ArgumentParser(description="Die and core of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--aspect-tolerance-pct", type=float, required=True)
    parser.add_argument("--max-utilization-pct", type=float, required=True)
    parser.add_argument("--key", default="rse_outline")
    parser.add_argument("--result", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results(args.result)
    try:
        views = nl.read_lef(args.lef)
        sites = read_sites(args.lef)
        points, rows, components = read_def(args.def_file)
    except (OSError, ValueError, nl.ReadError) as error:
        results.cannot_run(args.key, str(error))

    # Die from its polygon, core from the rows
    xs, ys = [x for x, _ in points], [y for _, y in points]
    if len(points) not in (2, 4):
        results.cannot_run(args.key, f"die outline of {len(points)} points is not a rectangle")
    die = (min(xs), min(ys), max(xs), max(ys))
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            results.cannot_run(args.key, f"no LEF site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * (step_x or width) + width,
                      y + (count_y - 1) * (step_y or height) + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Cells, taps and macros; fill and decap left out
    cells = macros = 0.0
    unplaced = 0
    for name, master, rest in components:
        view = views.get(master)
        if view is None or view["size"] is None:
            results.cannot_run(args.key, f"no LEF size for {master}")
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)", rest):
            unplaced += 1
        if nl.is_filler(view):
            continue
        area = view["size"][0] * view["size"][1]
        if nl.is_block(view):
            macros += area
        else:
            cells += area

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    utilization = 100.0 * (cells + macros) / core_area
    with open(args.report, "w") as report:
        report.write(f"layout  {args.def_file}\n\n")
        report.write(f"{'':8s} {'width_um':>10s} {'height_um':>10s} {'area_um2':>10s} {'h:w':>7s}\n")
        report.write(f"{'die':8s} {die_width:10.3f} {die_height:10.3f} {die_width * die_height:10.1f} "
                     f"{die_height / die_width:7.3f}\n")
        report.write(f"{'core':8s} {core_width:10.3f} {core_height:10.3f} {core_area:10.1f} "
                     f"{core_height / core_width:7.3f}\n\n")
        report.write(f"cells and taps   {cells:10.1f} um2\n")
        report.write(f"macros           {macros:10.1f} um2\n")
        report.write(f"utilization      {utilization:10.2f} %\n")
        report.write(f"unplaced         {unplaced:10d}\n")

    tolerance = args.aspect * args.aspect_tolerance_pct / 100.0
    shape = (f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
             f"height:width {core_height / core_width:.3f} (core) and {die_height / die_width:.3f} (die), "
             f"utilization {utilization:.1f}%")
    missed = []
    for part, ratio in (("core", core_height / core_width), ("die", die_height / die_width)):
        if abs(ratio - args.aspect) > tolerance:
            missed.append(f"{part} height:width {ratio:.3f}")
    if utilization > args.max_utilization_pct:
        missed.append(f"utilization {utilization:.1f}%")
    if unplaced:
        missed.append(f"{unplaced} unplaced components")
    limits = (f"limits height:width {args.aspect:g} within {args.aspect_tolerance_pct:g}%, "
              f"utilization at most {args.max_utilization_pct:g}%")
    results.judge(args.key, not missed, shape + "; " + limits + (" (missed " + ", ".join(missed) + ")" if missed else ""))
    results.close()


if __name__ == "__main__":
    main()
