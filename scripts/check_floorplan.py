#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Floorplan, pins and scan chains of a placed DEF
# ------------------------------------------------------------------
"""Checks a placed DEF of the rse block against the layout settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

def read_settings(path):
    """Values of the plain 'set name value' lines of a Tcl settings file."""
    text = open(path).read()
    values = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            values[name] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            values[name] = text[start:end].split("#")[0].strip()
            position = end
    return values


def tcl_list(text):
    """Split a Tcl list one level deep."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef(path, masters):
    """Size, class and pin rectangles of each macro in a LEF file."""
    master = pin = None
    layer = None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "size": None, "class": "", "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            master["pins"][words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
            master = None


def pin_side(master):
    """Vertical edge that holds a master's signal pins in R0."""
    width = master["size"][0]
    west = east = 0
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, _, x1, _ in pin["rects"]:
            if x0 <= 0.0:
                west += 1
            elif x1 >= width:
                east += 1
    if west and not east:
        return "west"
    if east and not west:
        return "east"
    return "both"


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def sections(text):
    """Body of each DEF section, keyed by section name."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    """Statements of a section, each from '-' to ';', as word lists."""
    for chunk in re.split(r";\s*\n", body):
        words = chunk.split()
        if words and words[0] == "-":
            yield words[1:]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, required=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count, _, step, _ = map(int, match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        parts = sections(text)
        for name in required:
            if name not in parts:
                raise ValueError(f"{path} has no {name} section")
        self.components = {}
        for words in statements(parts.get("COMPONENTS", "")):
            name, master = words[0], words[1]
            status = location = orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    status = word
                    location = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                    orient = words[index + 5]
            self.components[unescape(name)] = {"master": master, "status": status, "at": location, "orient": orient}
        self.pins = {}
        for words in statements(parts.get("PINS", "")):
            name = words[0]
            pin = {"net": None, "layers": set(), "at": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["at"] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
            self.pins[name] = pin
        self.blockages = []
        for words in statements(parts.get("BLOCKAGES", "")):
            if words[0] == "PLACEMENT" and "RECT" in words and "SOFT" not in words:
                at = words.index("RECT")
                box = [int(words[at + i]) / self.dbu for i in (2, 3, 6, 7)]
                self.blockages.append(box)
        self.special_layers = defaultdict(set)
        for words in statements(parts.get("SPECIALNETS", "")):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and re.match(r"M\d+$|Pad$", words[index + 1]):
                    self.special_layers[words[0]].add(words[index + 1])
                elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                    self.special_layers[words[0]].add(words[index + 1])
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.pin_net = {}
        for words in statements(parts.get("NETS", "")):
            name = unescape(words[0])
            members = []
            index = 1
            while index < len(words) and words[index] == "(":
                members.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = members
            for member in members:
                self.pin_net[member] = name
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    self.net_layers[name].add(words[position + 1])


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Checker:
    def __init__(self, settings, masters):
        self.settings = settings
        self.masters = masters
        self.failures = 0

    def result(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failures += 1

    def box(self, design, name):
        component = design.components[name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["at"]
        return x, y, x + width, y + height

    def area(self, design, blocks):
        total = 0.0
        for component in design.components.values():
            master = self.masters[component["master"]]
            if ("BLOCK" in master["class"]) != blocks:
                continue
            if "SPACER" in master["class"]:
                continue
            total += master["size"][0] * master["size"][1]
        return total

    def core(self, design):
        margin_x, margin_y = map(float, tcl_list(self.settings["core_margin"]))
        x0, y0, x1, y1 = design.die
        return x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y

    def utilization(self, design):
        x0, y0, x1, y1 = self.core(design)
        return (self.area(design, False) + self.area(design, True)) / ((x1 - x0) * (y1 - y0))

    def row_height(self):
        return self.masters[self.settings["tap_master"]]["size"][1]

    def macros(self, design):
        found = {}
        entries = tcl_list(self.settings["macros"])
        for key, master, pattern in zip(entries[0::3], entries[1::3], entries[2::3]):
            names = [name for name, component in design.components.items()
                     if component["master"] == master and fnmatch.fnmatchcase(name, pattern)]
            found[key] = names
        return found

    # Utilization -----------------------------------------------------

    def check_outline(self, design, stage):
        die = [float(value) for value in tcl_list(self.settings["die_area"])]
        core = [float(value) for value in tcl_list(self.settings["core_area"])]
        self.result(f"die_area_{stage}", all(abs(a - b) < 1e-3 for a, b in zip(design.die, die)),
                    f"die {' '.join(f'{v:.3f}' for v in design.die)}, fixed {' '.join(f'{v:.3f}' for v in die)}")
        # Rows stop at macros and the first and last rows can carry no
        # cells, so their extent lies within one row of the core's edges
        if not design.rows:
            self.result(f"core_area_{stage}", False, "no rows in the DEF")
            return
        height = self.row_height()
        found = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                 max(row[2] for row in design.rows), max(row[1] for row in design.rows) + height)
        inside = found[0] >= core[0] - 1e-3 and found[1] >= core[1] - 1e-3 and \
            found[2] <= core[2] + 1e-3 and found[3] <= core[3] + 1e-3
        near = all(abs(a - b) <= height + 1e-3 for a, b in zip(found, core))
        self.result(f"core_area_{stage}", inside and near and self.core(design) == tuple(core),
                    f"rows {' '.join(f'{v:.3f}' for v in found)}, fixed core {' '.join(f'{v:.3f}' for v in core)}")

    def check_utilization(self, start, placed):
        target = float(self.settings["start_utilization"])
        growth = float(self.settings["place_utilization_growth"])
        # Taps come after the floorplan, but the outline was sized for them
        x0, y0, x1, y1 = self.core(start)
        taps = sum(self.masters[c["master"]]["size"][0] * self.masters[c["master"]]["size"][1]
                   for c in placed.components.values() if c["master"] == self.settings["tap_master"])
        value = self.utilization(start) + taps / ((x1 - x0) * (y1 - y0))
        print(f"FIGURE utilization_start: {100 * value:.2f}% (synthesized cells, taps and macros over the core), "
              f"specification {100 * target:.0f}%")
        final = self.utilization(placed)
        print(f"FIGURE utilization_placed: {100 * final:.2f}% (every placed cell and macro over the core)")
        self.result("utilization_placed", value - 0.005 <= final <= value + growth,
                    f"{100 * final:.2f}% placed, at most {100 * (value + growth):.1f}%")

    # Macros ----------------------------------------------------------

    def check_macros(self, design):
        found = self.macros(design)
        words = self.settings["macro_sides"].split()
        sides = dict(zip(words[0::2], words[1::2]))
        halo = float(self.settings["macro_halo"])
        channel = float(self.settings["macro_channel_min"])
        core = self.core(design)
        boxes = {}
        for key, names in found.items():
            if len(names) != 1:
                self.result(f"macro_{key}", False, f"{len(names)} instances match")
                continue
            name = names[0]
            component = design.components[name]
            boxes[key] = self.box(design, name)
            orient = {"N": "R0", "FN": "MY"}.get(component["orient"], component["orient"])
            faces = pin_side(self.masters[component["master"]])
            if orient == "MY":
                faces = {"west": "east", "east": "west"}.get(faces, faces)
            self.result(f"macro_{key}_orient", orient in ("R0", "MY") and faces == sides.get(key),
                        f"{name} {orient}, pins facing {faces if orient in ('R0', 'MY') else 'neither side'}")
            self.result(f"macro_{key}_fixed", component["status"] in ("FIXED", "FIRM"), f"{name} {component['status']}")
        for key, (x0, y0, x1, y1) in boxes.items():
            side = sides.get(key)
            inside = core[0] - 1e-6 <= x0 and x1 <= core[2] + 1e-6 and core[1] - 1e-6 <= y0
            strip = (x1, y0, x1 + channel, y1) if side == "east" else (x0 - channel, y0, x0, y1)
            blocked = [other for other, box in boxes.items() if other != key and overlap(strip, box)]
            open_strip = strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6
            self.result(f"macro_{key}_channel", inside and open_strip and not blocked,
                        f"{channel:g} um on the {side} edge" + (f", blocked by {blocked}" if blocked else ""))

        # Keep-outs: no cell within the halo, none in a row too short for taps
        keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
        shortest = float(self.settings["tap_row_min"])
        short_rows = [(x0, y, x1, y + self.row_height()) for x0, y, x1 in design.rows if x1 - x0 < shortest]
        intruders = 0
        stranded = 0
        for name, component in design.components.items():
            master = self.masters[component["master"]]
            if "BLOCK" in master["class"] or component["at"] is None:
                continue
            box = self.box(design, name)
            if any(overlap(box, keepout) for keepout in keepouts):
                intruders += 1
            if any(overlap(box, row) for row in short_rows):
                stranded += 1
        unplaced = [name for name, c in design.components.items() if c["status"] not in ("PLACED", "FIXED", "FIRM")]
        self.result("cells_placed", not unplaced, f"{len(design.components) - len(unplaced)} of {len(design.components)} placed")
        self.result("keepouts", intruders == 0, f"{intruders} cells inside a macro halo of {halo:g} um")
        self.result("short_rows", stranded == 0,
                    f"{len(short_rows)} rows under {shortest:g} um, {stranded} cells in them")

    # Pins ------------------------------------------------------------

    def edge_of(self, design, at):
        x0, y0, x1, y1 = design.die
        distances = {"left": at[0] - x0, "right": x1 - at[0], "bottom": at[1] - y0, "top": y1 - at[1]}
        return min(distances, key=distances.get)

    def check_pins(self, design):
        x0, y0, x1, y1 = design.die
        horizontal, vertical = self.settings["pin_layer_hor"], self.settings["pin_layer_ver"]
        signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        unplaced = [name for name, pin in signal.items() if pin["at"] is None]
        self.result("pins_placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal ports")
        claimed = set()
        centre = tcl_list(self.settings["pin_centre_ports"])
        spread = 0.05 * (x1 - x0)
        for name in centre:
            pin = signal.get(name)
            good = pin is not None and pin["at"] is not None and self.edge_of(design, pin["at"]) == "top" \
                and abs(pin["at"][0] - (x0 + x1) / 2) <= spread and pin["layers"] <= {vertical}
            self.result(f"pin_{name}", good, "north edge centre" if good else f"at {pin and pin['at']}")
            claimed.add(name)
        groups = tcl_list(self.settings["pin_groups"])
        for patterns, edge, low, high, _ in zip(*[iter(groups)] * 5):
            patterns = tcl_list(patterns)
            names = [name for name in signal if name not in claimed
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            claimed.update(names)
            span = (y0 + float(low) * (y1 - y0), y0 + float(high) * (y1 - y0)) if edge in ("left", "right") \
                else (x0 + float(low) * (x1 - x0), x0 + float(high) * (x1 - x0))
            layer = horizontal if edge in ("left", "right") else vertical
            wrong = []
            for name in names:
                pin = signal[name]
                if pin["at"] is None:
                    continue
                along = pin["at"][1] if edge in ("left", "right") else pin["at"][0]
                if self.edge_of(design, pin["at"]) != edge or not span[0] - 0.5 <= along <= span[1] + 0.5 \
                        or not pin["layers"] <= {layer}:
                    wrong.append(name)
            self.result(f"pins_{'_'.join(p.strip('*_') for p in patterns)}", names and not wrong,
                        f"{len(names)} ports on the {edge} edge, {span[0]:.1f} to {span[1]:.1f} um, {layer}"
                        + (f"; misplaced {wrong[:4]}" if wrong else ""))
        stray = sorted(set(signal) - claimed)
        self.result("pins_grouped", not stray, f"{len(stray)} ports in no group {stray[:4]}")

    # Scan chains -----------------------------------------------------

    def check_chains(self, design):
        plain, scan = tcl_list(self.settings["scan_flop_map"])
        lockup = self.settings["scan_lockup"]
        # Setup repair puts inverter pairs on some links of a routed
        # layout, so the trace passes inverters as well as the buffers
        passthrough = tcl_list(self.settings["scan_passthrough"]) + ["INV*"]
        clocks = tcl_list(self.settings["scan_clocks"])
        count = int(self.settings["scan_chains"])

        def drives(inst):
            return len(design.nets.get(design.pin_net.get((inst, "QN")), [])) > 1

        # A spare flop joins the chains once a metal change takes it off
        # its group's tie
        def spare_used(name):
            tie = design.pin_net.get((name.rsplit("_", 1)[0] + "_tielo", "L"))
            return drives(name) or any(design.pin_net.get((name, pin)) != tie for pin in ("D", "SI", "SE"))

        # A flop left behind by a metal move keeps its inputs but drives
        # nothing, so it is no link of a chain
        scan_cells = {name for name, c in design.components.items() if c["master"].startswith(scan)}
        spares = {name for name in scan_cells if name.startswith("spare_")}
        used = {name for name in spares if spare_used(name)}
        left = {name for name in scan_cells - spares if not drives(name)}
        flops = (scan_cells - spares - left) | used
        plain_left = [name for name, c in design.components.items() if c["master"].startswith(plain)]
        self.result("scan_flops", flops and not plain_left,
                    f"{len(flops)} scan flops ({len(used)} of them used spares), {len(plain_left)} plain ones left"
                    + (f", {len(left)} driving nothing left out {sorted(left)[:2]}" if left else ""))

        def loads(net):
            found, seen, todo = [], set(), [net]
            while todo:
                current = todo.pop()
                if current in seen or current is None:
                    continue
                seen.add(current)
                for inst, pin in design.nets.get(current, []):
                    if inst == "PIN":
                        continue
                    master = design.components[inst]["master"]
                    if master.startswith(scan) and pin == "SI" and inst not in left:
                        found.append((inst, "QN"))
                    elif master == lockup and pin == "D":
                        found.append((inst, "Q"))
                    elif pin == "A" and any(fnmatch.fnmatchcase(master, p) for p in passthrough):
                        todo.append(design.pin_net.get((inst, "Y")))
            return found, seen

        def clock_of(inst):
            net = design.pin_net.get((inst, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                members = design.nets.get(net, [])
                ports = [pin for inst_name, pin in members if inst_name == "PIN" and pin in clocks]
                if ports:
                    return ports[0]
                drivers = [(i, p) for i, p in members if i != "PIN" and p in ("GCLK", "Y")]
                if not drivers:
                    return None
                driver, pin = drivers[0]
                net = design.pin_net.get((driver, "CLK" if pin == "GCLK" else "A"))
            return None

        lengths, visited, mixed, broken = [], set(), [], []
        for chain in range(count):
            port_in, port_out = f"{self.settings['scan_in_port']}[{chain}]", f"{self.settings['scan_out_port']}[{chain}]"
            net = design.pins.get(port_in, {}).get("net")
            length, previous, latch = 0, None, False
            ended = False
            for _ in range(len(flops) + 16):
                found, reached = loads(net)
                if any(("PIN", port_out) in design.nets.get(n, []) for n in reached) and not found:
                    ended = True
                    break
                if len(found) != 1:
                    broken.append(f"chain {chain} forks or stops after {length} flops")
                    break
                inst, output = found[0]
                if design.components[inst]["master"] == lockup:
                    latch = True
                else:
                    if inst in visited:
                        broken.append(f"chain {chain} meets {inst} twice")
                        break
                    visited.add(inst)
                    clock = clock_of(inst)
                    if previous is not None and clock != previous and not latch:
                        mixed.append(f"chain {chain} changes from {previous} to {clock} without a lockup")
                    previous, latch = clock, False
                    length += 1
                net = design.pin_net.get((inst, output))
            if not ended and not broken:
                broken.append(f"chain {chain} does not reach {port_out}")
            lengths.append(length)
        self.result("scan_chains", not broken, f"{count} chains, lengths {lengths}" + (f"; {broken[:3]}" if broken else ""))
        self.result("scan_coverage", visited == flops, f"{len(visited)} of {len(flops)} scan flops on a chain")
        spread = max(lengths) - min(lengths) if lengths else 0
        self.result("scan_balance", lengths and spread <= max(1, 0.01 * sum(lengths) / len(lengths)),
                    f"longest {max(lengths)}, shortest {min(lengths)}")
        self.result("scan_clocks", not mixed, "no chain mixes clocks without a lockup" if not mixed else "; ".join(mixed[:3]))

    # Layers ----------------------------------------------------------

    def check_layers(self, design):
        low, high = self.settings["signal_layers"].split("-")
        supply = set(tcl_list(self.settings["supply_layers"]))
        number = lambda layer: int(layer[1:])
        self.result("signal_layer_range", number(low) >= 1 and number(high) <= 7,
                    f"signals on {low} to {high}")
        signal_pins = {layer for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
        routed = {layer for layers in design.net_layers.values() for layer in layers}
        stray = sorted(layer for layer in signal_pins | routed
                       if not re.match(r"M\d+$", layer) or not number(low) <= number(layer) <= number(high))
        self.result("signal_layers", not stray and not (supply & (signal_pins | routed)),
                    f"signal pins and wires on {sorted(signal_pins | routed)}")
        nets = [self.settings["pdn_power"], self.settings["pdn_ground"]]
        missing = [f"{net}/{layer}" for net in nets for layer in supply if layer not in design.special_layers.get(net, set())]
        others = [net for net, layers in design.special_layers.items() if net not in nets and layers & supply]
        self.result("supply_layers", not missing and not others,
                    f"{' and '.join(sorted(supply))} carry {', '.join(nets)} only" + (f"; missing {missing}" if missing else ""))
        pin_layer = self.settings["pdn_pin_layer"]
        wrong = [name for name in nets if design.pins.get(name, {}).get("layers") != {pin_layer}]
        self.result("supply_pins", not wrong, f"{', '.join(nets)} pins on {pin_layer}" + (f"; not {wrong}" if wrong else ""))


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = {}
    for path in sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))):
        name = os.path.basename(path)
        if name.startswith("asap7sc7p5t_28_") or name.startswith(("fakeram", "fakeregfile")) or name == settings["tech_lef"]:
            read_lef(path, masters)
    if not masters:
        raise ValueError(f"no LEF read from {args.platform}")

    placed = Design(args.def_file)
    start = Design(args.start, required=("COMPONENTS",))
    unknown = {c["master"] for d in (placed, start) for c in d.components.values()} - set(masters)
    if unknown:
        raise ValueError(f"masters without a LEF: {sorted(unknown)[:5]}")

    checker = Checker(settings, masters)
    checker.check_outline(start, "floorplan")
    checker.check_outline(placed, "placed")
    checker.check_utilization(start, placed)
    checker.check_macros(placed)
    checker.check_pins(placed)
    checker.check_chains(placed)
    checker.check_layers(placed)
    print(f"{'FAILED' if checker.failures else 'PASSED'}: {checker.failures} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        sys.exit(1)
