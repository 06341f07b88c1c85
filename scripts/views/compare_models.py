#!/usr/bin/env python3
"""Timing models against the block's own port timing"""

import argparse
import fnmatch
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args.strip().strip('"')
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def read_liberty(path):
    """A Liberty file as written by write_timing_model. Any line it does not expect stops the comparison."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    root = Group("file", "")
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line == "}":
            stack.pop()
            if not stack:
                sys.exit(f"compare: {path}:{number}: unbalanced brace")
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if match:
            stack[-1].attrs[match.group(1)] = match.group(2).strip().strip('"')
            continue
        sys.exit(f"compare: {path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        sys.exit(f"compare: {path}: {len(stack) - 1} groups left open")
    return root


def model_pins(path):
    """{pin: (direction, capacitance, arcs)} with arcs as {(related pin, timing type): {table: values}}"""
    root = read_liberty(path)
    cells = [cell for library in root.find("library") for cell in library.find("cell")]
    if len(cells) != 1:
        sys.exit(f"compare: {path}: expected one cell, found {len(cells)}")
    pins = {}
    groups = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        groups.extend(bus.find("pin"))
    for pin in groups:
        arcs = {}
        for timing in pin.find("timing"):
            key = (timing.attrs.get("related_pin", ""), timing.attrs["timing_type"])
            tables = {}
            for table in timing.children:
                tables[table.kind] = (numbers(table.attrs.get("index_1", "")), numbers(table.attrs["values"]))
            arcs[key] = tables
        pins[pin.args] = (pin.attrs["direction"], float(pin.attrs["capacitance"]), arcs)
    return pins


def lookup(table, load):
    """Linear in load, extended past either end as the timer does."""
    index, values = table
    if not index:
        return values[0]
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    share = (load - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def worst(arcs, key, tables, load=None, pick=max):
    if key not in arcs:
        return None
    found = [lookup(arcs[key][name], load) for name in tables if name in arcs[key]]
    return pick(found) if found else None


def read_ports(path):
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in file if line.strip()]
    if not rows:
        sys.exit(f"compare: {path}: no ports")
    return rows


def finite(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("ports", help="port timing from the block's own STA at the same corner")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--hold-tolerance-pct", type=float, default=4.0,
                        help="for the clock-to-output arcs of a hold model, which the writer times with max slews")
    parser.add_argument("--exempt", action="append", default=[],
                        help="PATTERN=REASON: ports whose arcs are shown but not held to the tolerance")
    parser.add_argument("--inform", action="append", default=[],
                        help="KIND=REASON: a kind of figure that is shown but not held to the tolerance")
    parser.add_argument("--hold-model", action="store_true",
                        help="the model's clock-to-output arcs give the earliest arrival")
    args = parser.parse_args()

    pins = model_pins(args.model)
    ports = read_ports(args.ports)
    print(f"compare: {args.model}: {len(pins)} pins; {args.ports}: {len(ports)} ports")

    # Gather the differences by kind
    kinds = ["input setup", "input hold", "clock to output", "capacitance"]
    if not args.hold_model:
        kinds.append("earliest clock to output")
    worst_seen = {kind: (0.0, "", None, None) for kind in kinds}
    exempt = [entry.split("=", 1) for entry in args.exempt]
    informed = dict(entry.split("=", 1) for entry in args.inform)
    informed.setdefault("earliest clock to output", "the model has no arc for it")
    groups = {}
    failures = []
    notes = []
    checked = 0
    for port in ports:
        name = port["port"]
        if port["direction"] in ("power", "ground"):
            if name in pins:
                notes.append(f"{name}: a {port['direction']} port, which the model lists as an {pins[name][0]}")
            continue
        reasons = [reason for pattern, reason in exempt if fnmatch.fnmatchcase(name, pattern)]
        if name not in pins:
            failures.append(f"{name}: not in the model")
            continue
        direction, capacitance, arcs = pins[name]
        if direction != port["direction"]:
            failures.append(f"{name}: {direction} in the model, {port['direction']} in the design")
        pairs = []
        if direction == "input":
            pairs.append(("capacitance", capacitance, float(port["capacitance"])))
        clock = port["clock"]
        if clock != "-":
            period = float(port["period"])
            slack_max = finite(port["slack_max"])
            slack_min = finite(port["slack_min"])
            if direction == "input":
                setup = worst(arcs, (clock, "setup_rising"), ["rise_constraint", "fall_constraint"])
                hold = worst(arcs, (clock, "hold_rising"), ["rise_constraint", "fall_constraint"])
                if slack_max is not None:
                    pairs.append(("input setup", setup, period - slack_max))
                if slack_min is not None:
                    pairs.append(("input hold", hold, -slack_min))
            else:
                # The earliest arrival is the earlier of rise and fall, as the design's hold slack is.
                load = float(port["load"])
                tables = ["cell_rise", "cell_fall"]
                latest = worst(arcs, (clock, "rising_edge"), tables, load)
                earliest = worst(arcs, (clock, "rising_edge"), tables, load, min)
                if args.hold_model:
                    if slack_min is not None:
                        pairs.append(("clock to output", earliest, slack_min))
                else:
                    if slack_max is not None:
                        pairs.append(("clock to output", latest, period - slack_max))
                    if slack_min is not None:
                        pairs.append(("earliest clock to output", earliest, slack_min))
        for kind, model, design in pairs:
            if model is None:
                others = sorted({related for related, _ in arcs if related and related != clock})
                if others:
                    notes.append(f"{name}: {kind} against {', '.join(others)} in the model, "
                                 f"against {clock} in the constraints, so not compared")
                else:
                    failures.append(f"{name}: no {kind} arc in the model, {design:.1f} in the design")
                continue
            if reasons and kind != "capacitance":
                notes.append(f"{name}: {kind} {model:.2f} in the model, {design:.2f} in the design, "
                             f"not compared because {reasons[0]}")
                continue
            checked += 1
            difference = model - design
            if worst_seen[kind][2] is None or abs(difference) > abs(worst_seen[kind][0]):
                worst_seen[kind] = (difference, name, model, design)
            allowed = max(args.tolerance_ps, args.tolerance_pct / 100.0 * abs(design))
            if kind == "capacitance":
                allowed = max(0.01, args.tolerance_pct / 100.0 * abs(design))
            if kind == "clock to output" and args.hold_model:
                allowed = max(args.tolerance_ps, args.hold_tolerance_pct / 100.0 * abs(design))
            group = re.sub(r"\[\d+\]$", "", name)
            groups.setdefault((kind, group), []).append(difference)
            if kind not in informed and abs(difference) > allowed:
                failures.append(f"{name}: {kind} {model:.2f} in the model, {design:.2f} in the design")

    # Report the largest difference of each kind
    print(f"compare: {args.label} {checked} figures checked")
    print(f"{'figure':26} {'port':24} {'model':>9} {'design':>9} {'model - design':>15}")
    for kind in kinds:
        difference, name, model, design = worst_seen[kind]
        if model is None:
            print(f"{kind:26} {'-':24} {'-':>9} {'-':>9} {'-':>15}")
        else:
            print(f"{kind:26} {name:24} {model:9.2f} {design:9.2f} {difference:15.2f}")
    tables = [(kind, f"is shown, not held to the tolerance, because {reason}") for kind, reason in informed.items()]
    if args.hold_model:
        tables.append(("clock to output", f"is held to {args.hold_tolerance_pct}% in a hold model"))
    for kind, reason in tables:
        if kind not in kinds:
            continue
        print(f"compare: {kind} {reason}")
        print(f"{'port group':26} {'ports':>6} {'least':>9} {'most':>9}  (model - design)")
        for (group_kind, group), values in sorted(groups.items()):
            if group_kind == kind:
                print(f"{group:26} {len(values):6} {min(values):9.2f} {max(values):9.2f}")
    for note in notes:
        print(f"compare: note {note}")
    for failure in failures[:20]:
        print(f"compare: FAIL {failure}")
    if len(failures) > 20:
        print(f"compare: ... and {len(failures) - 20} more")
    if failures or checked == 0:
        print(f"compare: {args.label} FAIL, {len(failures)} of {checked} figures outside the tolerance")
        sys.exit(1)
    print(f"compare: {args.label} PASS")


if __name__ == "__main__":
    main()
