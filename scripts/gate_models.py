#!/usr/bin/env python3
# ============================================================================
# gate_models.py  Cell models for gate-level runs of a netlist
# ============================================================================

import argparse
import gzip
import pathlib
import re
import sys

FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;", re.M | re.S)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"gate_models: {message}", file=sys.stderr)
    sys.exit(1)


def netlist_masters(path):
    masters = set(INSTANCE.findall(pathlib.Path(path).read_text()))
    masters -= {"module", "input", "output", "inout", "wire", "assign"}
    if not masters:
        fail(f"{path}: no cell instances")
    return masters


def kit_modules(kit_dir):
    modules = {}
    for path in sorted(pathlib.Path(kit_dir).glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = path.read_text(errors="replace")
        for found in MODULE.finditer(text):
            body = text[found.end():text.find("endmodule", found.end())]
            declared = re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M)
            outputs = {port.strip() for group in declared for port in group.split(",")}
            modules[found[1]] = (path, re.findall(r"\w+", found[2] or ""), outputs)
    if not modules:
        fail(f"{kit_dir}: no cell models")
    return modules


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [found for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[found[1]] = text[found.end():end]
    return cells


def expression(text):
    text = text.strip().strip('"')
    text = re.sub(r"(\w+)'", r"!\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)


def group(body, kind):
    found = re.search(kind + r"\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
    if not found:
        return None
    fields = dict(re.findall(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]+);", found[3]))
    return found[1], found[2], {key: value.strip() for key, value in fields.items()}


def pins(body):
    found = {}
    for name, text in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", text)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
        state = re.search(r"\bstate_function\s*:\s*\"([^\"]*)\"", text)
        found[name] = (direction[1] if direction else "", (function or state or [None, None])[1])
    return found


def sequential_model(name, body):
    ports = {pin: value for pin, value in pins(body).items() if value[0] in ("input", "output")}
    inputs = [pin for pin, value in ports.items() if value[0] == "input"]
    outputs = [pin for pin, value in ports.items() if value[0] == "output"]
    lines = [f"module {name} (" + ", ".join([f"input wire {pin}" for pin in inputs]
                                            + [f"output wire {pin}" for pin in outputs]) + ");"]

    flop = group(body, r"\bff")
    latch = group(body, r"\blatch")
    gate = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"(\w+)\"\s*\)\s*\{\s*\\?\s*"
                     r"table\s*:\s*\"([^\"]*)\"", body, re.S)
    if flop:
        state, inverse, fields = flop
        if not {"clocked_on", "next_state"} <= fields.keys():
            fail(f"{name}: ff group without clocked_on or next_state")
        clock = expression(fields["clocked_on"])
        edge = f"negedge {clock[1:]}" if clock.startswith("~") else f"posedge {clock}"
        if any(key in fields for key in ("clear", "preset")):
            fail(f"{name}: asynchronous clear or preset is not modelled")
        # Non-blocking, so that flops behind a clock gate sample the old state
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge}) {state} <= {expression(fields['next_state'])};"]
    elif latch:
        state, inverse, fields = latch
        if not {"enable", "data_in"} <= fields.keys():
            fail(f"{name}: latch group without enable or data_in")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({expression(fields['enable'])}) {state} <= {expression(fields['data_in'])};"]
    elif gate:
        names, state = gate[1].split(), gate[2]
        lines += [f"  reg {state};", "  always_latch begin", "    casez ({" + ", ".join(names) + "})"]
        for row in gate[3].split(","):
            given, _, value = (field.strip() for field in row.replace("\\", "").split(":"))
            if value in ("L", "H"):
                pattern = "".join({"L": "0", "H": "1", "-": "?"}[level] for level in given.split())
                lines.append(f"      {len(names)}'b{pattern}: {state} <= 1'b{int(value == 'H')};")
            elif value != "N":
                fail(f"{name}: state table entry {value}")
        lines += ["      default: ;", "    endcase", "  end"]
    else:
        fail(f"{name}: no ff, latch or state table in its Liberty")

    for pin in outputs:
        function = ports[pin][1]
        if not function:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return lines + ["endmodule", ""]


def is_sequential(body):
    return bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))


def without_modules(text, names):
    kept, skipping = [], False
    for line in text.splitlines(keepends=True):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found and found[1] in names:
            skipping = True
        if not skipping:
            kept.append(line)
        if skipping and re.match(r"\s*endmodule", line):
            skipping = False
    return "".join(kept)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell models and file list for a gate-level run")
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--macros", nargs="*", default=[], help="masters modelled elsewhere")
    parser.add_argument("--liberty", nargs="*", default=[],
                        help="Liberty files whose sequential cells replace the kit's models")
    parser.add_argument("--out", required=True, help="folder for cells.v and cells.f")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    masters = netlist_masters(args.netlist) - set(args.macros)
    kit = kit_modules(args.kit)
    empty = pathlib.Path(args.kit) / "empty.v"
    physical = {name for name, _ in MODULE.findall(empty.read_text())}
    lines = ["// Generated by scripts/gate_models.py", ""]

    # Sequential cells from Liberty: the kit's tables update at once,
    # which lets a flop behind a clock gate take its neighbour's new value
    replaced = set()
    if args.liberty:
        library = read_liberty(args.liberty)
        for master in sorted(masters):
            if master in library and is_sequential(library[master]):
                lines += sequential_model(master, library[master])
                replaced.add(master)
        replaced |= {name for name in kit if name in library and is_sequential(library[name])}

    # Other flavors take the RVT cell's model
    unknown = []
    for master in sorted(masters - replaced):
        if master in kit or master in physical:
            continue
        flavor = FLAVOR.match(master)
        twin = flavor and flavor[1] + "R"
        if flavor and PHYSICAL.match(master):
            lines += [f"module {master};", "endmodule", ""]
        elif flavor and twin in kit and twin not in replaced:
            _, ports, outputs = kit[twin]
            lines.append(f"module {master} (" + ", ".join(ports) + ");")
            lines += [f"  {'output' if port in outputs else 'input'} {port};" for port in ports]
            lines.append(f"  {twin} twin (" + ", ".join(f".{port}({port})" for port in ports) + ");")
            lines += ["endmodule", ""]
        else:
            unknown.append(master)
    if unknown:
        fail("no model for " + ", ".join(unknown[:10]))
    (out / "cells.v").write_text("\n".join(lines) + "\n")

    # File list: the kit's files, less the models replaced above
    files = []
    for path in sorted({entry[0] for entry in kit.values()}):
        text = path.read_text(errors="replace")
        names = {name for name, _ in MODULE.findall(text)}
        if names <= replaced:
            continue
        if names & replaced:
            copy = out / path.name
            copy.write_text(without_modules(text, names & replaced))
            path = copy.resolve()
        files.append(path)
    files += [empty, (out / "cells.v").resolve()]
    (out / "cells.f").write_text("".join(f"{path}\n" for path in files))
    print(f"gate_models: {len(masters)} masters, {len(replaced & masters)} from Liberty, "
          f"file list {out / 'cells.f'}")


if __name__ == "__main__":
    main()
