#!/usr/bin/env python3
# ============================================================================
# copy_design.py  Design description of a patched source copy
# ============================================================================

import argparse
import json
import re

COPIED = ("rtl/", "tb/", "tests/", "model/", "sim/")
CASES = "tests/cases/model_jobs.hex"


def moved(value, before, after):
    if isinstance(value, list):
        return [moved(item, before, after) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, before, after) for key, item in value.items()}
    if not isinstance(value, str):
        return value
    if before:
        return value.replace(before, after)

    # Paths of the checkout name its folders bare
    if value.startswith(COPIED):
        return after + value
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the copy's origin")
    parser.add_argument("--from-dir", required=True, help="folder of the origin as its paths name it, . for the checkout")
    parser.add_argument("--to-dir", required=True, help="folder of the copy")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    before = "" if args.from_dir.strip("/") in ("", ".") else args.from_dir.rstrip("/") + "/"
    after = args.to_dir.rstrip("/") + "/"
    design = moved(design, before, after)

    # The model run reads the copy's cases
    plusargs = design["bench"]["plusargs"]
    for index, line in enumerate(plusargs):
        if re.fullmatch(r"\+test=model", line):
            plusargs[index] = f"{line} +cases={after}{CASES}"

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
