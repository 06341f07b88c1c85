# Wire ECO on the routed database
# Usage: openroad -no_init -exit -python flow/5_2_route_eco.py (reads and writes in FLOW_DIR, build/flow unless set)
#
# The detailed route stops at its bound of passes, and the route of run O stops with one short on M6 over
# staging macro 3, between beat_data[124] and net81823 (flow/5_2_detail_route.tcl, 5_2_route_drc.rpt). Every
# M6 track from y 15.06 to 18.64 um is taken between x 180.5 and 186.3 um there, and the router's own repair
# passes find no way out. This stage moves one of the two nets by hand, as the table below says, and leaves
# every other wire as routed.
#
# Each change names the wires it takes off and the wires it puts on. A wire is a segment (layer, two points)
# or a via (the path's layer, one point, the via), in database units, as the router writes them: each segment
# and each via a path of its own. The stage stops when a wire that a change takes off is not on the net
# exactly once, so that a route that differs from the one the table was made for is never edited blindly; it
# also stops when the route's report lists a violation that no change is for, or when a change is for a
# violation that the report does not list. flow/5_2_route_check.tcl then checks the result with the router's
# own rule check (flow/5_2_route_eco.sh).
#
# The move of net81823 (run O, made from a listing of every M5, M6 and M7 shape in x 170 to 195 um and y 12 to
# 30 um): the net ran east on M6 at y 18.576 um to x 181.584 um, over the start of beat_data[124]'s jog on the
# same track at x 180.972 um, then down on M7, east on M6 at y 17.232 um, down on M5 to y 15.632 um, east on
# M6 to x 186.320 um and up on M7 to y 27.280 um, where it turns east on M6 to its load. Here it leaves the
# M6 track at x 180.240 um, goes up on M7 to y 27.280 um and runs east on that M6 track to the same turn. The
# M7 track at x 180.240 um is free from y 18.5 to 27.4 um (its neighbours, 32 nm away edge to edge, the
# minimum spacing, run beside it only from y 25.98 um up), and the M6 track at y 27.280 um is free from
# x 180.1 to 186.3 um. The net's segments get 5.9 um shorter (the stage prints their lengths).

import os
import sys

import odb

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
source = os.path.join(flow_dir, "5_2_detail_route.odb")
target = os.path.join(flow_dir, "5_2_route_eco.odb")
box_file = os.path.join(flow_dir, "5_2_route_eco.box")
report = os.path.join(flow_dir, "5_2_route_drc.rpt")

# The changes
# Each entry: the violation that it is for (type, the nets it names, its box and layer as the route's report
# gives them), the net that is moved, the wires taken off and the wires put on. A segment's points are in
# the order the router wrote them.
CHANGES = [
    {
        "violation": ("Short", {"beat_data\\[124\\]", "net81823"}, (180.9490, 18.5600, 181.6110, 18.5920), "M6"),
        "net": "net81823",
        "off": [
            ("seg", "M6", (177276, 18576), (181584, 18576)),
            ("via", "M6", (181584, 18576), "VIA67"),
            ("seg", "M7", (181584, 17232), (181584, 18576)),
            ("via", "M6", (181584, 17232), "VIA67"),
            ("seg", "M6", (181584, 17232), (182796, 17232)),
            ("via", "M5", (182796, 17232), "VIA56"),
            ("seg", "M5", (182796, 15632), (182796, 17232)),
            ("via", "M5", (182796, 15632), "VIA56"),
            ("seg", "M6", (182796, 15632), (186320, 15632)),
            ("via", "M6", (186320, 15632), "VIA67"),
            ("seg", "M7", (186320, 15632), (186320, 27280)),
            ("via", "M6", (186320, 27280), "VIA67"),
            ("seg", "M6", (186320, 27280), (186972, 27280)),
        ],
        "on": [
            ("seg", "M6", (177276, 18576), (180240, 18576)),
            ("via", "M6", (180240, 18576), "VIA67"),
            ("seg", "M7", (180240, 18576), (180240, 27280)),
            ("via", "M6", (180240, 27280), "VIA67"),
            ("seg", "M6", (180240, 27280), (186972, 27280)),
        ],
    },
]

D = odb.dbWireDecoder
RECT_OPCODE = 14  # the wire format's opcode of a rectangle; its three operands follow it


