#!/usr/bin/env python3
# ============================================================================
# chain_listing.py  Scan chain listing traced from a routed netlist
# ============================================================================

import argparse
import collections
import fnmatch
import os
import re
import sys

import netlist as nl
from check_floorplan import read_settings, tcl_list


class TraceError(Exception):
    pass


def drive_free(master):
    return re.sub(r"x[0-9p]+_", "x_", master)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Chains:
    def __init__(self, design, views, settings):
        self.design = design
        self.views = views
        self.scan_flop = tcl_list(settings["scan_flop_map"])[1]
        self.lockup = drive_free(settings["scan_lockup"])
        self.passthrough = tcl_list(settings["scan_passthrough"])
        self.clocks = tcl_list(settings["scan_clocks"])
        self.in_port = settings["scan_in_port"]
        self.out_port = settings["scan_out_port"]
        self.count = int(settings["scan_chains"])
        self.drivers, self.loads = design.connectivity(self.direction)
        self.dead = []

    def direction(self, master, pin, full):
        view = self.views.get(master)
        if view is None:
            raise TraceError(f"no LEF view of {master}")
        found = view["pins"].get(full) or view["pins"].get(pin)
        if found is None:
            raise TraceError(f"{master} has no pin {full}")
        return found["direction"].lower()

    def is_lockup(self, instance):
        return drive_free(instance.master) == self.lockup

    def drives(self, net):
        return bool(net) and bool(self.loads.get(self.design.resolve(net)))

    # Clock port behind a clock pin, through buffers, inverters and gates
    def clock_of(self, instance):
        net = instance.pins.get("CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = self.drivers.get(self.design.resolve(net))
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1] if driver[1] in self.clocks else None
            cell = self.design.instances[driver[0]]
            if cell.master.startswith("ICG"):
                net = cell.pins.get("CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", cell.master):
                net = cell.pins.get("A")
            else:
                return None
        return None

    # Scan loads of a net through the link's buffers and inverters, each
    # as (kind, instance or port, inversions on the way)
    def scan_loads(self, net, depth=0):
        if depth > 32:
            raise TraceError(f"a link passes more than 32 cells at {net}")
        found = []
        for name, pin in self.loads.get(self.design.resolve(net), []):
            if name == "port":
                if pin.startswith(f"{self.out_port}["):
                    found.append(("port", pin, 0))
                continue
            instance = self.design.instances[name]
            if pin == "SI" and instance.master.startswith(self.scan_flop):
                # A flop left behind by a metal move keeps its inputs
                # but drives nothing, so it is no link of the chain
                if self.drives(instance.pins.get("QN")):
                    found.append(("flop", instance, 0))
                else:
                    self.dead.append(instance.name)
            elif pin == "D" and self.is_lockup(instance):
                found.append(("lockup", instance, 0))
            elif pin == "A" and "Y" in instance.pins:
                inverts = instance.master.startswith(("INV", "CKINV"))
                if inverts or any(fnmatch.fnmatchcase(instance.master, pattern) for pattern in self.passthrough):
                    for kind, load, inversions in self.scan_loads(instance.pins["Y"], depth + 1):
                        found.append((kind, load, inversions + inverts))
        return found

    def trace(self, chain):
        port_in, port_out = f"{self.in_port}[{chain}]", f"{self.out_port}[{chain}]"
        if ("port", port_in) not in self.drivers.values():
            raise TraceError(f"chain {chain}: no net on {port_in}")
        net = port_in
        items, seen, inversions = [], set(), 0
        while True:
            found = self.scan_loads(net)
            if not found:
                raise TraceError(f"chain {chain} stops after {len(items)} cells, short of {port_out}")
            if len(found) > 1:
                names = [load if kind == "port" else load.name for kind, load, _ in found]
                raise TraceError(f"chain {chain} after {len(items)} cells: {len(found)} scan loads {names[:4]}")
            kind, load, link = found[0]
            inversions += link
            if kind == "port":
                if load != port_out:
                    raise TraceError(f"chain {chain} ends at {load}, not at {port_out}")
                return items, inversions
            if load.name in seen:
                raise TraceError(f"chain {chain} passes {load.name} twice")
            seen.add(load.name)
            if kind == "lockup":
                items.append(("lockup", load))
                net = load.pins.get("Q")
            else:
                clock = self.clock_of(load)
                if clock is None:
                    raise TraceError(f"chain {chain}: {load.name} is clocked from no port of {self.clocks}")
                items.append((clock, load))
                pins = self.views[load.master]["pins"]
                inversions += "QN" in pins and "Q" not in pins
                net = load.pins.get("QN")
            if not net:
                raise TraceError(f"chain {chain} stops at {load.name}")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain listing of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="listing of chain, clock or 'lockup', instance")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        chains = Chains(nl.Netlist(args.netlist), nl.read_lef(args.lef), read_settings(args.settings))
        traced = [chains.trace(chain) for chain in range(chains.count)]
    except (OSError, KeyError, nl.ReadError, TraceError) as error:
        print(f"chain_listing: {error}")
        return 1

    with open(f"{args.out}.new", "w") as listing:
        for chain, (items, _) in enumerate(traced):
            for clock, instance in items:
                listing.write(f"{chain} {clock} {def_name(instance.name)}\n")
    os.replace(f"{args.out}.new", args.out)

    with open(args.report, "w") as report:
        report.write(f"# generated by scripts/chain_listing.py from {args.netlist}\n")
        report.write(f"listing {args.out}\n\n")
        report.write(f"{'chain':>5s} {'flops':>6s} {'lockups':>7s} {'spares':>6s} {'inversions':>10s} {'polarity':>9s}"
                     f"  clocks\n")
        for chain, (items, inversions) in enumerate(traced):
            clocks = collections.Counter(clock for clock, _ in items if clock != "lockup")
            spares = sum(instance.name.startswith("spare_") for clock, instance in items if clock != "lockup")
            report.write(f"{chain:5d} {sum(clocks.values()):6d} {len(items) - sum(clocks.values()):7d} {spares:6d} "
                         f"{inversions:10d} {'inverted' if inversions % 2 else 'true':>9s}  "
                         f"{', '.join(f'{clock} {count}' for clock, count in clocks.items())}\n")
        report.write("\nspare flops on a chain\n")
        for chain, (items, _) in enumerate(traced):
            for position, (clock, instance) in enumerate(items):
                if instance.name.startswith("spare_"):
                    report.write(f"  chain {chain} position {position} {clock} {instance.name}\n")
        report.write("\nscan inputs on a chain net whose flop drives nothing\n")
        for name in sorted(set(chains.dead)):
            report.write(f"  {name}\n")
    lengths = [sum(clock != "lockup" for clock, _ in items) for items, _ in traced]
    print(f"chain_listing: {len(traced)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(items) for items, _ in traced) - sum(lengths)} lockups, {len(set(chains.dead))} flops left off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
