#!/usr/bin/env python3
import argparse
import re
import sys

# report, path type, how many: the three worst setup paths at SS in func, the worst hold path at FF in each mode
# and the worst setup path at SS in shift
WANTED = [
    ("func/SS/setup.rpt", "max", 3),
    ("func/FF/hold.rpt", "min", 1),
    ("shift/FF/hold.rpt", "min", 1),
    ("shift/SS/setup.rpt", "max", 1),
]


def paths(text, path_type):
    found = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        if f"Path Type: {path_type}" not in block:
            sys.exit(f"FAIL: a path without 'Path Type: {path_type}'")
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            sys.exit("FAIL: a path without a slack line")
        end = match.end()
        found.append((float(match.group(1)), block[:end].rstrip()))
    return found


def main():
    parser = argparse.ArgumentParser(description="worst paths from signoff's timing reports")
    parser.add_argument("--timing", required=True, help="signoff's timing folder")
    args = parser.parse_args()
    for report, path_type, count in WANTED:
        try:
            with open(f"{args.timing}/{report}") as stream:
                found = paths(stream.read(), path_type)
        except OSError as error:
            sys.exit(f"FAIL: {error}")
        if len(found) < count:
            sys.exit(f"FAIL: {report} holds {len(found)} paths, {count} wanted")
        for slack, text in sorted(found, key=lambda entry: entry[0])[:count]:
            print(f"== {report}: slack {slack * 1000:.1f} ps\n{text}\n")


if __name__ == "__main__":
    main()
