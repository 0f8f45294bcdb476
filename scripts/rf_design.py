#!/usr/bin/env python3
# ============================================================================
# rf_design.py  Design description of rse_rf from release 1.5's
# ============================================================================

import argparse
import json
import sys

QUEUE_FILE = "rtl/rse_queue.sv"
STORE_FILES = ["rtl/rse_queue_ram.sv", "rtl/rse_queue_store.sv"]
QUEUE_MACRO = "fakeregfile_128x64"


def moved(value, before, after):
    if isinstance(value, str):
        return value.replace(before, after)
    if isinstance(value, list):
        return [moved(item, before, after) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, before, after) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="release 1.5's design.json")
    parser.add_argument("--from-dir", required=True, help="folder of the 1.5 copy, as its paths name it")
    parser.add_argument("--to-dir", required=True, help="folder of the derivative's copy")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    before = args.from_dir.rstrip("/") + "/"
    after = args.to_dir.rstrip("/") + "/"
    design = moved(design, before, after)

    # The queue store stands for the six flop queues
    files = design["files"]
    queue = after + QUEUE_FILE
    if queue not in files:
        sys.exit(f"rf_design.py: {queue} is not in {args.source}")
    index = files.index(queue)
    files[index:index + 1] = [after + name for name in STORE_FILES]

    if QUEUE_MACRO in design["macros"]:
        sys.exit(f"rf_design.py: {args.source} already names {QUEUE_MACRO}")
    design["macros"].append(QUEUE_MACRO)

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
