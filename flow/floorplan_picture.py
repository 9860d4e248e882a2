#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

import klayout.db as db

from voltage_map import write_png

UNITS = [
    ("key", "key pipe", (0x3A, 0x6E, 0xA5)),
    ("result", "result", (0x2A, 0x9D, 0x8F)),
    ("tree", "tree stages", (0x5B, 0x9E, 0x3A)),
    ("verifier", "verifier", (0xD9, 0x82, 0x2B)),
    ("counters", "counters", (0x8E, 0x5E, 0xA2)),
    ("policers", "policers", (0xC0, 0x39, 0x2B)),
    ("registers", "register port", (0xD1, 0xB8, 0x1F)),
    ("other", "other", (0x8A, 0x8A, 0x8A)),
]
CELL_TINT = 0.5
INK = (0x20, 0x20, 0x20)
WHITE = (0xFF, 0xFF, 0xFF)

# sizes in pixels
MARGIN = 8
LEGEND_GAP = 12
BIN = 3
LEGEND_ROW = 15
LEGEND_COLUMNS = 4
SWATCH = 9
SPARE = 4

# share of a bin and its eight neighbours that cells must cover for the bin to be shaded
FILLED = 0.2

# The picture is laid out in pixels of 1000 database units. Klayout's text font has strokes of 0.1 at a
# magnification of one and places characters six strokes apart.
PIXEL = 1000
STROKE = 0.1
ADVANCE = 6


def tint(colour, share):
    return tuple(round(value + (255 - value) * share) for value in colour)


def macro_label(name):
    match = re.match(r"g_level\[(\d+)\]", name)
    if match:
        return f"L{match.group(1)}"
    match = re.match(r"u_verifier\.u_sram_([ab])_(low|high)", name)
    if match:
        return f"rule {match.group(1)} {'lo' if match.group(2) == 'low' else 'hi'}"
    match = re.match(r"u_counters\.g_sram\[(\d+)\]", name)
    if match:
        return f"counter {match.group(1)}"
    if name.startswith("u_policers."):
        return "policer"
    return name.split(".")[0]


