#!/usr/bin/env python3
import argparse
import csv
import re
import sys

STRAP = 2.0


def read_sources(path, net):
    text = open(path).read()
    match = re.search(rf"^{net} = \[(.*)\]$", text, re.M)
    if not match:
        sys.exit(f"FAIL: no {net} sources in {path}")
    points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(1))]
    if not points:
        sys.exit(f"FAIL: no M9 source points for {net} in {path}")
    return points


# source points within one pad's reach belong to one bump
def group_bumps(points, pad):
    bumps = []
    for x, y in points:
        for bump in bumps:
            if abs(bump[0][0] - x) <= pad and abs(bump[0][1] - y) <= pad:
                bump.append((x, y))
                break
        else:
            bumps.append([(x, y)])
    return bumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="the bump map's source file")
    parser.add_argument("--net", required=True)
    parser.add_argument("--currents", required=True, help="the ir check's NET.current.csv")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--pad", type=float, default=16.0)
    arguments = parser.parse_args()

    bumps = group_bumps(read_sources(arguments.sources, arguments.net), arguments.pad)
    owner = {}
    for index, bump in enumerate(bumps):
        for x, y in bump:
            owner[(round(x, 3), round(y, 3))] = index

    def source_of(layer, x, y):
        if layer != "M9":
            return None
        for (source_x, source_y), index in owner.items():
            if abs(x - source_x) <= STRAP / 2 + 1e-6 and abs(y - source_y) <= STRAP / 2 + 1e-6:
                return index
        return None

    # current leaving each bump: every segment with one end on its sources and the other off them
    currents = [0.0] * len(bumps)
    rows = 0
    with open(arguments.currents) as stream:
        for row in csv.DictReader(stream):
            rows += 1
            if row["Node0 Layer"] != "M9" and row["Node1 Layer"] != "M9":
                continue
            first = source_of(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]))
            second = source_of(row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))
            if (first is None) == (second is None):
                continue
            currents[first if first is not None else second] += abs(float(row["Current"]))
    if not rows or not any(currents):
        sys.exit(f"FAIL: no current leaves the sources in {arguments.currents}")

    print(f"{arguments.net}: {len(bumps)} bumps, {sum(currents) * 1e3:.2f} mA in all at the workload's power, "
          f"each bump below at {arguments.scale} times it")
    for bump, current in sorted(zip(bumps, currents), key=lambda item: (item[0][0][0], item[0][0][1])):
        x = sum(point[0] for point in bump) / len(bump)
        y = sum(point[1] for point in bump) / len(bump)
        print(f"  bump at ({x:6.1f}, {y:6.1f}) um: {current * arguments.scale * 1e3:6.2f} mA")


if __name__ == "__main__":
    main()
