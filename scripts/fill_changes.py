#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

# FILL CHANGES
# A round that adds cells takes out the fill only where a new cell goes and fills
# the gap again. Every fill cell that differs between the two DEFs must lie in a
# gap between start cells that holds a new cell.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read(path):
    fill = set()
    cells = {}
    try:
        text = open(path)
    except OSError as error:
        sys.exit(f"FAIL fill_changes: {error}")
    with text:
        for line in text:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                fill.add((master, int(x), int(y), orient))
            else:
                cells[name] = (int(x), int(y))
    if not cells:
        sys.exit(f"FAIL fill_changes: no placed component read from {path}")
    return fill, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF after the round")
    args = parser.parse_args()
    fill_start, cells_start = read(args.start)
    fill_final, cells_final = read(args.final)

    new = defaultdict(list)
    for name, (x, y) in cells_final.items():
        if name not in cells_start:
            new[y].append(x)
    starts = defaultdict(list)
    for x, y in cells_start.values():
        starts[y].append(x)
    for row in starts.values():
        row.sort()

    changed = (fill_start - fill_final) | (fill_final - fill_start)
    outside = []
    for master, x, y, _ in sorted(changed):
        row = starts.get(y, [])
        index = bisect.bisect_right(row, x)
        low = row[index - 1] if index else float("-inf")
        high = row[index] if index < len(row) else float("inf")
        if not any(low < cell < high for cell in new.get(y, [])):
            outside.append(f"{master} at ({x}, {y})")

    print(f"fill cells {len(fill_start)} before, {len(fill_final)} after, {len(changed)} changed, "
          f"{sum(len(row) for row in new.values())} new cells")
    if outside:
        print(f"FAIL fill_changes: {len(outside)} changed fill cells in gaps without a new cell, first {outside[0]}")
        sys.exit(1)
    print("PASS fill_changes: every changed fill cell lies in a gap that holds a new cell")


if __name__ == "__main__":
    main()
