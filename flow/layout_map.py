#!/usr/bin/env python3

import argparse
import glob
import os
import re
import struct
import zlib

CORE = (40, 40, 40)
MACRO = (150, 200, 120)
BLOCK = (230, 150, 160)
MARKED = (30, 90, 255)
PIN = (220, 30, 90)
HOT = [(255, 230, 0), (255, 150, 0), (255, 60, 0), (200, 0, 0)]
BIN = 2.0                                  # microns of a density bin


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            master = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path, sizes):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    die = [int(value) / units for value in corners]
    components = re.search(r"\nCOMPONENTS.*?\nEND COMPONENTS", text, re.DOTALL).group(0)
    cells = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells.append((master, int(x) / units, int(y) / units, width, height, name))
    pins = []
    section = re.search(r"\nPINS.*?\nEND PINS", text, re.DOTALL)
    if section:
        for statement in section.group(0).split(";"):
            if "USE POWER" in statement or "USE GROUND" in statement:
                continue
            for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                pins.append((int(x) / units, int(y) / units))
    return die, cells, pins


def read_congestion(path):
    hot = []
    with open(path) as report:
        text = report.read()
    for block in text.split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+)\s+usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if usage and box:
            hot.append(([float(v) for v in box.groups()], int(usage.group(2)) / max(int(usage.group(1)), 1)))
    return hot


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion")
    parser.add_argument("--pixels", type=int, default=500)
    parser.add_argument("--highlight", help="cells whose names start so are drawn in a colour of their own")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = lef_sizes(glob.glob(os.path.join(platform, "*.lef")) + arguments.lef)
    die, cells, pins = read_def(arguments.def_file, sizes)
    scale = arguments.pixels / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[CORE] * width for _ in range(height)]

    def paint(box, color):
        x1 = max(0, int((box[0] - die[0]) * scale))
        x2 = min(width, max(x1 + 1, int((box[2] - die[0]) * scale)))
        y1 = max(0, int((box[1] - die[1]) * scale))
        y2 = min(height, max(y1 + 1, int((box[3] - die[1]) * scale)))
        for y in range(y1, y2):
            row = pixels[height - 1 - y]
            for x in range(x1, x2):
                row[x] = color

    # CELL DENSITY
    # Standard cells are drawn as the share of each bin that they cover.
    columns = int((die[2] - die[0]) / BIN) + 1
    density = [[0.0] * columns for _ in range(int((die[3] - die[1]) / BIN) + 1)]
    for master, x, y, cell_width, cell_height, _name in cells:
        if cell_height <= 0.27 and cell_width < 10:
            density[int((y - die[1]) / BIN)][int((x - die[0]) / BIN)] += cell_width * cell_height / (BIN * BIN)
    for row_index, row in enumerate(density):
        for column_index, share in enumerate(row):
            if share > 0:
                level = int(60 + 195 * min(share, 1.0))
                x = die[0] + column_index * BIN
                y = die[1] + row_index * BIN
                paint((x, y, x + BIN, y + BIN), (level, level, level))

    # MACROS, CONGESTION AND PINS
    for master, x, y, cell_width, cell_height, _name in cells:
        if cell_height > 0.27 or cell_width >= 10:
            paint((x, y, x + cell_width, y + cell_height), BLOCK if master == "fpi_slice" else MACRO)
    hot = read_congestion(arguments.congestion) if arguments.congestion else []
    for box, ratio in sorted(hot, key=lambda item: item[1]):
        paint(box, HOT[min(len(HOT) - 1, int((ratio - 1.0) / 0.15))])
    mark = 1.5 / scale
    for x, y in pins:
        paint((x - mark, y - mark, x + mark, y + mark), PIN)
    if arguments.highlight:
        marked = [cell for cell in cells if cell[5].startswith(arguments.highlight)]
        for _master, x, y, cell_width, cell_height, _name in marked:
            centre_x, centre_y = x + cell_width / 2, y + cell_height / 2
            paint((centre_x - mark, centre_y - mark, centre_x + mark, centre_y + mark), MARKED)
        print(f"{len(marked)} cells marked")
    write_png(arguments.output, pixels, width, height)
    if arguments.congestion:
        worst = max((ratio for _box, ratio in hot), default=0.0)
        print(f"{len(hot)} congested gcell edges, worst usage {100 * worst:.0f}% of capacity")


if __name__ == "__main__":
    main()
