#!/usr/bin/env python3
"""Read back the block's GDS in KLayout"""

import sys

import klayout.db as db

path, top_name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: {path}: top cells {tops}, {layout.cells()} cells, dbu {layout.dbu}")
if tops != [top_name]:
    sys.exit(f"check_gds: expected the single top cell {top_name}")
box = layout.top_cell().dbbox()
print(f"check_gds: {top_name} spans {box.width():.3f} by {box.height():.3f} um")
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    sys.exit(f"check_gds: expected {width} by {height} um")
print("check_gds: PASS")
