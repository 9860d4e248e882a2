#!/usr/bin/env python3
"""Draws the static drop that the sign-off command's ir check wrote, as a small PNG.

Inputs are the check's NET.voltage.csv files (one row per instance pin, with its location and
voltage) and a list of macro outlines. Each panel is one supply net over the whole die: the
worst drop among the pins in each 2 um square, from dark blue (none) through green and yellow to
red (the panel's largest drop, or --full-scale), with macro outlines in white. Squares without a
pin are grey. --scale multiplies every drop, since static drop is linear in the current. The
script prints each panel's largest drop and where it lies; the PNG carries no text.

    flow/voltage_map.py --net VDD=0.7:ir/VDD.voltage.csv --net VSS=0:ir/VSS.voltage.csv \
        --macros macros.tsv --out runs/ir_map.png
"""

import argparse
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 3
GAP = 6


def colour(fraction):
    """Dark blue at 0, then green, yellow and red at 1."""
    stops = [(0.0, (20, 20, 120)), (0.35, (20, 160, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def read_drops(path, nominal, columns, rows):
    """The worst drop in volts per bin, and the worst pin overall."""
    grid = [[None] * columns for _ in range(rows)]
    worst = (0.0, "", 0.0, 0.0)
    seen = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"FAIL: {path}: unreadable row {row} ({error})")
            drop = abs(volts - nominal)
            column = min(columns - 1, max(0, int(x / BIN_UM)))
            line = min(rows - 1, max(0, int(y / BIN_UM)))
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
            if drop > worst[0]:
                worst = (drop, row.get("Instance", ""), x, y)
            seen += 1
    if not seen:
        sys.exit(f"FAIL: {path} has no rows")
    return grid, worst


def read_macros(path):
    boxes = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL: {path}: unreadable line {line!r}")
            boxes.append((fields[0], *(float(value) for value in fields[1:])))
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--net", action="append", required=True, help="NAME=NOMINAL_V:VOLTAGE_CSV")
    parser.add_argument("--macros", required=True, help="lines of: name x0 y0 x1 y1 (um), the die first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every drop")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V, for the drop in percent")
    parser.add_argument("--full-scale", type=float, help="drop in mV drawn red, in place of each panel's largest")
    arguments = parser.parse_args()

    boxes = read_macros(arguments.macros)
    if not boxes or boxes[0][0] != "die":
        sys.exit(f"FAIL: {arguments.macros} does not start with the die")
    die_width, die_height = boxes[0][3], boxes[0][4]
    macros = boxes[1:]
    columns, rows = int(die_width / BIN_UM) + 1, int(die_height / BIN_UM) + 1
    panel_width, panel_height = columns * SCALE, rows * SCALE
    width = len(arguments.net) * panel_width + (len(arguments.net) - 1) * GAP
    height = panel_height + GAP + 8
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    for index, entry in enumerate(arguments.net):
        name, rest = entry.split("=", 1)
        nominal, path = rest.split(":", 1)
        grid, worst = read_drops(path, float(nominal), columns, rows)
        grid = [[None if cell is None else cell * arguments.scale for cell in line] for line in grid]
        worst = (worst[0] * arguments.scale, *worst[1:])
        peak = max(worst[0], 1e-9) if arguments.full_scale is None else arguments.full_scale * 1e-3
        print(f"{name}: worst drop {worst[0] * 1e3:.2f} mV ({worst[0] / arguments.supply * 100:.2f}% of {arguments.supply:g} V) "
              f"at {worst[1]} ({worst[2]:g}, {worst[3]:g}) at {arguments.scale:g} times the power; "
              f"{sum(cell is not None for line in grid for cell in line)} of {columns * rows} squares hold a pin")
        left = index * (panel_width + GAP)
        for line in range(rows):
            for column in range(columns):
                value = grid[line][column]
                shade = (110, 110, 110) if value is None else colour(value / peak)
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        pixels[panel_height - 1 - (line * SCALE + dy)][left + column * SCALE + dx] = shade
        for _, x0, y0, x1, y1 in macros:
            left_px, right_px = left + int(x0 / BIN_UM * SCALE), left + min(panel_width - 1, int(x1 / BIN_UM * SCALE))
            low_px, high_px = panel_height - 1 - int(y0 / BIN_UM * SCALE), max(0, panel_height - 1 - int(y1 / BIN_UM * SCALE))
            for x in range(left_px, right_px + 1):
                pixels[low_px][x] = pixels[high_px][x] = (255, 255, 255)
            for y in range(high_px, low_px + 1):
                pixels[y][left_px] = pixels[y][right_px] = (255, 255, 255)
        # colour bar under the panel, from no drop to the full scale
        for x in range(panel_width):
            for y in range(panel_height + GAP, height):
                pixels[y][left + x] = colour(x / (panel_width - 1))

    write_png(arguments.out, width, height, pixels)


if __name__ == "__main__":
    main()
