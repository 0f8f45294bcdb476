# ============================================================================
# register_diff.py  New and changed registers between two netlists
# ============================================================================

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys

import netlist as nl


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise nl.ReadError("FLOW_HOME is not set and no --liberty was given")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            paths += glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
    paths += glob.glob(os.path.join(folder, "fakeram_*.lib"))
    if len(paths) < 16:
        raise nl.ReadError(f"expected 15 cell libraries and the RAM views under {folder}, found {len(paths)} files")
    return sorted(paths)


def read_cells(paths):
    """Inputs, outputs with their functions, clock pins and whether the
    cell holds state, for every cell of the libraries. Bus pins count as
    their bus name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
        if not starts:
            raise nl.ReadError(f"no cells in {path}")
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[found.end():end]
            inputs, outputs, clocks = [], {}, []
            pattern = r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\b(?:pin|bus)\s*\(|\Z)"
            for group, name, pin in re.findall(pattern, body, re.S):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin)
                if direction is None:
                    continue
                if direction[1] == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
                    outputs[name] = function[1].strip() if function else None
                elif direction[1] == "input":
                    inputs.append(name)
                    if re.search(r"\bclock\s*:\s*true", pin):
                        clocks.append(name)
            state = bool(re.search(r"\b(ff|latch)\s*\(|\bclock_gating_integrated_cell\b", body)) or bool(clocks)
            cells[found[1]] = {"inputs": inputs, "outputs": outputs, "clocks": clocks, "state": state}
    return cells


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def parse_function(text):
    """Liberty function as a tree of ('var', pin), ('not', x), ('and', [..]),
    ('or', [..]), ('xor', [..]) and ('const', value)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise ValueError(f"unread function '{text}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parity():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def either():
        terms = [parity()]
        while peek() in ("+", "|"):
            take()
            terms.append(parity())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = either()
    if position != len(tokens):
        raise ValueError(f"unread function '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] != "const":
        for child in tree[1]:
            variables(child, found)
    return found


def truth_table(tree, names):
    rows = 1 << len(names)
    full = (1 << rows) - 1
    patterns = {}
    for index, name in enumerate(names):
        patterns[name] = sum(1 << row for row in range(rows) if row >> index & 1)

    def value(node):
        if node[0] == "var":
            return patterns[node[1]]
        if node[0] == "const":
            return full if node[1] else 0
        if node[0] == "not":
            return full & ~value(node[1])
        result = full if node[0] == "and" else 0
        for child in node[1]:
            if node[0] == "and":
                result &= value(child)
            elif node[0] == "or":
                result |= value(child)
            else:
                result ^= value(child)
        return result

    return value(tree), patterns, full


def recognise(tree):
    """('xor', names, inverted) or ('maj', names, negated inputs, inverted)
    when the function is a parity or a majority, else None."""
    names = variables(tree)
    if not names or len(names) > 9:
        return None
    table, patterns, full = truth_table(tree, names)
    odd = 0
    for name in names:
        odd ^= patterns[name]
    if table in (odd, full & ~odd) and len(names) > 1:
        return ("xor", names, table != odd)
    if len(names) == 3:
        for mask in range(8):
            literal = [patterns[name] ^ (full if mask >> index & 1 else 0) for index, name in enumerate(names)]
            majority = (literal[0] & literal[1]) | (literal[0] & literal[2]) | (literal[1] & literal[2])
            if table in (majority, full & ~majority):
                return ("maj", names, [bool(mask >> index & 1) for index in range(3)], table != majority)
    return None


# ----------------------------------------------------------------------------
# Simulated states
# ----------------------------------------------------------------------------

# Each leaf takes random values, with a share of them dense and sparse so
# that a decode of many address bits is exercised too
WORDS = 64
DENSITIES = [(0, False)] * 32 + [(2, False)] * 8 + [(2, True)] * 8 + [(4, False)] * 8 + [(4, True)] * 8
FULL = (1 << (WORDS * len(DENSITIES))) - 1


def leaf_value(name):
    source = random.Random(hashlib.sha1(name.encode()).digest())
    value = 0
    for index, (extra, dense) in enumerate(DENSITIES):
        word = source.getrandbits(WORDS)
        for _ in range(extra):
            word &= source.getrandbits(WORDS)
        if dense:
            word ^= (1 << WORDS) - 1
        value |= word << (index * WORDS)
    return value


# ----------------------------------------------------------------------------
# Canonical graph
# ----------------------------------------------------------------------------

# A signal is (node, inverted). Nodes are shared by both netlists, so two
# cones with the same structure reach the same node.
class Graph:
    FALSE = (0, False)
    TRUE = (0, True)

    def __init__(self):
        self.nodes = {("const",): 0}
        self.kinds = [("const",)]

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.kinds)
            self.kinds.append(key)
        return self.nodes[key]

    def leaf(self, name):
        return (self.node(("leaf", name)), False)

    def conjunction(self, signals):
        terms = set()
        for signal in signals:
            if signal == self.FALSE:
                return self.FALSE
            if signal == self.TRUE:
                continue
            key = self.kinds[signal[0]]
            if key[0] == "and" and not signal[1]:
                terms.update(key[1])
            else:
                terms.add(signal)
        for node, inverted in terms:
            if (node, not inverted) in terms:
                return self.FALSE
        if not terms:
            return self.TRUE
        if len(terms) == 1:
            return next(iter(terms))
        return (self.node(("and", tuple(sorted(terms)))), False)

    def disjunction(self, signals):
        node, inverted = self.conjunction([(node, not inverted) for node, inverted in signals])
        return (node, not inverted)

    def parity(self, signals):
        inverted = False
        terms = set()
        for node, negated in signals:
            inverted ^= negated
            key = self.kinds[node]
            children = key[1] if key[0] == "xor" else (node,) if node else ()
            for child in children:
                terms ^= {child}
        if not terms:
            return (0, inverted)
        if len(terms) == 1:
            return (next(iter(terms)), inverted)
        return (self.node(("xor", tuple(sorted(terms)))), inverted)

    # Self-dual, so inputs mostly inverted are taken as the inverted
    # majority of their complements
    def majority(self, signals):
        signals = list(signals)
        inverted = False
        if sum(negated for _, negated in signals) >= 2:
            signals = [(node, not negated) for node, negated in signals]
            inverted = True
        return (self.node(("maj", tuple(sorted(signals)))), inverted)

    def simulate(self):
        """Values of every node on the simulated states, as bit masks."""
        values = [0]
        for key in self.kinds[len(values):]:
            if key[0] == "leaf":
                values.append(leaf_value(key[1]))
                continue
            inputs = [values[node] ^ (FULL if inverted else 0) for node, inverted in
                      (child if isinstance(child, tuple) else (child, False) for child in key[1])]
            if key[0] == "and":
                value = FULL
                for item in inputs:
                    value &= item
            elif key[0] == "xor":
                value = 0
                for item in inputs:
                    value ^= item
            else:
                first, second, third = inputs
                value = (first & second) | (first & third) | (second & third)
            values.append(value)
        return values

    def build(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.TRUE if tree[1] else self.FALSE
        if kind == "not":
            node, inverted = self.build(tree[1], pins)
            return (node, not inverted)
        children = [self.build(child, pins) for child in tree[1]]
        if kind == "and":
            return self.conjunction(children)
        if kind == "or":
            return self.disjunction(children)
        return self.parity(children)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Cones:
    def __init__(self, path, cells, graph, functions):
        self.netlist = nl.Netlist(path)
        self.cells = cells
        self.graph = graph
        self.functions = functions
        unknown = sorted({i.master for i in self.netlist.instances.values() if i.master not in cells})
        if unknown:
            raise nl.ReadError(f"{path}: no library view for {', '.join(unknown[:5])}")
        self.drivers, self.loads = self.netlist.connectivity(self.direction)
        self.memo = {}

    def direction(self, master, base, pin):
        return "output" if base in self.cells[master]["outputs"] else "input"

    def registers(self):
        return {i.name: i for i in self.netlist.instances.values() if self.cells[i.master]["state"]}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]["outputs"].get(pin)
            if not text:
                raise nl.ReadError(f"{master}/{pin} has no function in the libraries")
            tree = parse_function(text)
            self.functions[key] = (tree, recognise(tree))
        return self.functions[key]

    def _step(self, net):
        """Leaf signal of a net, or its driving cell and input nets."""
        if net is None:
            return self.graph.leaf("open"), None
        if net.startswith("constant:"):
            return (self.graph.TRUE if re.search(r"'[bh]0*1$", net) else self.graph.FALSE), None
        driver = self.drivers.get(net)
        if driver is None:
            return self.graph.leaf(f"undriven:{net}"), None
        if driver[0] == "port":
            return self.graph.leaf(f"port:{driver[1]}"), None
        instance = self.netlist.instances[driver[0]]
        if self.cells[instance.master]["state"]:
            return self.graph.leaf(f"state:{instance.name}/{driver[1]}"), None
        tree, known = self.function(instance.master, driver[1])
        inputs = {}
        for pin in variables(tree):
            if pin not in instance.pins:
                raise nl.ReadError(f"{self.netlist.path}: {instance.name} leaves pin {pin} open")
            bit = instance.pins[pin]
            inputs[pin] = self.netlist.resolve(bit) if bit is not None else None
        return None, (tree, known, inputs)

    def _combine(self, tree, known, inputs):
        pins = {pin: self.memo[net] for pin, net in inputs.items()}
        if known and known[0] == "xor":
            node, inverted = self.graph.parity(pins[name] for name in known[1])
            return (node, inverted ^ known[2])
        if known and known[0] == "maj":
            literal = [(pins[name][0], pins[name][1] ^ negated) for name, negated in zip(known[1], known[2])]
            node, inverted = self.graph.majority(literal)
            return (node, inverted ^ known[3])
        return self.graph.build(tree, pins)

    # Depth-first without recursion, since datapath cones run deep
    def signal(self, net):
        net = self.netlist.resolve(net) if net is not None else None
        stack = [net]
        while stack:
            top = stack[-1]
            if self.memo.get(top) is not None:
                stack.pop()
                continue
            leaf, cell = self._step(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            tree, known, inputs = cell
            waiting = [bit for bit in inputs.values() if self.memo.get(bit) is None]
            if not waiting:
                self.memo[top] = self._combine(tree, known, inputs)
                stack.pop()
                continue
            if top in self.memo:
                raise nl.ReadError(f"{self.netlist.path}: combinational loop through {top}")
            self.memo[top] = None
            for bit in waiting:
                if bit in self.memo:
                    raise nl.ReadError(f"{self.netlist.path}: combinational loop through {bit}")
                stack.append(bit)
        return self.memo[net]

    def register_signals(self, instance):
        cell = self.cells[instance.master]
        data, clock = {}, {}
        for pin, bit in sorted(instance.pins.items()):
            base = re.sub(r"\[\d+\]$", "", pin)
            if self.direction(instance.master, base, pin) != "input":
                continue
            (clock if base in cell["clocks"] else data)[pin] = self.signal(bit)
        return data, clock


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(before, after):
    old = before.registers()
    new = after.registers()
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = []
    for name in sorted(set(old) & set(new)):
        old_data, old_clock = before.register_signals(old[name])
        new_data, new_clock = after.register_signals(new[name])
        parts = [pin for pin in sorted(set(old_data) | set(new_data)) if old_data.get(pin) != new_data.get(pin)]
        if old_clock != new_clock:
            parts.append("clock")
        if parts:
            changed.append((name, parts, {**old_data, **old_clock}, {**new_data, **new_clock}))
    ports = []
    for port, direction in after.netlist.ports.items():
        if direction == "output" and port in before.netlist.ports:
            for bit in after.netlist._bits(port):
                ports.append((bit, before.signal(bit), after.signal(bit)))

    # Every signal is in the graph before it is simulated
    values = before.graph.simulate()

    def value(signal):
        return values[signal[0]] ^ (FULL if signal[1] else 0)

    functional, structural = [], []
    for name, parts, old_pins, new_pins in changed:
        differs = any(pin not in old_pins or pin not in new_pins or value(old_pins[pin]) != value(new_pins[pin])
                      for pin in set(old_pins) | set(new_pins))
        (functional if differs else structural).append((name, parts))
    outputs = [(bit, value(old_signal) != value(new_signal)) for bit, old_signal, new_signal in ports
               if old_signal != new_signal]
    return old, new, added, removed, functional, structural, outputs


def write_report(path, args, result):
    old, new, added, removed, functional, structural, outputs = result
    states = WORDS * len(DENSITIES)
    lines = [f"# generated by scripts/register_diff.py from {args.before} and {args.after}",
             "# register inputs compared as canonical AND, parity and majority graphs back to",
             "# register outputs and ports, so cell and net names, buffers and inverter pairs",
             f"# do not count. A changed cone is then simulated on {states} random states of",
             "# its leaves: one that differs there has a new function, one that does not was",
             "# most likely restructured by synthesis (not proven).",
             "",
             f"{'registers_before':24s} {len(old)}",
             f"{'registers_after':24s} {len(new)}",
             f"{'new':24s} {len(added)}",
             f"{'removed':24s} {len(removed)}",
             f"{'function_changed':24s} {len(functional)}",
             f"{'structure_changed':24s} {len(structural)}",
             f"{'outputs_function':24s} {sum(1 for _, differs in outputs if differs)}",
             f"{'outputs_structure':24s} {sum(1 for _, differs in outputs if not differs)}",
             ""]
    lines.append("new registers:")
    lines += [f"  {name:60s} {new[name].master}" for name in added] or ["  none"]
    lines.append("removed registers:")
    lines += [f"  {name:60s} {old[name].master}" for name in removed] or ["  none"]
    lines.append("registers whose function changed, by pin:")
    lines += [f"  {name:60s} {' '.join(parts)}" for name, parts in functional] or ["  none"]
    lines.append("output ports whose function changed:")
    lines += [f"  {bit}" for bit, differs in outputs if differs] or ["  none"]
    lines.append("registers whose structure alone changed, by pin:")
    lines += [f"  {name:60s} {' '.join(parts)}" for name, parts in structural] or ["  none"]
    lines.append("output ports whose structure alone changed:")
    lines += [f"  {bit}" for bit, differs in outputs if not differs] or ["  none"]
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)
    return text


def main():
    parser = argparse.ArgumentParser(description="New registers and registers whose next-state cone changed")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", help="libraries that hold every cell of both netlists")
    args = parser.parse_args()
    try:
        cells = read_cells(args.liberty or default_liberty())
        graph = Graph()
        functions = {}
        before = Cones(args.before, cells, graph, functions)
        after = Cones(args.after, cells, graph, functions)
        result = compare(before, after)
    except (OSError, nl.ReadError, ValueError, KeyError) as error:
        print(f"register_diff: {error}", file=sys.stderr)
        return 1
    if not result[0] or not result[1]:
        print("register_diff: a netlist holds no registers", file=sys.stderr)
        return 1
    print(write_report(args.report, args, result), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
