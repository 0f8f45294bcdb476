#!/usr/bin/env python3
# ============================================================================
# sim_result.py  Result line of a testbench that judges itself
# ============================================================================

import argparse
import re

from results import Results


def main():
    parser = argparse.ArgumentParser(description="Take the RESULT line of a simulation log")
    parser.add_argument("log")
    parser.add_argument("--key", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    results = Results(args.result)
    try:
        text = open(args.log, errors="replace").read()
    except OSError as error:
        results.cannot_run(args.key, str(error))
    found = re.findall(r"^RESULT (PASS|FAIL) (.*)$", text, re.M)
    if len(found) != 1:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["an empty log"]
        results.cannot_run(args.key, f"{len(found)} RESULT lines in {args.log}, last line: {last[0][:80]}")
    results.judge(args.key, found[0][0] == "PASS", found[0][1])
    results.close()


if __name__ == "__main__":
    main()
