#!/usr/bin/env python3
# ============================================================================
# port_trace_compare.py  Port traces and figures of two RTLs compared
# ============================================================================
"""Compare the port traces and bench figures of two sets of bench runs.

Each run NAME leaves NAME.trace (from rf/tb/rse_port_trace.sv) and NAME.log
in both folders. The comparison fails on any difference of a port at any
edge, on a trace that is missing, empty, cut short or holds a line that
does not parse, on a run whose bench did not pass, and on a throughput
figure that is missing or differs.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = "# rse port trace"
VALUE = re.compile(r"^[0-9a-fA-FxXzZ]+$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")

# Throughput figures of the specification and the run that prints each
REQUIRED_FIGURES = {
    "workload": "macs_per_cycle",
    "lone": "lone_cycles_per_result",
}

SHOWN_EDGES = 5


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Trace reader
# ----------------------------------------------------------------------------

class Trace:
    """One trace, read a line at a time after its header."""

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise TraceError(f"{path}: no trace")
        self.file = path.open(errors="replace")
        header = self.file.readline().rstrip("\n")
        if not header:
            raise TraceError(f"{path}: empty trace")
        if header != HEADER:
            raise TraceError(f"{path}:1: not a port trace: {header[:80]!r}")
        fields = self.file.readline().split()
        if not fields or fields[0] != "ports" or len(fields) < 2:
            raise TraceError(f"{path}:2: no port list")
        self.ports = []
        for field in fields[1:]:
            name, _, width = field.partition(":")
            if not name or not width.isdigit() or int(width) < 1:
                raise TraceError(f"{path}:2: unparsed port {field!r}")
            self.ports.append((name, int(width)))
        # %h gives x or z for a digit whose bits are all unknown, X or Z
        # for one that is partly known, so case is kept
        values = "".join(f" ([0-9a-fxzXZ]{{{(width + 3) // 4}}})" for _, width in self.ports)
        self.pattern = re.compile(rf"^(\d+){values}$")
        self.number = 2
        self.edges = 0
        self.ended = False

    def next_row(self):
        """Return the values of the next edge, or None after the end line."""
        if self.ended:
            return None
        line = self.file.readline()
        self.number += 1
        if not line:
            raise TraceError(f"{self.path}: no end line, so the run was cut short")
        line = line.rstrip("\n")
        match = self.pattern.match(line)
        if match:
            if int(match.group(1)) != self.edges:
                raise TraceError(f"{self.path}:{self.number}: edge {match.group(1)} where {self.edges} is next")
            self.edges += 1
            return match.groups()[1:]
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
            if int(fields[1]) != self.edges:
                raise TraceError(f"{self.path}: end line gives {fields[1]} edges, {self.edges} traced")
            if self.edges == 0:
                raise TraceError(f"{self.path}: no edge traced")
            rest = self.file.readline()
            if rest:
                raise TraceError(f"{self.path}:{self.number + 1}: line after the end line: {rest[:80]!r}")
            self.ended = True
            return None
        raise TraceError(f"{self.path}:{self.number}: unparsed line: {line[:80]!r}")


# ----------------------------------------------------------------------------
# Bench log reader
# ----------------------------------------------------------------------------

def read_log(path):
    """Return (verdict, figures) of a bench log."""
    if not path.is_file():
        return "no log", {}
    figures = {}
    verdict = "no verdict"
    failed = False
    for line in path.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
            continue
        if "BENCH FAIL" in line:
            failed = True
        if line.strip() and not line.startswith("- "):
            verdict = line.strip()
    if failed and verdict == "BENCH PASS":
        verdict = "BENCH FAIL reported before the pass line"
    return verdict, figures


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare_run(name, reference_dir, candidate_dir, labels):
    """Return (edges, faults) for one run."""
    faults = []
    traces = []
    for folder in (reference_dir, candidate_dir):
        try:
            traces.append(Trace(folder / f"{name}.trace"))
        except TraceError as error:
            faults.append(str(error))
    if faults:
        return 0, faults
    reference, candidate = traces
    if reference.ports != candidate.ports:
        return 0, [f"{name}: the port lists differ"]

    differing = 0
    try:
        while True:
            a = reference.next_row()
            b = candidate.next_row()
            if a is None or b is None:
                break
            if a == b:
                continue
            differing += 1
            if differing <= SHOWN_EDGES:
                changed = [f"{port} {x} / {y}" for (port, _), x, y in zip(reference.ports, a, b) if x != y]
                faults.append(f"{name}: edge {reference.edges - 1} differs ({labels[0]} / {labels[1]}): "
                              + ", ".join(changed))
        # the longer trace is read to its end, so that it too must parse
        for trace in (reference, candidate):
            while trace.next_row() is not None:
                pass
    except TraceError as error:
        faults.append(str(error))
        return max(reference.edges, candidate.edges), faults
    if differing > SHOWN_EDGES:
        faults.append(f"{name}: {differing} edges differ in all")
    if reference.edges != candidate.edges:
        faults.append(f"{name}: {reference.edges} edges traced on {labels[0]}, {candidate.edges} on {labels[1]}")
    return reference.edges, faults


def compare_logs(name, reference_dir, candidate_dir, labels):
    """Return (verdicts, figures, faults) for one run."""
    faults = []
    reference_verdict, reference_figures = read_log(reference_dir / f"{name}.log")
    candidate_verdict, candidate_figures = read_log(candidate_dir / f"{name}.log")
    for label, verdict in zip(labels, (reference_verdict, candidate_verdict)):
        if verdict != "BENCH PASS":
            faults.append(f"{name}: the bench did not pass on {label}: {verdict[:100]}")

    required = REQUIRED_FIGURES.get(name)
    if required:
        for label, figures in zip(labels, (reference_figures, candidate_figures)):
            if required not in figures:
                faults.append(f"{name}: no figure {required} on {label}")
    shown = []
    for figure in sorted(set(reference_figures) | set(candidate_figures)):
        a = reference_figures.get(figure, "missing")
        b = candidate_figures.get(figure, "missing")
        if a != b:
            faults.append(f"{name}: figure {figure} is {a} on {labels[0]} and {b} on {labels[1]}")
        if figure == required:
            shown.append((figure, a, b))
    return (reference_verdict, candidate_verdict), shown, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", type=Path, required=True, help="folder of the reference runs")
    parser.add_argument("--candidate", type=Path, required=True, help="folder of the compared runs")
    parser.add_argument("--labels", nargs=2, default=["reference", "candidate"], help="names of the two RTLs")
    parser.add_argument("--report", type=Path, help="file that receives the report as well")
    parser.add_argument("runs", nargs="+", help="run names")
    args = parser.parse_args()

    lines = []
    faults = []
    figures = []
    lines.append(f"{'Run':<13} {'Edges':>8}  {'Verdict ' + args.labels[0]:<24} {'Verdict ' + args.labels[1]:<24} Traces")
    for name in args.runs:
        edges, trace_faults = compare_run(name, args.reference, args.candidate, args.labels)
        verdicts, shown, log_faults = compare_logs(name, args.reference, args.candidate, args.labels)
        traces = "equal" if not trace_faults else "DIFFER" if edges else "UNREADABLE"
        lines.append(f"{name:<13} {edges:>8}  {verdicts[0][:24]:<24} {verdicts[1][:24]:<24} {traces}")
        faults += trace_faults + log_faults
        figures += [(name,) + item for item in shown]

    if figures:
        lines.append("")
        lines.append(f"{'Run':<13} {'Figure':<24} {args.labels[0]:>12} {args.labels[1]:>12}")
        for name, figure, a, b in figures:
            lines.append(f"{name:<13} {figure:<24} {a:>12} {b:>12}")

    lines.append("")
    if faults:
        lines += faults
        lines.append(f"PORT TRACES FAIL: {len(faults)} faults in {len(args.runs)} runs")
    else:
        lines.append(f"PORT TRACES EQUAL: {len(args.runs)} runs, every port at every edge, and the figures")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
