#!/usr/bin/env python3
# ============================================================================
# hold_causes.py  Hold buffers of a routed netlist by cause
# ============================================================================

import argparse
import collections
import re
import sys

import netlist as nl
from results import Results

CAUSES = [
    ("scan", "Scan links (SI)"),
    ("fill", "Fill port registers"),
    ("descriptor", "Descriptor loads, iterators and REC"),
    ("register_file", "Register file inputs"),
    ("sram", "SRAM inputs"),
    ("rest", "Other"),
]

HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = re.compile(r"HB\d+xp67_ASAP7_75t_\w+$")

# Sources seen in a combinational fan-in cone
FILL_PORT, CFG_REGISTER, CORE_REGISTER, OTHER_PORT, MACRO = 1, 2, 4, 8, 16

SCAN_PIN = "SI"
DESCRIPTOR_UNITS = re.compile(r"u_iter_|u_issue\.")
REGISTER_FILE = re.compile(r"u_regs\.")


def read_netlist(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[-1] != "endmodule":
        raise nl.ReadError(f"{path}: does not close with endmodule, so it may be cut short")
    return nl.Netlist(path)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist views
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path, lef, liberty, clocks):
        self.netlist = read_netlist(path)
        self.views = nl.read_lef(lef)
        self.kinds = nl.read_liberty_kinds(liberty)
        self.clocks = clocks
        for clock in clocks:
            if clock not in self.netlist.ports:
                raise nl.ReadError(f"{path}: no clock port {clock}")

        for name, instance in self.netlist.instances.items():
            view = self.views.get(instance.master)
            if view is None:
                raise nl.ReadError(f"no LEF view of {instance.master} ({name})")
            if not nl.is_block(view) and not nl.is_physical(view) and instance.master not in self.kinds:
                raise nl.ReadError(f"no Liberty cell {instance.master} ({name})")

        def direction(master, pin, full):
            found = self.views[master]["pins"].get(full) or self.views[master]["pins"].get(pin)
            if not found:
                raise nl.ReadError(f"no LEF pin {master}/{full}")
            return found["direction"].lower()

        self.drivers, self.loads = self.netlist.connectivity(direction)
        self._domains = {}
        self._cones = {}

    def kind(self, name):
        instance = self.netlist.instances[name]
        if nl.is_block(self.views[instance.master]):
            return "block"
        return self.kinds.get(instance.master, {"kind": "physical"})["kind"]

    def net(self, name, pin):
        net = self.netlist.instances[name].pins.get(pin)
        return None if net is None else self.netlist.resolve(net)

    def is_hold_buffer(self, name):
        master = self.netlist.instances[name].master
        return bool(HOLD_NAME.match(name) or DELAY_MASTER.match(master))

    # Clock domain of a register
    def domain(self, name):
        kind = self.kinds[self.netlist.instances[name].master]
        net = self.net(name, kind["clocks"][0]) if kind["clocks"] else None
        path = []
        while True:
            if net is None:
                found = None
                break
            if net in self._domains:
                found = self._domains[net]
                break
            path.append(net)
            if len(path) > 256:
                raise nl.ReadError(f"clock of {name} lies below more than 256 cells")
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None or driver == "port":
                found = pin if driver == "port" and pin in self.clocks else None
                break
            above = self.kinds.get(self.netlist.instances[driver].master, {"kind": "other"})
            if above["kind"] == "gate":
                net = self.net(driver, above["clocks"][0])
            elif above["kind"] in ("buffer", "inverter"):
                net = self.net(driver, above["inputs"][0])
            else:
                found = None
                break
        for item in path:
            self._domains[item] = found
        return found

    # Sources of a net's combinational fan-in cone, iterative for the deep
    # arithmetic of the lanes
    def cone(self, start):
        if start in self._cones:
            return self._cones[start]
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in self._cones:
                continue
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None:
                self._cones[net] = 0
                continue
            if driver == "port":
                self._cones[net] = FILL_PORT if pin.startswith("fill_") else OTHER_PORT
                continue
            kind = self.kind(driver)
            if kind in ("flop", "latch"):
                clock = self.domain(driver)
                self._cones[net] = CFG_REGISTER if clock == "cfg_clk" else CORE_REGISTER if clock else 0
                continue
            if kind == "block":
                self._cones[net] = MACRO
                continue
            if kind == "gate":
                self._cones[net] = 0
                continue
            inputs = [self.net(driver, pin) for pin in self.kinds[self.netlist.instances[driver].master]["inputs"]]
            inputs = [item for item in inputs if item is not None]
            if expanded:
                active.discard(net)
                tags = 0
                for item in inputs:
                    tags |= self._cones.get(item, 0)
                self._cones[net] = tags
                continue
            if net in active:
                raise nl.ReadError(f"combinational loop through {driver}")
            active.add(net)
            stack.append((net, True))
            stack += [(item, False) for item in inputs if item not in self._cones]
        return self._cones[start]


