#!/usr/bin/env python3
# ============================================================================
# spef_nets.py  Every net of a routed layout in its SPEF
# ============================================================================

import argparse
import re
import sys

import netlist as nl

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
MAP_ENTRY = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
DIRECTIONS = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B", "FEEDTHRU": "B"}


def plain(name):
    return name.replace("\\", "")


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    """Masters of the components, directions of the ports, and each net
    with its connections and whether it has wiring."""
    masters = {}
    ports = {}
    nets = {}
    specials = set()
    section = None
    entry = []

    def close(text):
        if section == "COMPONENTS":
            words = text.split()
            masters[plain(words[1])] = words[2]
        elif section == "PINS":
            words = text.split()
            found = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
            ports[plain(words[1])] = DIRECTIONS.get(found[1] if found else "", "B")
        elif section == "SPECIALNETS":
            specials.add(plain(text.split()[1]))
        elif section == "NETS":
            name = plain(text.split()[1])
            head = text.split("+")[0]
            pins = [(plain(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            nets[name] = {"pins": pins, "wired": bool(WIRING.search(text))}

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if entry:
                    raise nl.ReadError(f"{path}: {section} ends inside an entry")
                section = None
                continue
            if words[0] == "-" and entry:
                raise nl.ReadError(f"{path}: unended entry {' '.join(entry)[:80]}")
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                close(" ".join(entry))
                entry = []
    if not nets:
        raise nl.ReadError(f"{path}: no nets")
    return masters, ports, nets, specials


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path):
    """Name map and the nets with parasitics, by plain name."""
    names = {}
    nets = []
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                found = MAP_ENTRY.match(line)
                if found:
                    names[f"*{found[1]}"] = found[2]
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    raise nl.ReadError(f"{path}: unread line {line.strip()}")
                nets.append(plain(names.get(words[1], words[1])))
    if not nets:
        raise nl.ReadError(f"{path}: no *D_NET")
    return names, nets


# ----------------------------------------------------------------------------
# Nets without wire or load
# ----------------------------------------------------------------------------

def conn_line(owner, pin, masters, ports, views, index):
    if owner == "PIN":
        return f"*P {index.get(pin, spef_name(pin))} {ports.get(pin, 'B')}"
    master = masters.get(owner)
    if master is None:
        raise nl.ReadError(f"no component {owner}")
    view = views.get(master)
    if view is None or pin not in view["pins"]:
        raise nl.ReadError(f"no LEF pin {master}/{pin}")
    direction = DIRECTIONS.get(view["pins"][pin]["direction"].upper(), "B")
    return f"*I {index[owner]}:{pin} {direction} *D {master}"


def write_spef(source, target, added, masters, ports, views, names):
    index = {plain(name): key for key, name in names.items()}
    last = max((int(key[1:]) for key in names), default=0)
    new_entries = []
    for name, net in added:
        for owner in [name] + [owner for owner, _ in net["pins"] if owner != "PIN"]:
            if owner not in index:
                last += 1
                index[owner] = f"*{last}"
                new_entries.append(f"*{last} {spef_name(owner)}\n")
    with open(source) as handle, open(target, "w") as out:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and not MAP_ENTRY.match(line):
                out.writelines(new_entries)
                new_entries = []
                in_map = False
            out.write(line)
        if new_entries:
            raise nl.ReadError(f"{source}: no name map to extend")
        for name, net in added:
            out.write(f"\n*D_NET {index[name]} 0\n*CONN\n")
            for owner, pin in net["pins"]:
                out.write(conn_line(owner, pin, masters, ports, views, index) + "\n")
            out.write("*END\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that a SPEF holds every net of its DEF")
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output",
                        help="SPEF to write, with zero parasitics for nets that have neither wire nor load")
    args = parser.parse_args()

    try:
        masters, ports, nets, specials = read_def(args.def_file)
        names, extracted = read_spef(args.spef_file)
        views = nl.read_lef(args.lef)
    except (OSError, nl.ReadError) as error:
        sys.exit(f"spef_nets: {error}")

    faults = []
    seen = set()
    for name in extracted:
        if name in seen:
            faults.append(f"{name} has two *D_NET")
        elif name not in nets and name not in specials:
            faults.append(f"{name} of the SPEF is not a net of the DEF")
        seen.add(name)

    routed = []
    bare = []
    for name, net in nets.items():
        if name in seen:
            continue
        if net["wired"] or len(net["pins"]) > 1:
            routed.append(name)
        else:
            bare.append(name)
    for name in routed:
        state = "routed" if nets[name]["wired"] else f"{len(nets[name]['pins'])} pins, unrouted"
        faults.append(f"{name} ({state}) has no parasitics")
    if bare and not args.output:
        faults.extend(f"{name} (no wire, no load) has no *D_NET" for name in bare)

    print(f"spef_nets: {len(nets)} nets in {args.def_file}, {len(seen)} with parasitics in {args.spef_file}")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        if len(faults) > 20:
            print(f"FAIL and {len(faults) - 20} more")
        sys.exit(1)

    if args.output:
        added = [(name, nets[name]) for name in bare]
        try:
            write_spef(args.spef_file, args.output, added, masters, ports, views, names)
        except (OSError, nl.ReadError) as error:
            sys.exit(f"spef_nets: {error}")
        print(f"spef_nets: {len(added)} nets without wire or load written with zero parasitics"
              + (": " + " ".join(name for name, _ in added) if added else ""))


if __name__ == "__main__":
    main()
