#!/usr/bin/env python3
"""Derated copies of Liberty and SPEF files"""

import argparse
import gzip
import re
import sys

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"([^"]*)"')
DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
LIBRARY = re.compile(r"^\s*library\s*\(\s*([^)\s]+)\s*\)")


def scaled(text, factor):
    return NUMBER.sub(lambda match: "%.7g" % (float(match.group(0)) * factor), text)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def derate_liberty(source, target, factor, suffix):
    """Scale the cell_rise and cell_fall tables, and nothing else."""
    groups = 0
    named = False
    depth = 0
    group_depth = None
    in_values = False
    parens = 0
    with open_text(source) as lines, open(target, "w") as out:
        for line in lines:
            if not named:
                line, named = LIBRARY.subn(lambda match: f"library ({match.group(1)}{suffix})", line, count=1)
            if group_depth is None and DELAY_GROUP.match(line):
                group_depth = depth
                groups += 1
            if group_depth is not None:
                if not in_values and re.search(r"\bvalues\s*\(", line):
                    in_values = True
                    parens = 0
                if in_values:
                    line = QUOTED.sub(lambda match: '"%s"' % scaled(match.group(1), factor), line)
                    parens += line.count("(") - line.count(")")
                    if parens <= 0:
                        in_values = False
            depth += line.count("{") - line.count("}")
            if group_depth is not None and depth <= group_depth:
                group_depth = None
            out.write(line)
    if not named:
        sys.exit(f"derate: no library name in {source}")
    if groups == 0:
        sys.exit(f"derate: no cell_rise or cell_fall table in {source}")
    print(f"derate: {source} -> {target}, {groups} delay tables x {factor}")


def derate_spef(source, target, factor):
    """Scale every resistance, so that wire delays follow the net derate."""
    in_res = False
    count = 0
    with open_text(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*RES"):
                in_res = True
            elif line.startswith("*"):
                in_res = False
            elif in_res and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"derate: unexpected resistor line in {source}: {line.strip()}")
                fields[3] = "%.7g" % (float(fields[3]) * factor)
                line = " ".join(fields) + "\n"
                count += 1
            out.write(line)
    if count == 0:
        sys.exit(f"derate: no resistor in {source}")
    print(f"derate: {source} -> {target}, {count} resistors x {factor}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["liberty", "spef"])
    parser.add_argument("factor", type=float)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--suffix", default="", help="appended to a library's name")
    args = parser.parse_args()
    if args.kind == "liberty":
        derate_liberty(args.source, args.target, args.factor, args.suffix)
    else:
        derate_spef(args.source, args.target, args.factor)


if __name__ == "__main__":
    main()
