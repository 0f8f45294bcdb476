#!/usr/bin/env python3
# ============================================================================
# metal_splice.py  Routed wiring of touched nets into the edited DEF
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class SpliceError(Exception):
    pass


def split_nets(lines, path):
    """Lines before NETS, the entries of NETS by net name in order, and
    the lines from END NETS on."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        found = ENTRY.match(line)
        if found:
            current = found[1]
            if current in entries:
                raise SpliceError(f"{path}: net {current} twice")
            entries[current] = []
            order.append(current)
        elif current is None:
            raise SpliceError(f"{path}: unread line in NETS: {line.strip()[:60]}")
        entries[current].append(line)
    return lines[:start + 1], entries, order, lines[end:]


def parts(entry, name):
    """Header lines (pins and attributes) and routing statements of one
    entry, without the closing semicolon."""
    text = "".join(entry).rstrip()
    if not text.endswith(";"):
        raise SpliceError(f"net {name}: entry does not end with ';'")
    text = text[:-1].rstrip()
    head, found, routing = text.partition("+ ROUTED")
    if not found:
        return head.rstrip(), []
    statements = [s.strip() for s in re.split(r"\n\s*NEW ", routing)]
    return head.rstrip(), statements


def join(head, statements):
    if not statements:
        return head + " ;\n"
    lines = [head, "\n      + ROUTED " + statements[0]]
    lines += ["\n      NEW " + s for s in statements[1:]]
    return "".join(lines) + " ;\n"


def statement_box(statement, half_width):
    """Layer, whether a via, and the bounding box of one statement."""
    words = statement.split()
    layer = words[0]
    points = []
    last = [None, None]
    for x, y in POINT.findall(statement):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = [x, y]
    if not points:
        raise SpliceError(f"no point in routing statement: {statement[:60]}")
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
    x, y = points[0]
    if rect:
        dx0, dy0, dx1, dy1 = map(int, rect.groups())
        return layer, False, (x + dx0, y + dy0, x + dx1, y + dy1)
    via = len(points) == 1 and not rect
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    grow = 0 if via else half_width
    return layer, via, (min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow)


def overlaps(a, b):
    return a[0] <= b[2] and a[2] >= b[0] and a[1] <= b[3] and a[3] >= b[1]


VIA_LAYERS = re.compile(r"\bVIA(\d)(\d)")


def read_plan(path):
    routed, cuts, keeps = [], {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "route" and len(words) == 2:
            routed.append(words[1])
        elif words[0] in ("cut", "keep") and len(words) == 8:
            table = cuts if words[0] == "cut" else keeps
            table.setdefault(words[1], []).append((words[3], tuple(map(int, words[4:8]))))
        elif words[0] == "branch" and len(words) == 4:
            pass
        else:
            raise SpliceError(f"{path}:{number}: unread line")
    return routed, cuts, keeps


def shapes_of(statement):
    """(layer, box) pairs of one routing statement; a via stands on its
    two metal layers at its point."""
    layer, via, box = statement_box(statement, 9)
    if not via:
        return [(layer, box)]
    found = VIA_LAYERS.search(statement)
    if not found:
        raise SpliceError(f"via of unknown layers: {statement[:60]}")
    return [(f"M{found[1]}", box), (f"M{found[2]}", box)]


def touches(shapes_a, shapes_b):
    return any(la == lb and overlaps(a, b) for la, a in shapes_a for lb, b in shapes_b)


def is_patch(statement):
    return "RECT" in statement


def upper(shapes):
    return any(int(layer[1:]) >= 5 for layer, _ in shapes)


# A via is read as its point, so a patch beside a via's enclosure is
# matched within this many database units
PATCH_REACH = 50


def cut_net(name, statements, cuts, keeps):
    """Statements on a removed pin's metal go, then every wire or via
    below M5 that ends in nothing and touches no kept pin, until none is
    left. Nothing on M5 and above goes, nor what touches it, so that a
    stub that rose to the upper layers stays there as a dead end. A patch
    stays while a wire or via is left beside it."""
    wires = [s for s in statements if not is_patch(s)]
    shapes = {s: shapes_of(s) for s in statements}
    kept = [s for s in wires if not any(touches(shapes[s], [cut]) for cut in cuts)]
    if len(kept) == len(wires):
        raise SpliceError(f"net {name}: nothing was cut at its removed pins")
    fixed = set()
    for s in kept:
        if upper(shapes[s]) or any(touches(shapes[s], [keep]) for keep in keeps):
            fixed.add(s)
    for s in kept:
        if s not in fixed and any(upper(shapes[other]) and touches(shapes[s], shapes[other]) for other in kept):
            fixed.add(s)
    while True:
        dead = set()
        for s in kept:
            if s in fixed:
                continue
            neighbours = sum(1 for other in kept if other is not s and touches(shapes[s], shapes[other]))
            if neighbours <= 1:
                dead.add(s)
        if not dead:
            break
        kept = [s for s in kept if s not in dead]
    remaining = set(kept)
    for patch in (s for s in statements if is_patch(s)):
        layer, box = shapes[patch][0]
        grown = [(layer, (box[0] - PATCH_REACH, box[1] - PATCH_REACH, box[2] + PATCH_REACH, box[3] + PATCH_REACH))]
        if any(touches(grown, shapes[s]) for s in kept):
            remaining.add(patch)
    result = [s for s in statements if s in remaining]
    return result, len(statements) - len(result)


def command_cut(args):
    routed, cuts, keeps = read_plan(args.plan)
    lines = open(args.edited).readlines()
    before, entries, order, after = split_nets(lines, args.edited)
    report = []
    for name, boxes in cuts.items():
        if name not in entries:
            raise SpliceError(f"net {name} missing from {args.edited}")
        if name not in keeps:
            raise SpliceError(f"net {name} has no kept pins")
        head, statements = parts(entries[name], name)
        kept, removed = cut_net(name, statements, boxes, keeps[name])
        entries[name] = [join(head, kept)]
        report.append(f"cut      {name} {removed} of {len(statements)} statements")
    write_def(args.out, before, entries, order, after)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"cut {len(cuts)} held nets at their removed pins into {args.out}")


def command_splice(args):
    routed_names, _, _ = read_plan(args.plan)
    branch_of = {}
    for number, line in enumerate(open(args.branches), 1):
        words = line.split()
        if len(words) != 2:
            raise SpliceError(f"{args.branches}:{number}: unread line")
        branch_of[words[0]] = words[1]

    before, entries, order, after = split_nets(open(args.edited).readlines(), args.edited)
    _, routed, _, _ = split_nets(open(args.routed).readlines(), args.routed)

    # Touched nets routed anew take their wiring from the route
    report = []
    for name in routed_names:
        if name not in entries or name not in routed:
            raise SpliceError(f"net {name} missing from the edited or the routed DEF")
        head, _ = parts(entries[name], name)
        _, statements = parts(routed[name], name)
        if not statements:
            raise SpliceError(f"net {name} has no wiring in the route")
        entries[name] = [join(head, statements)]
        report.append(f"routed   {name} {len(statements)} statements")

    # Branches join their held net's wiring
    for branch, name in branch_of.items():
        if branch not in routed:
            raise SpliceError(f"branch {branch} missing from the routed DEF")
        _, extra = parts(routed[branch], branch)
        if not extra:
            raise SpliceError(f"branch {branch} of {name} has no wiring")
        head, statements = parts(entries[name], name)
        entries[name] = [join(head, statements + extra)]
        report.append(f"branch   {name} {len(extra)} statements from {branch}")

    write_def(args.out, before, entries, order, after)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"spliced {len(routed_names)} routed nets and {len(branch_of)} branches into {args.out}")


def supply_pins_last(lines):
    """The PINS section with the supply pins moved behind the signal pins,
    in the order in which the layout flow created them, so that a design
    read from this DEF lists its ports as the routed database did."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    except StopIteration:
        raise SpliceError("no PINS section")
    pins, current = [], None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = [line]
            pins.append(current)
        elif current is None:
            raise SpliceError(f"unread line in PINS: {line.strip()[:60]}")
        else:
            current.append(line)
    supply = [pin for pin in pins if "+ SPECIAL" in pin[0]]
    signal = [pin for pin in pins if "+ SPECIAL" not in pin[0]]
    return lines[:start + 1] + [line for pin in signal + supply for line in pin] + lines[end:]


def write_def(path, before, entries, order, after):
    before = supply_pins_last(before)
    with open(path, "w") as out:
        out.writelines(before)
        for name in order:
            out.writelines(entries[name])
        out.writelines(after)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut", help="cut held nets at their removed pins")
    cut.add_argument("--edited", required=True, help="DEF of the edit stage")
    cut.add_argument("--plan", required=True, help="metal_nets.txt of the edit stage")
    cut.add_argument("--out", required=True)
    cut.add_argument("--report", required=True)
    splice = commands.add_parser("splice", help="splice the routed nets into the cut DEF")
    splice.add_argument("--edited", required=True, help="DEF after the cut")
    splice.add_argument("--routed", required=True, help="DEF of the held-wire route")
    splice.add_argument("--plan", required=True)
    splice.add_argument("--branches", required=True, help="metal_branches.txt of the route")
    splice.add_argument("--out", required=True)
    splice.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        command_cut(args)
    else:
        command_splice(args)


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        sys.exit(f"metal_splice: {error}")