# ----------------------------------------------------------------------------
# Chains of hold buffers
# ----------------------------------------------------------------------------

def chain_start(design, name):
    """First driver above a hold buffer that is no hold buffer, with the
    port behind any port buffers."""
    seen = set()
    while True:
        if name in seen:
            raise nl.ReadError(f"hold buffers in a loop at {name}")
        seen.add(name)
        inputs = design.kinds[design.netlist.instances[name].master]["inputs"]
        net = design.net(name, inputs[0])
        if net is None:
            raise nl.ReadError(f"hold buffer {name} has no input net")
        driver, pin = design.drivers.get(net, (None, None))
        if driver is None:
            raise nl.ReadError(f"hold buffer {name}: net {net} has no driver")
        if driver == "port" or not design.is_hold_buffer(driver):
            break
        name = driver
    port = None
    while driver != "port" and design.kind(driver) == "buffer":
        net = design.net(driver, design.kinds[design.netlist.instances[driver].master]["inputs"][0])
        driver, pin = design.drivers.get(net, (None, None))
        if driver is None:
            break
    if driver == "port":
        port = pin
    return port


def chain_ends(design, name):
    """Pins below a hold buffer that are no hold buffer's, through every
    hold buffer it drives."""
    ends, stack, seen = [], [name], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for output in design.kinds[design.netlist.instances[current].master]["outputs"]:
            net = design.net(current, output)
            for load, pin in design.loads.get(net, []) if net else []:
                if load != "port" and design.is_hold_buffer(load):
                    stack.append(load)
                else:
                    ends.append((load, pin))
    if not ends:
        raise nl.ReadError(f"hold buffer {name} drives nothing")
    return ends


def cause(design, port, ends):
    """Cause of a buffer, and a remark where a looser reading of the
    classes would count it elsewhere."""
    registers = [(load, pin) for load, pin in ends if load != "port" and design.kind(load) in ("flop", "latch")]
    if any(pin == SCAN_PIN and design.kind(load) == "flop" for load, pin in registers):
        return "scan", None

    data = [(load, pin) for load, pin in registers if pin not in (SCAN_PIN, "SE")
            and pin not in design.kinds[design.netlist.instances[load].master]["clocks"]]
    if any(design.cone(design.net(load, pin)) & FILL_PORT for load, pin in data):
        return "fill", None
    if (port or "").startswith("fill_"):
        return "fill", "port side"
    descriptor = [(load, pin) for load, pin in data
                  if DESCRIPTOR_UNITS.match(plain(load)) and design.domain(load) == "core_clk"]
    if any(design.cone(design.net(load, pin)) & CFG_REGISTER for load, pin in descriptor):
        return "descriptor", None
    remark = "core_clk sources only" if descriptor else None
    if any(REGISTER_FILE.match(plain(load)) and design.domain(load) == "cfg_clk" for load, _ in registers):
        return "register_file", remark
    if any(load != "port" and design.kind(load) == "block" for load, _ in ends):
        return "sram", remark
    return "rest", remark


