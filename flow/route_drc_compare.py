"""Compare the router's rule check on a box before and after a wire ECO.

Usage: python3 flow/route_drc_compare.py BEFORE.rpt AFTER.rpt

The check fails when the report after the ECO lists a short, or any violation that the report before it does
not list (the same type, nets, box and layer), or when a report cannot be read. Violations that are listed
before and after are printed: the rule check run on its own lists some that the detailed route's report does
not, and those are left to sign-off, which checks the whole die.
"""

import sys


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"route_drc_compare: cannot read {path}: {error}")
    violations = []
    for block in text.split("violation type:")[1:]:
        lines = [line.strip() for line in block.strip().splitlines()]
        sources = None
        place = None
        for line in lines[1:]:
            if line.startswith("srcs:"):
                sources = tuple(sorted(line.split()[1:]))
            elif line.startswith("bbox"):
                fields = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                if len(fields) != 10 or fields[7:9] != ["on", "Layer"]:
                    sys.exit(f"route_drc_compare: unread box line in {path}: {line}")
                place = (tuple(fields[2:4] + fields[5:7]), fields[9])
            elif line:
                sys.exit(f"route_drc_compare: unread line in {path}: {line}")
        if not lines or sources is None or place is None:
            sys.exit(f"route_drc_compare: a violation in {path} has no type, sources or box")
        violations.append((lines[0], sources) + place)
    if len(violations) != text.count("violation type:"):
        sys.exit(f"route_drc_compare: read {len(violations)} of {text.count('violation type:')} in {path}")
    return violations


if len(sys.argv) != 3:
    sys.exit(__doc__)
before = read(sys.argv[1])
after = read(sys.argv[2])
new = [v for v in after if v not in before]
shorts = [v for v in after if v[0] == "Short"]
gone = [v for v in before if v not in after]
print(f"route_drc_compare: {len(before)} violations before, {len(after)} after, {len(gone)} gone, {len(new)} new")
for v in gone:
    print(f"route_drc_compare: gone: {v}")
for v in after:
    if v in before:
        print(f"route_drc_compare: left as before: {v}")
for v in new:
    print(f"route_drc_compare: new: {v}")
for v in shorts:
    print(f"route_drc_compare: short left: {v}")
if new or shorts:
    print("route_drc_compare: FAIL")
    sys.exit(1)
print("route_drc_compare: PASS")
