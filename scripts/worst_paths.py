#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst setup and hold path of each mode and corner
# ============================================================================

import argparse
import pathlib
import re


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        if start and end and slack:
            yield float(slack[1]), start[1], end[1], group[1] if group else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    root = pathlib.Path(args.timing)
    modes = sorted(path.name for path in root.iterdir() if path.is_dir())
    if not modes:
        raise SystemExit(f"no modes under {root}")
    for mode in modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                report = root / mode / corner / f"{check}.rpt"
                if not report.exists():
                    raise SystemExit(f"missing {report}")
                found = sorted(paths(report))
                if not found:
                    raise SystemExit(f"no path in {report}")
                slack, start, end, group = found[0]
                print(f"{mode:6} {corner:3} {check:5} {slack * 1000:+8.1f} ps  {group:8} {start} -> {end}")


if __name__ == "__main__":
    main()
