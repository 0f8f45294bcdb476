# ============================================================================
# spares.py  Spare cell groups: settings, plan file and keep-out areas
# ============================================================================

import re

import numpy

from check_floorplan import Design, read_lef, read_settings, tcl_list
from netlist import unit_of

SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)$")
FLOP_MASTER = re.compile(r"(SDF|DFF)")

# Units of the pool's reach rule, from the finer units of netlist.py
UNIT_OF_CLASS = {
    "lanes": "lanes",
    "adder tree": "queues and accumulator",
    "accumulator": "queues and accumulator",
    "queues": "queues and accumulator",
    "datapath, other": "queues and accumulator",
    "result path": "drain and result path",
    "drain": "drain and result path",
    "registers": "register file and control",
    "control": "register file and control",
    "top": "register file and control",
    "issue": "iterators",
    "iterators": "iterators",
    "fill": "fill port",
}
POOL_UNITS = ["register file and control", "drain and result path", "queues and accumulator", "lanes",
              "iterators", "fill port"]


def pool_unit(name):
    return UNIT_OF_CLASS.get(unit_of(name), "register file and control")


# ----------------------------------------------------------------------------
# Settings of the pool
# ----------------------------------------------------------------------------

class PoolSettings:
    def __init__(self, path):
        values = read_settings(path)
        cells = tcl_list(values["spare_cells"])
        self.cells = dict(zip(cells[0::2], cells[1::2]))
        reach = tcl_list(values["spare_reach"])
        self.reach = {key: float(value) for key, value in zip(reach[0::2], reach[1::2])}
        self.clearance = float(values["spare_clearance"])
        self.port_depth = float(values["spare_port_depth"])
        self.macro_halo = float(values["macro_halo"])
        self.max_rows = int(values["spare_group_rows"])
        # Least space between the boxes of two planned groups; without it
        # groups may be planned overlapping and legalisation spreads them
        self.group_gap = float(values["spare_group_gap"]) if "spare_group_gap" in values else None

    def reach_of(self, unit):
        return self.reach["lanes"] if unit == "lanes" else self.reach["other"]

    def reach_of_flop(self, name):
        """Reach of a flop: its finer unit's where the settings give one, else its pool unit's."""
        finer = unit_of(name)
        if finer in self.reach and finer != "other":
            return self.reach[finer]
        return self.reach_of(pool_unit(name))


# ----------------------------------------------------------------------------
# Plan file, written by spare_plan.py and read by the flow and the check
# ----------------------------------------------------------------------------

def read_plan(path):
    values = read_settings(path)
    groups = []
    for line in values["spare_groups"].strip().splitlines():
        words = line.split()
        if not words:
            continue
        number, x, y = int(words[0]), float(words[1]), float(words[2])
        groups.append({"number": number, "x": x, "y": y, "unit": " ".join(words[3:]).strip("{}")})
    keepouts = []
    for line in values["spare_keepouts"].strip().splitlines():
        words = line.split()
        if words:
            keepouts.append((words[0], *map(float, words[1:5])))
    return groups, keepouts


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def load_layout(def_path, lef_paths):
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    design = Design(def_path, required=("COMPONENTS", "PINS"))
    return design, masters


def functional_flops(design):
    """Names, origins and pool units of the design's own flops."""
    names, points, units = [], [], []
    for name, component in design.components.items():
        if SPARE_NAME.match(name) or not FLOP_MASTER.match(component["master"]):
            continue
        if component["at"] is None:
            continue
        names.append(name)
        points.append(component["at"])
        units.append(pool_unit(name))
    return names, numpy.array(points), units


def macro_boxes(design, masters):
    """Box and pin edge x of each macro."""
    boxes = []
    for name, component in design.components.items():
        view = masters.get(component["master"])
        if view is None or not view["class"].startswith("BLOCK"):
            continue
        x, y = component["at"]
        width, height = view["size"]
        west = any(x0 <= 0.0 for pin in view["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                   for _, x0, _, _, _ in pin["rects"])
        flipped = component["orient"] in ("FN", "S", "MY")
        pins_west = west != flipped
        boxes.append({"name": name, "box": (x, y, x + width, y + height), "pin_x": x if pins_west else x + width})
    return boxes


def port_regions(design, core, depth, join=5.0):
    """Runs of pins along each edge, reaching depth um into the core."""
    die = design.die
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin in design.pins.values():
        if pin["at"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        edges[edge].append(y if edge in ("west", "east") else x)
    regions = []
    for edge, places in edges.items():
        places.sort()
        runs = []
        for place in places:
            if runs and place - runs[-1][1] <= join:
                runs[-1][1] = place
            else:
                runs.append([place, place])
        for low, high in runs:
            low, high = low - 1.0, high + 1.0
            if edge == "west":
                regions.append((f"ports_{edge}", die[0], low, core[0] + depth, high))
            elif edge == "east":
                regions.append((f"ports_{edge}", core[2] - depth, low, die[2], high))
            elif edge == "south":
                regions.append((f"ports_{edge}", low, die[1], high, core[1] + depth))
            else:
                regions.append((f"ports_{edge}", low, core[3] - depth, high, die[3]))
    return regions


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
