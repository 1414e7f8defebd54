#!/usr/bin/env python3
"""Draws the router's congestion report over the die: REPORT DEF PNG [LEF...]."""
import re
import struct
import sys
import zlib

SCALE = 2.0  # pixels per um


def read_report(path):
    cells = {}
    entry = None
    with open(path) as handle:
        for line in handle:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                entry = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and entry is not None:
                box = tuple(float(value) for value in found.groups())
                cells[box] = cells.get(box, 0) + entry
                entry = None
    return cells


def read_def(path):
    die = None
    unit = 1000.0
    macros = []
    sizes = {}
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        unit = float(found.group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(float(value) / unit for value in found.groups())
    for name, master, x, y, orient in re.findall(
        r"- (\S+) (rxe_slice|fakeram\S*) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text
    ):
        macros.append((master, float(x) / unit, float(y) / unit))
    return die, macros


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Each gcell is coloured by its overflow summed over the layers, from dark
# red to white at the worst gcell; macros are outlined in blue.
def main(report, def_path, png, macro_sizes=None):
    cells = read_report(report)
    die, macros = read_def(def_path)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[20, 20, 20] * width for _ in range(height)]
    worst = max(cells.values()) if cells else 1
    for (x0, y0, x1, y1), overflow in cells.items():
        level = overflow / worst
        colour = (int(120 + 135 * min(1.0, 2 * level)), int(255 * max(0.0, 2 * level - 1)), int(255 * max(0.0, 2 * level - 1)))
        for y in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - y]
            for x in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
                row[3 * x:3 * x + 3] = colour
    for master, x, y in macros:
        size = (macro_sizes or {}).get(master)
        if not size:
            continue
        for edge_x in range(int(x * SCALE), min(width, int((x + size[0]) * SCALE))):
            for edge_y in (int(y * SCALE), min(height - 1, int((y + size[1]) * SCALE))):
                pixels[height - 1 - edge_y][3 * edge_x:3 * edge_x + 3] = [60, 120, 255]
        for edge_y in range(int(y * SCALE), min(height, int((y + size[1]) * SCALE))):
            for edge_x in (int(x * SCALE), min(width - 1, int((x + size[0]) * SCALE))):
                pixels[height - 1 - edge_y][3 * edge_x:3 * edge_x + 3] = [60, 120, 255]
    write_png(png, width, height, pixels)
    print(f"congestion_map: {len(cells)} gcells over capacity, worst {worst}, {png}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, x, y in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S):
            sizes[name] = (float(x), float(y))
    return sizes


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], lef_sizes(sys.argv[4:]))
