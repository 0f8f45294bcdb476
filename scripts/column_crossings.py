#!/usr/bin/env python3
# ============================================================================
# column_crossings.py  Routed wires across each macro column, by layer
# ============================================================================
"""Counts the signal nets whose routed wires cross the middle line of each
macro column of a routed DEF, by layer and by the band of the column they
cross: over a macro, or through a gap between macros."""

import argparse
import collections
import re
import sys


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    return dbu, components, nets


def macro_boxes(components, dbu, sizes):
    boxes = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    return boxes


def columns_of(boxes):
    """Macros that share an x span form a column, listed west to east."""
    columns = []
    for name, box in sorted(boxes.items(), key=lambda item: item[1][0]):
        for column in columns:
            if abs(column["x0"] - box[0]) < 1.0:
                column["macros"].append((name, box))
                break
        else:
            columns.append({"x0": box[0], "x1": box[2], "macros": [(name, box)]})
    return columns


def bands_of(column, core_y0, core_y1):
    """The macros of a column and the gaps between them, south to north."""
    bands = []
    y = core_y0
    for name, box in sorted(column["macros"], key=lambda item: item[1][1]):
        if box[1] - y > 0.5:
            bands.append(("gap", y, box[1]))
        bands.append((name, box[1], box[3]))
        y = box[3]
    if core_y1 - y > 0.5:
        bands.append(("gap", y, core_y1))
    return bands


def unit_of(instance):
    """Unit of an instance name for the tables: the top instance, or the
    datapath's sub-unit, with generate indices dropped."""
    parts = re.sub(r"\[\d+\]", "", instance.replace("\\", "")).split(".")
    if parts[0] == "u_datapath" and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0].startswith("u_"):
        return parts[0]
    return "top-level cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", nargs=3, action="append", metavar=("MASTER", "WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--core-y", nargs=2, type=float, required=True, metavar=("Y0", "Y1"))
    parser.add_argument("--units", type=int, default=0, help="list this many pairs of units in each band")
    args = parser.parse_args()

    sizes = {master: (float(width), float(height)) for master, width, height in args.macro}
    dbu, components, nets = read_def(args.def_file)
    columns = columns_of(macro_boxes(components, dbu, sizes))
    if not columns:
        print("column_crossings: no macro of the given masters in the DEF")
        return 1

    # A wire crosses a column's middle line where a horizontal segment spans it
    counts = [collections.defaultdict(set) for _ in columns]
    pairs = {}
    for net in re.split(r"\n\s*-\s+", nets)[1:]:
        name = net.split(None, 1)[0]
        head = net.split("+", 1)[0]
        units = sorted({unit_of(instance) for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                        if instance != "PIN"} | ({"ports"} if "( PIN " in head else set()))
        pairs[name] = " / ".join(units[:3]) + (" ..." if len(units) > 3 else "")
        layer = None
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)", net):
            layer, x0, y0, x1, y1 = match.groups()
            if x1 == "*" or y1 != "*":
                continue
            x0, x1, y = int(x0) / dbu, int(x1) / dbu, int(y0) / dbu
            low, high = min(x0, x1), max(x0, x1)
            for index, column in enumerate(columns):
                middle = (column["x0"] + column["x1"]) / 2
                if low < middle < high:
                    counts[index][(layer, y)].add(name)

    for index, column in enumerate(columns):
        bands = bands_of(column, *args.core_y)
        print(f"column {index + 1}: x {column['x0']:.2f} to {column['x1']:.2f} um, middle line crossed by")
        print(f"  {'band':22s} {'y from':>8s} {'y to':>8s} " + " ".join(f"{layer:>6s}" for layer in ("M2", "M4", "M6")) + "   nets")
        for band, low, high in bands:
            nets_in = collections.Counter()
            names = set()
            for (layer, y), found in counts[index].items():
                if low <= y < high:
                    nets_in[layer] += len(found)
                    names |= found
            print(f"  {band:22s} {low:8.2f} {high:8.2f} " + " ".join(f"{nets_in[layer]:6d}" for layer in ("M2", "M4", "M6"))
                  + f" {len(names):6d}")
            for pair, count in collections.Counter(pairs[name] for name in names).most_common(args.units):
                print(f"      {count:5d}  {pair}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
