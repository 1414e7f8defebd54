#!/usr/bin/env python3
"""Draws where the ECO's cells went: DEF CHANGES PNG SLICE_LEF."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from congestion_map import lef_sizes, read_def, write_png  # noqa: E402

SCALE = 1.6  # pixels per um
CHANGE = [255, 70, 70]
REPAIR = [255, 220, 40]
SLICE = [60, 120, 255]


def read_changes(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"added (\S+) (\S+) at (\d+) (\d+)( by repair)?$", line.strip())
            if found:
                cells.append((found.group(1), float(found.group(3)), float(found.group(4)), bool(found.group(5))))
    return cells


# Slices are outlined in blue; each new cell is a square of 5 pixels, red
# for the change's own cells and yellow for the repair's buffers.
def main(def_path, changes, png, sizes):
    die, macros = read_def(def_path)
    unit = 1000.0
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[25, 25, 25] * width for _ in range(height)]
    for master, x, y in macros:
        size = sizes.get(master)
        if not size:
            continue
        x0, y0 = int(x * SCALE), int(y * SCALE)
        x1, y1 = min(width - 1, int((x + size[0]) * SCALE)), min(height - 1, int((y + size[1]) * SCALE))
        for edge_x in range(x0, x1 + 1):
            for edge_y in (y0, y1):
                pixels[height - 1 - edge_y][3 * edge_x:3 * edge_x + 3] = SLICE
        for edge_y in range(y0, y1 + 1):
            for edge_x in (x0, x1):
                pixels[height - 1 - edge_y][3 * edge_x:3 * edge_x + 3] = SLICE
    cells = read_changes(changes)
    if not cells:
        raise SystemExit(f"cells_map: no added cell in {changes}")
    for name, x, y, repair in cells:
        centre_x, centre_y = int(x / unit * SCALE), int(y / unit * SCALE)
        for dot_y in range(max(0, centre_y - 2), min(height, centre_y + 3)):
            for dot_x in range(max(0, centre_x - 2), min(width, centre_x + 3)):
                pixels[height - 1 - dot_y][3 * dot_x:3 * dot_x + 3] = REPAIR if repair else CHANGE
    write_png(png, width, height, pixels)
    print(f"cells_map: {sum(1 for cell in cells if not cell[3])} cells of the change, "
          f"{sum(1 for cell in cells if cell[3])} repair buffers, {png}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], lef_sizes(sys.argv[4:]))
