"""Free routing tracks in a listing of list_shapes.py.

Usage: python3 free_tracks.py SHAPES.json M6 LOW HIGH [NET,...]
       python3 free_tracks.py SHAPES.json M7 LOW HIGH [NET,...]

For M6 (horizontal, tracks at y = 16 + 64k nm) it prints every track inside the listing's window that no shape
blocks from x = LOW to HIGH; for M7 (vertical, tracks at x = 16 + 64k nm) every track inside the window that no
shape blocks from y = LOW to HIGH. The span must lie inside the window. A shape blocks a track when it comes closer than the layer's 32 nm minimum
spacing to a 32 nm wire on it, over the span and 80 nm beyond each end. The nets named are left out, so that a
net's own wires do not block its move. Patch rectangles are not in the listing (see list_shapes.py), and
end-of-line and via rules are left to the router's rule check.
"""

import json
import sys

if len(sys.argv) not in (5, 6) or sys.argv[2] not in ("M6", "M7"):
    sys.exit(__doc__)
listing = json.load(open(sys.argv[1]))
window, shapes = listing["window"], listing["shapes"]
layer, low, high = sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
ignore = set(sys.argv[5].split(",")) if len(sys.argv) == 6 else set()
horizontal = layer == "M6"
spacing, half_width, margin, pitch, offset = 32, 16, 80, 64, 16
if not shapes:
    sys.exit("free_tracks: the listing is empty")
first, last = (window[1], window[3]) if horizontal else (window[0], window[2])
along = (window[0], window[2]) if horizontal else (window[1], window[3])
if not (along[0] <= low - 80 and high + 80 <= along[1] and low < high):
    sys.exit(f"free_tracks: the span {low} to {high} is not inside the window {window}")
found = 0
for k in range((first - offset) // pitch + 1, (last - offset) // pitch):
    track = offset + pitch * k
    blocked = False
    for net, shape_layer, x1, y1, x2, y2 in shapes:
        if shape_layer != layer or net in ignore:
            continue
        a1, a2, b1, b2 = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
        if a1 < track + half_width + spacing and a2 > track - half_width - spacing \
                and b1 < high + margin and b2 > low - margin:
            blocked = True
            break
    if not blocked:
        found += 1
        print(f"{layer} track at {'y' if horizontal else 'x'} = {track} free from {low} to {high}")
print(f"free_tracks: {found} free {layer} tracks")
