# List the metal shapes on M5, M6 and M7 in a window of a routed database, as JSON
# Usage: ODB=file.odb WIN="x1 y1 x2 y2" (database units) OUT=file.json openroad -no_init -exit -python list_shapes.py
# The file holds the window and the shapes that reach into it, each [net, layer, x1, y1, x2, y2]: signal wires at their layer's width, the metal of every via,
# special wires and special vias, and macro obstructions (named OBS:instance). flow/5_2_route_eco.py's table of
# moves was made from this listing and free_tracks.py.
import json
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
x1, y1, x2, y2 = [int(value) for value in os.environ["WIN"].split()]
layers = ["M5", "M6", "M7"]
half = {name: tech.findLayer(name).getWidth() // 2 for name in layers}
shapes = []


def add(net, layer, rect):
    if layer in layers and rect[0] <= x2 and rect[2] >= x1 and rect[1] <= y2 and rect[3] >= y1:
        shapes.append([net, layer] + [int(value) for value in rect])


def add_via(net, via, origin):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            add(net, layer.getName(), (origin[0] + box.xMin(), origin[1] + box.yMin(),
                                       origin[0] + box.xMax(), origin[1] + box.yMax()))


D = odb.dbWireDecoder
for net in block.getNets():
    name = net.getName()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                add_via(name, box.getTechVia() or box.getBlockVia(), box.getViaXY())
            else:
                add(name, box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is None:
        continue
    decoder = D()
    decoder.begin(wire)
    layer = None
    points = []

    def flush():
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            width = half.get(layer, 0)
            add(name, layer, (min(ax, bx) - width, min(ay, by) - width, max(ax, bx) + width, max(ay, by) + width))

    while True:
        opcode = decoder.next()
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE, D.END_DECODE):
            flush()
            points = []
            if opcode == D.END_DECODE:
                break
            layer = decoder.getLayer().getName()
        elif opcode == D.POINT:
            points.append(tuple(decoder.getPoint()[:2]))
        elif opcode == D.POINT_EXT:
            points.append(tuple(decoder.getPoint_ext()[:2]))
        elif opcode in (D.TECH_VIA, D.VIA):
            if not points:
                sys.exit(f"list_shapes: {name} has a via with no point")
            add_via(name, decoder.getTechVia() if opcode == D.TECH_VIA else decoder.getVia(), points[-1])
        elif opcode == D.RECT:
            # Patch rectangles are left out: the wire format's decoder gives their offsets only by reference.
            pass
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    transform = inst.getTransform()
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is None or layer.getName() not in layers:
            continue
        rect = odb.Rect(obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
        transform.apply(rect)
        add("OBS:" + inst.getName(), layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
with open(os.environ["OUT"], "w") as handle:
    json.dump({"window": [x1, y1, x2, y2], "shapes": shapes}, handle)
print(f"list_shapes: {len(shapes)} shapes in {os.environ['OUT']}")
