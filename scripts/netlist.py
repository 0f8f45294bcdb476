# ============================================================================
# netlist.py  Flat netlists, LEF views and Liberty cell kinds
# ============================================================================

import collections
import gzip
import re

Instance = collections.namedtuple("Instance", "name master pins")


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for raw in open(path):
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] == name:
                    master = pin = None
    if not masters:
        raise ReadError(f"no macros in {paths}")
    return masters


def is_physical(view):
    return view["class"] in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or view["class"].startswith("ENDCAP")


def is_filler(view):
    return view["class"] == "CORE SPACER"


def is_block(view):
    return view["class"].startswith("BLOCK")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty_kinds(paths):
    """Kind of each cell: flop, latch, gate (integrated clock gate),
    buffer, inverter or logic, with its clock and output pins."""
    kinds = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
        if not starts:
            raise ReadError(f"no cells in {path}")
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[found.end():end]
            pins = {}
            for name, pin in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
                pins[name] = {"direction": direction[1] if direction else "",
                              "clock": bool(re.search(r"\bclock\s*:\s*true", pin)),
                              "function": function[1].strip() if function else None}
            inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
            outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"] in (
                    inputs[0], f"({inputs[0]})"):
                kind = "buffer"
            elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"] in (
                    f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                kind = "inverter"
            else:
                kind = "logic"
            clocks = [name for name in inputs if pins[name]["clock"]]
            if kind == "gate" and not clocks:
                clocks = [name for name in inputs if name in ("CLK", "CK")]
            kinds[found[1]] = {"kind": kind, "inputs": inputs, "outputs": outputs, "clocks": clocks}
    return kinds


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_top(text, separator=","):
    parts, depth, word = [], 0, ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = re.compile(r"\s").search(text, index)
            end = end.start() if end else len(text)
            word += text[index:end] + " "
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(word)
            word = ""
        else:
            word += char
        index += 1
    if word.strip():
        parts.append(word)
    return parts


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
        if len(modules) != 1:
            raise ReadError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}

        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                for name in split_top(declared[3]):
                    name = net_name(name)
                    if declared[1] is not None:
                        self.widths[name] = (int(declared[1]), int(declared[2]))
                    if keyword != "wire":
                        self.ports[name] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for bit_left, bit_right in zip(self._bits(left), self._bits(right)):
                    self.alias[bit_left] = bit_right
            else:
                found = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    raise ReadError(f"{path}: unread statement: {statement[:80]}")
                pins = {}
                for connection in split_top(found[3]):
                    pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise ReadError(f"{path}: unread connection in {found[2]}: {connection[:60]}")
                    bits = self._bits(pin[2])
                    if len(bits) == 1:
                        pins[pin[1]] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin[1]}[{index}]"] = bit
                self.instances[net_name(found[2])] = Instance(net_name(found[2]), found[1], pins)
        if not self.instances:
            raise ReadError(f"{path}: no instances")

    @staticmethod
    def _statements(body):
        # Escaped names of this flow hold no semicolon
        for statement in body.split(";"):
            yield statement.strip()

    def _bits(self, text):
        text = text.strip()
        if not text:
            return [None]
        if text.startswith("{"):
            bits = []
            for part in split_top(text.strip()[1:-1]):
                bits += self._bits(part)
            return bits
        if re.match(r"\d+'[bhd]", text):
            width = int(text.split("'")[0])
            return [f"constant:{text}"] * width
        name = net_name(text)
        ranged = re.match(r"^([^\\\s\[]+)\[(\d+):(\d+)\]$", name)
        if ranged:
            high, low = int(ranged[2]), int(ranged[3])
            step = -1 if high >= low else 1
            return [f"{ranged[1]}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.widths and not text.startswith("\\"):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connectivity(self, directions):
        """Driver and loads of each net; directions(master, pin) gives
        'input' or 'output'."""
        drivers, loads = {}, collections.defaultdict(list)
        for name, direction in self.ports.items():
            for bit in self._bits(name):
                net = self.resolve(bit)
                if direction == "input":
                    drivers[net] = ("port", bit)
                else:
                    loads[net].append(("port", bit))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                direction = directions(instance.master, re.sub(r"\[\d+\]$", "", pin), pin)
                if direction == "output":
                    drivers[net] = (instance.name, pin)
                else:
                    loads[net].append((instance.name, pin))
        return drivers, loads


def flavor(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return found[1] if found else ""


# ----------------------------------------------------------------------------
# Units of the rse block
# ----------------------------------------------------------------------------

UNITS = [
    ("spare cells", r"spare_g"),
    ("lanes", r"u_datapath\.g_lane"),
    ("adder tree", r"u_datapath\.u_tree"),
    ("accumulator", r"u_datapath\.u_accum"),
    ("queues", r"u_datapath\.g_queue"),
    ("queues", r"u_datapath\.u_queues\."),
    ("result path", r"u_datapath\.u_result"),
    ("datapath, other", r"u_datapath\."),
    ("registers", r"u_regs\."),
    ("control", r"u_ctrl\."),
    ("issue", r"u_issue\."),
    ("iterators", r"u_iter_"),
    ("fill", r"u_fill\."),
    ("drain", r"u_drain\."),
    ("RAM wrappers", r"u_ram_"),
]


def unit_of(name):
    name = name.replace("\\", "").replace("/", ".")
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"