def rest_label(design, ends):
    load, pin = ends[0]
    if load == "port":
        return f"output port {re.sub(r'[[][0-9]+[]]', '[*]', pin)}"
    master = design.netlist.instances[load].master
    unit = nl.unit_of(load)
    clock = design.domain(load) if design.kind(load) in ("flop", "latch") else None
    return f"{design.kind(load)} pin {pin}, {unit}" + (f", {clock}" if clock else "") \
        + ("" if design.kind(load) != "block" else f" ({master})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed netlist by cause")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "cfg_clk"])
    parser.add_argument("--report", help="file for the table and the buffers' list")
    parser.add_argument("--max-total", type=int, help="most hold buffers allowed")
    parser.add_argument("--result", help="result line of the own check")
    parser.add_argument("--key", default="rse_hold_buffers")
    args = parser.parse_args()
    results = Results(args.result) if args.result else None

    try:
        design = Design(args.netlist, args.lef, args.liberty, args.clocks)
        buffers = sorted(name for name in design.netlist.instances if design.is_hold_buffer(name))
        if not buffers:
            raise nl.ReadError(f"{args.netlist}: no hold buffers")
        found = {}
        for name in buffers:
            kind = design.kinds.get(design.netlist.instances[name].master, {}).get("kind")
            if kind != "buffer":
                raise nl.ReadError(f"hold buffer {name} is a {kind or 'cell without Liberty'}")
            ends = chain_ends(design, name)
            found[name] = (*cause(design, chain_start(design, name), ends), ends)
    except (OSError, ValueError, KeyError, IndexError, RecursionError, nl.ReadError) as error:
        if results:
            results.cannot_run(args.key, str(error))
        sys.exit(f"hold_causes: {error}")

    counts = collections.Counter(item for item, _, _ in found.values())
    remarks = collections.Counter((item, remark) for item, remark, _ in found.values() if remark)
    named = sum(bool(HOLD_NAME.match(name)) for name in buffers)
    masters = collections.Counter(design.netlist.instances[name].master for name in buffers)
    others = collections.Counter(rest_label(design, ends) for item, _, ends in found.values() if item == "rest")

    # Table
    lines = [f"netlist {args.netlist}",
             f"{len(buffers)} hold buffers, {named} named hold<N>, {len(buffers) - named} by delay-cell master", ""]
    width = max(len(label) for _, label in CAUSES) + 2
    lines.append(f"{'cause':{width}s}{'buffers':>9s}{'share':>8s}")
    for key, label in CAUSES:
        lines.append(f"{label:{width}s}{counts[key]:9,d}{100.0 * counts[key] / len(buffers):7.1f}%")
    lines.append(f"{'Total':{width}s}{len(buffers):9,d}{100.0:7.1f}%")
    if remarks:
        lines += ["", "Of these"]
        notes = {"port side": "between a fill port and its input buffer, no register end",
                 "core_clk sources only": "on D of an iterator or REC flop with no cfg_clk register in its cone"}
        for (item, remark), count in sorted(remarks.items()):
            label = dict(CAUSES)[item]
            lines.append(f"  {label}, {notes[remark]}: {count:,d}")
    lines += ["", "Masters"] + [f"  {master:30s}{count:7,d}" for master, count in masters.most_common()]
    if others:
        lines += ["", "Other, by first end pin"] + [f"  {label:60s}{count:7,d}" for label, count in others.most_common()]
    text = "\n".join(lines) + "\n"
    print(text, end="")

    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write(text + "\nBuffers\n")
                for name in buffers:
                    item, _, ends = found[name]
                    report.write(f"{plain(name)} {item} {' '.join(plain(f'{load}/{pin}') for load, pin in ends)}\n")
        except OSError as error:
            sys.exit(f"hold_causes: {error}")

    if results:
        if args.max_total is None:
            results.cannot_run(args.key, "no --max-total given")
        parts = ", ".join(f"{key.replace('_', ' ')} {counts[key]:,d}" for key, _ in CAUSES)
        results.judge(args.key, len(buffers) <= args.max_total,
                      f"{len(buffers):,d} hold buffers and delay cells ({parts}); target at most {args.max_total:,d}")
        results.close()


if __name__ == "__main__":
    main()
