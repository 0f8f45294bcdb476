#!/usr/bin/env python3
# ============================================================================
# bench_window.py  Workload window of a passing bench run
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Window of a run from its FIGURE lines")
    parser.add_argument("log")
    parser.add_argument("--run", required=True, help="the run's plusargs, for the record")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"bench_window: {error}")
    verdicts = [line for line in lines if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        sys.exit(f"bench_window: {args.log} does not end in BENCH PASS")

    # One pair of FIGURE NAME_start_ns and NAME_end_ns
    starts = dict(re.findall(r"^FIGURE (\w+)_start_ns ([\d.]+)$", "\n".join(lines), re.M))
    ends = dict(re.findall(r"^FIGURE (\w+)_end_ns ([\d.]+)$", "\n".join(lines), re.M))
    pairs = sorted(set(starts) & set(ends))
    if len(pairs) != 1:
        sys.exit(f"bench_window: {args.log} has {len(pairs)} start and end figures, not one pair")
    start, end = float(starts[pairs[0]]), float(ends[pairs[0]])
    if end <= start:
        sys.exit(f"bench_window: {args.log}: window {start} to {end} ns is empty")
    with open(args.output, "w") as out:
        out.write(f"run      {args.run}\nfigure   {pairs[0]}\nfrom_ns  {start:.1f}\nto_ns    {end:.1f}\n")
    print(f"bench_window: {args.run} from {start:.1f} to {end:.1f} ns ({pairs[0]})")


if __name__ == "__main__":
    main()