def fail(message):
    print(f"route_eco: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    """The route report's violations as (type, set of net names, box in um, layer)."""
    violations = []
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("violation type:")[1:]
    for block in blocks:
        lines = [line.strip() for line in block.strip().splitlines()]
        kind = lines[0]
        nets = None
        box = None
        for line in lines[1:]:
            if line.startswith("srcs:"):
                nets = {part[4:] for part in line.split()[1:] if part.startswith("net:")}
            elif line.startswith("bbox"):
                numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                # bbox = x1 y1 - x2 y2 on Layer NAME
                try:
                    box = (float(numbers[2]), float(numbers[3]), float(numbers[5]), float(numbers[6]))
                    layer = numbers[9]
                except (IndexError, ValueError):
                    fail(f"unread box line in {path}: {line}")
        if nets is None or box is None:
            fail(f"a violation in {path} has no sources or no box: {block.strip()}")
        violations.append((kind, nets, box, layer))
    if len(violations) != text.count("violation type:"):
        fail(f"read {len(violations)} of {text.count('violation type:')} violations in {path}")
    return violations


def rectangles(wire):
    """The wire's rectangles in order, each as its four offsets from its path's point."""
    data = [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]
    found = []
    for index, (opcode, value) in enumerate(data):
        if opcode & 0x1F == RECT_OPCODE:
            found.append((value, data[index + 1][1], data[index + 2][1], data[index + 3][1]))
    return found


def decode(wire):
    """The wire as a list of paths, each a layer, a wire type, its points and at most one via or rectangle."""
    paths = []
    rects = rectangles(wire)
    taken = 0
    decoder = D()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            break
        if opcode == D.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "points": [],
                          "via": None, "rect": None})
        elif opcode == D.POINT and paths:
            paths[-1]["points"].append(tuple(decoder.getPoint()[:2]))
        elif opcode == D.TECH_VIA and paths and paths[-1]["via"] is None:
            paths[-1]["via"] = decoder.getTechVia()
        elif opcode == D.RECT and paths and paths[-1]["rect"] is None:
            paths[-1]["rect"] = rects[taken]
            taken += 1
        else:
            # Junctions, shorts, virtual wires, rules, extended points and block vias are not in the router's
            # format; a wire that has them is not edited here.
            fail(f"{wire.getNet().getName()}: wire opcode {opcode} is not in the router's format")
    if taken != len(rects):
        fail(f"{wire.getNet().getName()}: read {taken} of {len(rects)} rectangles")
    return paths


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        encoder.newPath(path["layer"], path["type"])
        for point in path["points"]:
            encoder.addPoint(*point)
        if path["via"] is not None:
            encoder.addTechVia(path["via"])
        if path["rect"] is not None:
            encoder.addRect(*path["rect"])
    encoder.end()


def raw(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def key(path):
    """A path's wire as the table writes it, or None for a rectangle or a path of another shape."""
    layer = path["layer"].getName()
    if path["rect"] is not None:
        return None
    if path["via"] is not None and len(path["points"]) == 1:
        return ("via", layer, path["points"][0], path["via"].getName())
    if path["via"] is None and len(path["points"]) == 2:
        return ("seg", layer, path["points"][0], path["points"][1])
    return None


def length(paths):
    total = 0
    for path in paths:
        if path["via"] is None and path["rect"] is None and len(path["points"]) == 2:
            (x1, y1), (x2, y2) = path["points"]
            total += abs(x2 - x1) + abs(y2 - y1)
    return total


db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
if dbu != 1000:
    fail(f"the table is in nm, and the database has {dbu} units per um")

# Match the changes with the report
violations = read_report(report)
print(f"route_eco: {len(violations)} violations in {report}")
for kind, nets, box, layer in violations:
    matched = [change for change in CHANGES
               if change["violation"][0] == kind and change["violation"][1] == nets
               and change["violation"][3] == layer
               and all(abs(a - b) < 0.0005 for a, b in zip(change["violation"][2], box))]
    if not matched:
        fail(f"no change is for the violation {kind} among {sorted(nets)} at {box} on {layer}")
for change in CHANGES:
    kind, nets, box, layer = change["violation"]
    if not any(v[0] == kind and v[1] == nets and v[3] == layer and all(abs(a - b) < 0.0005 for a, b in zip(box, v[2]))
               for v in violations):
        fail(f"the change of {change['net']} is for {kind} at {box} on {layer}, which {report} does not list")

# Apply them
# The box that the rule check after this stage covers holds every wire taken off or put on, and 2 um more.
MARGIN = 2000
xs = [point[0] for change in CHANGES for wire in change["off"] + change["on"]
      for point in ([wire[2], wire[3]] if wire[0] == "seg" else [wire[2]])]
ys = [point[1] for change in CHANGES for wire in change["off"] + change["on"]
      for point in ([wire[2], wire[3]] if wire[0] == "seg" else [wire[2]])]
box = (min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)
for change in CHANGES:
    net = block.findNet(change["net"])
    if net is None:
        fail(f"the block has no net {change['net']}")
    wire = net.getWire()
    if wire is None:
        fail(f"{change['net']} has no wire")
    before = raw(wire)
    paths = decode(wire)

    # The decoder and encoder must give the wire back as it was before anything is changed.
    check = odb.dbNet_create(block, "route_eco_check")
    check_wire = odb.dbWire_create(check)
    encode(check_wire, paths)
    same = raw(check_wire) == before
    odb.dbWire_destroy(check_wire)
    odb.dbNet_destroy(check)
    if not same:
        fail(f"{change['net']}: the wire written again from its decoded paths differs from the wire")

    keys = [key(path) for path in paths]
    for wire_off in change["off"]:
        count = keys.count(wire_off)
        if count != 1:
            fail(f"{change['net']}: the wire to take off {wire_off} is on the net {count} times")
    old_length = length(paths)
    kept = [path for path, path_key in zip(paths, keys) if path_key not in change["off"]]
    for kind, layer_name, point, last in change["on"]:
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail(f"no layer {layer_name}")
        if kind == "seg":
            kept.append({"layer": layer, "type": "ROUTED", "points": [point, last], "via": None, "rect": None})
        else:
            via = tech.findVia(last)
            if via is None or via.getBottomLayer().getName() != layer_name:
                fail(f"no via {last} from {layer_name}")
            kept.append({"layer": layer, "type": "ROUTED", "points": [point], "via": via, "rect": None})
    odb.dbWire_destroy(wire)
    encode(odb.dbWire_create(net), kept)
    print(f"route_eco: {change['net']}: {len(change['off'])} wires off, {len(change['on'])} on, "
          f"segments {old_length / dbu:.3f} um before and {length(kept) / dbu:.3f} um after")

odb.write_db(db, target)
with open(box_file, "w") as handle:
    handle.write(" ".join(str(value) for value in box) + "\n")
print(f"route_eco: saved {target}; the rule check covers {box} in {box_file}")
