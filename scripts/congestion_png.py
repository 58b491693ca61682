# Congestion picture from the map that scripts/congestion_map.tcl writes.
#
# Usage: congestion_png.py MAP PNG [WIDTH]
# Each tile takes the higher of its horizontal and vertical usage: white at 0%, blue to 50%,
# yellow at 90%, red at 100% and over.

import sys

import numpy

from picture import write_png

map_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

rows = []
with open(map_file) as stream:
    for line in stream:
        if line.startswith("#") or not line.strip():
            continue
        rows.append([max(float(v) for v in cell.split("/")) for cell in line.split()])
usage = numpy.array(rows)
if usage.size == 0:
    sys.exit(f"congestion_png: no tiles in {map_file}")

stops = [(0.0, (255, 255, 255)), (50.0, (120, 165, 215)), (90.0, (240, 220, 60)), (100.0, (200, 30, 30))]


def color(pct):
    for (p0, c0), (p1, c1) in zip(stops, stops[1:]):
        if pct <= p1:
            t = (pct - p0) / (p1 - p0)
            return [int(a + (b - a) * t) for a, b in zip(c0, c1)]
    return list(stops[-1][1])


tiles_y, tiles_x = usage.shape
height = max(1, int(round(width * tiles_y / tiles_x)))
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
for py in range(height):
    ty = min(tiles_y - 1, py * tiles_y // height)
    for px in range(width):
        tx = min(tiles_x - 1, px * tiles_x // width)
        image[py, px] = color(usage[ty, tx])

write_png(png_file, image)
over = int((usage > 100.0).sum())
print(f"congestion_png: {tiles_x} x {tiles_y} tiles, {over} over 100%, wrote {png_file}")
