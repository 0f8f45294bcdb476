#!/usr/bin/env python3
# ============================================================================
# scan_check.py  Scan chain lengths and polarities seen in a shift run
# ============================================================================

import argparse
import collections
import re

import netlist as nl
from results import Results


def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise nl.ReadError(f"{path}:{number}: unread line: {line.strip()[:60]}")
        chains[int(words[0])].append((words[1], words[2].replace("\\", "")))
    if not chains:
        raise nl.ReadError(f"{path}: no chains")
    return chains


def read_shift(path, chains):
    outputs, inputs = [], []
    done = False
    for line in open(path):
        found = re.match(r"^SHIFT (\d+) ([01xzXZ]+) ([01]+)$", line.strip())
        if found:
            if int(found[1]) != len(outputs) or len(found[2]) != chains or len(found[3]) != chains:
                raise nl.ReadError(f"{path}: out of order or wrong width: {line.strip()}")
            # Printed with chain 0 last
            outputs.append(found[2][::-1].lower())
            inputs.append(found[3][::-1])
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done:
        raise nl.ReadError(f"{path}: the shift run did not finish")
    return outputs, inputs


def matches(outputs, inputs, chain, lag, polarity):
    """True when every output from the lag on is the input lag cycles
    earlier, inverted by the polarity."""
    for cycle in range(lag, len(outputs)):
        seen = outputs[cycle][chain]
        if seen not in "01" or int(seen) != int(inputs[cycle - lag][chain]) ^ polarity:
            return False
    return True


def traced_order(design, chain, lockup_prefix="DLL"):
    """Instances from scan_in[chain] to scan_out[chain] in the netlist,
    through the buffers, delay cells and inverter pairs on the links."""
    loads = collections.defaultdict(list)
    pins_on = collections.Counter(design.resolve(bit) for port in design.ports for bit in design._bits(port))
    for instance in design.instances.values():
        for pin, net in instance.pins.items():
            if net:
                pins_on[design.resolve(net)] += 1
            if pin in ("A", "SI", "D") and net:
                loads[design.resolve(net)].append((instance, pin))

    # A flop left behind by a metal move keeps its scan input but its QN
    # drives nothing, so it is no link of the chain
    def drives(instance):
        net = instance.pins.get("QN")
        return bool(net) and pins_on[design.resolve(net)] > 1

    def follow(net, depth=0):
        if depth > 32:
            raise nl.ReadError(f"chain {chain}: a link passes more than 32 cells")
        found = []
        for instance, pin in loads.get(net, []):
            if (pin == "SI" and drives(instance)) or (pin == "D" and instance.master.startswith(lockup_prefix)):
                found.append(instance)
            elif pin == "A" and instance.master.startswith(("BUF", "HB", "INV")) and "Y" in instance.pins:
                found += follow(design.resolve(instance.pins["Y"]), depth + 1)
        return found

    order = []
    net = design.resolve(f"scan_in[{chain}]")
    while len(order) <= len(design.instances):
        following = follow(net)
        if len(following) != 1:
            return order
        instance = following[0]
        order.append(instance.name)
        net = design.resolve(instance.pins.get("Q" if instance.master.startswith(lockup_prefix) else "QN", ""))
    raise nl.ReadError(f"chain {chain}: the trace does not end")


def main():
    parser = argparse.ArgumentParser(description="Compare a scan shift run with the chain listing")
    parser.add_argument("log")
    parser.add_argument("--chains", required=True, help="listing of chain, clock or 'lockup', instance")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--count", type=int, required=True, help="number of chains")
    parser.add_argument("--key", default="rse_scan_shift")
    parser.add_argument("--result", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results(args.result)
    try:
        chains = read_chains(args.chains)
        design = nl.Netlist(args.netlist)
        views = nl.read_lef(args.lef)
        outputs, inputs = read_shift(args.log, args.count)
    except (OSError, nl.ReadError) as error:
        results.cannot_run(args.key, str(error))
    if sorted(chains) != list(range(args.count)):
        results.cannot_run(args.key, f"chains {sorted(chains)} listed, {args.count} expected")

    # Predicted length and polarity: each flop with only QN inverts
    rows, missed = [], []
    for chain in range(args.count):
        flops = inverting = lockups = 0
        for clock, name in chains[chain]:
            instance = design.instances.get(name)
            if instance is None:
                results.cannot_run(args.key, f"chain {chain}: {name} is not in {args.netlist}")
            pins = views.get(instance.master, {}).get("pins", {})
            if clock == "lockup":
                lockups += 1
                continue
            flops += 1
            if "QN" in pins and "Q" not in pins:
                inverting += 1
        polarity = inverting % 2
        if flops >= len(outputs):
            results.cannot_run(args.key, f"chain {chain}: {flops} flops, but only {len(outputs)} cycles shifted")

        # Measured: the lag and polarity that explain every output
        measured = None
        if matches(outputs, inputs, chain, flops, polarity):
            measured = (flops, polarity)
        else:
            for lag in range(1, len(outputs) - 64):
                for guess in (0, 1):
                    if matches(outputs, inputs, chain, lag, guess):
                        measured = (lag, guess)
                        break
                if measured:
                    break
        known = sum(outputs[cycle][chain] in "01" for cycle in range(len(outputs)))
        seen = f"{measured[0]} cycles, {'inverted' if measured[1] else 'true'}" if measured else "no match"
        rows.append(f"{chain:5d} {flops:7d} {lockups:7d} {'inverted' if polarity else 'true':>9s} {seen:>24s} {known:7d}")
        if measured != (flops, polarity):
            missed.append(f"chain {chain} {seen} against {flops} cycles {'inverted' if polarity else 'true'}")

        # The listing's order against the netlist's
        try:
            order = traced_order(design, chain)
        except nl.ReadError as error:
            results.cannot_run(args.key, str(error))
        listed = [name for clock, name in chains[chain]]
        if order != listed:
            at = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b), min(len(order), len(listed)))
            missed.append(f"chain {chain} listed order differs from the netlist at position {at}")

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\nchains  {args.chains}\nrun     {args.log}, {len(outputs)} cycles\n\n")
        report.write(f"{'chain':>5s} {'flops':>7s} {'lockups':>7s} {'predicted':>9s} {'measured':>24s} {'known':>7s}\n")
        report.write("\n".join(rows) + "\n")
    lengths = sorted({int(row.split()[1]) for row in rows})
    results.judge(args.key, not missed,
                  f"{args.count - len(missed)} of {args.count} chains shift with their listed length "
                  f"({'-'.join(str(length) for length in (lengths[0], lengths[-1]))} flops), predicted polarity and listed order"
                  + ("; " + "; ".join(missed) if missed else ""))
    results.close()


if __name__ == "__main__":
    main()