def read_map(path):
    die, macros, cells, spares = None, [], [], {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            except (KeyError, TypeError, ValueError) as error:
                sys.exit(f"FAIL: {path}: unreadable row {row} ({error})")
            if row["kind"] == "die":
                die = box
            elif row["kind"] == "macro":
                macros.append((row["name"], row["unit"], box))
            elif row["unit"] == "spare":
                cluster = "_".join(row["name"].split("_")[:2])
                x0, y0, x1, y1 = spares.get(cluster, box)
                spares[cluster] = (min(x0, box[0]), min(y0, box[1]), max(x1, box[2]), max(y1, box[3]))
            else:
                cells.append((row["unit"], box))
    if die is None or not cells:
        sys.exit(f"FAIL: {path} has no die or no cells")
    return die, macros, cells, spares


class Picture:
    def __init__(self, die, width, legend_rows):
        self.die = die
        self.scale = (width - 2 * MARGIN) / (die[2] - die[0])
        self.width = width
        self.die_height = (die[3] - die[1]) * self.scale
        self.height = math.ceil(self.die_height) + 2 * MARGIN + LEGEND_GAP + legend_rows * LEGEND_ROW
        self.layers = []

    # die coordinates in um to picture pixels, y upwards from the picture's foot
    def point(self, x, y):
        return MARGIN + (x - self.die[0]) * self.scale, self.height - MARGIN - (self.die[3] - y) * self.scale

    def box(self, x0, y0, x1, y1):
        left, bottom = self.point(x0, y0)
        right, top = self.point(x1, y1)
        return db.Box(round(left * PIXEL), round(bottom * PIXEL), round(right * PIXEL), round(top * PIXEL))

    def paint(self, colour, region):
        self.layers.append((colour, region))

    # text on whole pixels keeps the strokes sharp
    def text(self, colour, string, x, y, vertical=False, centred=False):
        region = db.TextGenerator.default_generator().text(string.upper(), 1.0 / PIXEL, 1.0 / STROKE)
        if vertical:
            region = region.transformed(db.ICplxTrans(1.0, 90, False, 0, 0))
        box = region.bbox()
        if centred:
            x -= box.width() / PIXEL / 2
            y -= box.height() / PIXEL / 2
        region.move(round(x) * PIXEL - box.left, round(y) * PIXEL - box.bottom)
        self.paint(colour, region)

    def save(self, path):
        pixels = [[list(WHITE) for _ in range(self.width)] for _ in range(self.height)]
        for colour, region in self.layers:
            box = region.bbox()
            if box.empty():
                continue
            left, bottom = max(0, box.left // PIXEL), max(0, box.bottom // PIXEL)
            right, top = min(self.width, -(-box.right // PIXEL)), min(self.height, -(-box.top // PIXEL))
            if right <= left or top <= bottom:
                continue
            origin = db.Point(left * PIXEL, bottom * PIXEL)
            coverage = region.rasterize(origin, db.Vector(PIXEL, PIXEL), right - left, top - bottom)
            for row, line in enumerate(coverage):
                target = pixels[self.height - 1 - (bottom + row)]
                for column, area in enumerate(line):
                    if area <= 0:
                        continue
                    share = min(1.0, area / (PIXEL * PIXEL))
                    pixel = target[left + column]
                    for channel in range(3):
                        pixel[channel] += (colour[channel] - pixel[channel]) * share
        rows = [[tuple(round(value) for value in pixel) for pixel in line] for line in pixels]
        write_png(path, self.width, self.height, rows)


def shade(picture, cells):
    areas = {}
    top = picture.height - MARGIN
    for unit, (x0, y0, x1, y1) in cells:
        left, bottom = picture.point(x0, y0)
        right, upper = picture.point(x1, y1)
        for column in range(int((left - MARGIN) // BIN), int((right - MARGIN) // BIN) + 1):
            for row in range(int((top - upper) // BIN), int((top - bottom) // BIN) + 1):
                bin_left, bin_top = MARGIN + column * BIN, top - row * BIN
                width = min(right, bin_left + BIN) - max(left, bin_left)
                height = min(upper, bin_top) - max(bottom, bin_top - BIN)
                overlap = width * height
                if overlap > 0:
                    bin_areas = areas.setdefault((column, row), {})
                    bin_areas[unit] = bin_areas.get(unit, 0.0) + overlap

    # each shaded bin takes the unit with the most cell area in it and its neighbours
    regions = {}
    for column, row in areas:
        around = {}
        for step_column in (-1, 0, 1):
            for step_row in (-1, 0, 1):
                for unit, area in areas.get((column + step_column, row + step_row), {}).items():
                    around[unit] = around.get(unit, 0.0) + area
        if sum(around.values()) < FILLED * 9 * BIN * BIN:
            continue
        unit = max(sorted(around), key=around.get)
        bin_left, bin_top = MARGIN + column * BIN, top - row * BIN
        box = db.Box(bin_left * PIXEL, (bin_top - BIN) * PIXEL, (bin_left + BIN) * PIXEL, bin_top * PIXEL)
        regions.setdefault(unit, db.Region()).insert(box)
    return regions


def main():
    parser = argparse.ArgumentParser(description="floorplan picture from a unit map")
    parser.add_argument("--units", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    die, macros, cells, spares = read_map(args.units)
    colours = {unit: colour for unit, _, colour in UNITS}
    for unit in {unit for unit, _ in cells} | {unit for _, unit, _ in macros}:
        if unit not in colours:
            sys.exit(f"FAIL: unit '{unit}' has no colour")

    picture = Picture(die, args.width, math.ceil((len(UNITS) + 1) / LEGEND_COLUMNS))
    outline = db.Region(picture.box(*die))
    for unit, region in shade(picture, cells).items():
        picture.paint(tint(colours[unit], CELL_TINT), region.merged() & outline)

    for _, unit, box in macros:
        picture.paint(colours[unit], db.Region(picture.box(*box)))
    picture.paint(INK, outline - outline.sized(-PIXEL))

    # each spare cluster as a square of SPARE pixels on its centre
    for x0, y0, x1, y1 in spares.values():
        x, y = picture.point((x0 + x1) / 2, (y0 + y1) / 2)
        square = db.Box(round(x - SPARE / 2) * PIXEL, round(y - SPARE / 2) * PIXEL,
                        round(x + SPARE / 2) * PIXEL, round(y + SPARE / 2) * PIXEL)
        picture.paint(INK, db.Region(square))
    for name, _, box in macros:
        label = macro_label(name)
        left, bottom = picture.point(box[0], box[1])
        right, top = picture.point(box[2], box[3])
        vertical = len(label) * ADVANCE > right - left - 4
        picture.text(WHITE, label, (left + right) / 2, (bottom + top) / 2, vertical=vertical, centred=True)

    # legend under the die, a swatch of the macro colour beside one of the cell shade
    column_width = (args.width - 2 * MARGIN) // LEGEND_COLUMNS
    die_bottom = math.floor(picture.height - MARGIN - picture.die_height)
    for index, (unit, text, colour) in enumerate(UNITS):
        x = MARGIN + (index % LEGEND_COLUMNS) * column_width
        y = die_bottom - LEGEND_GAP - (index // LEGEND_COLUMNS) * LEGEND_ROW - SWATCH
        for step, shade_colour in ((0, colour), (SWATCH, tint(colour, CELL_TINT))):
            swatch = db.Box((x + step) * PIXEL, y * PIXEL, (x + step + SWATCH) * PIXEL, (y + SWATCH) * PIXEL)
            picture.paint(shade_colour, db.Region(swatch))
        picture.text(INK, text, x + 2 * SWATCH + 5, y + 1)
    if spares:
        index = len(UNITS)
        x = MARGIN + (index % LEGEND_COLUMNS) * column_width
        y = die_bottom - LEGEND_GAP - (index // LEGEND_COLUMNS) * LEGEND_ROW - SWATCH
        square = db.Box((x + SWATCH // 2) * PIXEL, (y + 2) * PIXEL, (x + SWATCH // 2 + SPARE) * PIXEL, (y + 2 + SPARE) * PIXEL)
        picture.paint(INK, db.Region(square))
        picture.text(INK, "spare cluster", x + 2 * SWATCH + 5, y + 1)

    picture.save(args.out)
    print(f"{args.out}: {picture.width} x {picture.height} pixels, {len(cells)} cells, {len(macros)} macros, "
          f"{len(spares)} spare clusters")


if __name__ == "__main__":
    main()
