#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import defaultdict

TILE = 200.0                              # um, from the core's lower left corner
# A tile belongs to the standard-cell area, and holds one cluster, when at least
# a third of it is rows outside the blocked areas.
MIN_AREA = TILE * TILE / 3
NAME = re.compile(r"^spare_(x(\d\d)y(\d\d))_([a-z0-9]+)_(\d+)$")

# CLUSTER
# kind: masters by index, tie net of the inputs (the tie cells drive it)
CLUSTER = {
    "inv": (["sg13g2_inv_2"] * 2, "low"),
    "buf": (["sg13g2_buf_2", "sg13g2_buf_4"], "low"),
    "nand2": (["sg13g2_nand2_2"] * 2, "high"),
    "nor2": (["sg13g2_nor2_2"] * 2, "low"),
    "nand2b": (["sg13g2_nand2b_2"], "high"),
    "nor2b": (["sg13g2_nor2b_2"], "low"),
    "a21oi": (["sg13g2_a21oi_2"], "high"),
    "o21ai": (["sg13g2_o21ai_1"], "low"),
    "xor2": (["sg13g2_xor2_1"], "low"),
    "mux2": (["sg13g2_mux2_2"], "low"),
    "sdfrbpq": (["sg13g2_sdfrbpq_1"], "low"),
    "dlygate": (["sg13g2_dlygate4sd3_1"] * 2, "low"),
    "diode": (["sg13g2_antennanp"] * 2, "low"),
    "tielo": (["sg13g2_tielo"], "low"),
    "tiehi": (["sg13g2_tiehi"], "high"),
}


class DumpError(Exception):
    pass


# DUMP
def read_dump(path):
    """Core, rows, blocked boxes, cell centres, spares and tie nets of one layout."""
    layout = {"name": None, "core": None, "rows": [], "blocked": [], "cells": [], "spares": {}, "ties": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                key = fields[0]
                if key == "LAYOUT" and len(fields) == 2:
                    layout["name"] = fields[1]
                elif key == "CORE" and len(fields) == 5:
                    layout["core"] = tuple(float(value) for value in fields[1:])
                elif key == "ROW" and len(fields) == 5:
                    layout["rows"].append(tuple(float(value) for value in fields[1:]))
                elif key == "BLOCKED" and len(fields) == 6:
                    layout["blocked"].append(tuple(float(value) for value in fields[1:5]) + (fields[5],))
                elif key == "CELL" and len(fields) == 4:
                    layout["cells"].append((fields[1], float(fields[2]), float(fields[3])))
                elif key == "SPARE" and len(fields) >= 6:
                    pins = {}
                    for item in fields[6:]:
                        pin, direction, net = item.split(":", 2)
                        if direction not in ("in", "out"):
                            raise ValueError(f"pin direction {direction}")
                        pins[pin] = (direction, None if net == "-" else net)
                    if fields[5] not in ("dont_touch", "-"):
                        raise ValueError(f"dont_touch field {fields[5]}")
                    if fields[1] in layout["spares"]:
                        raise ValueError(f"{fields[1]} listed twice")
                    layout["spares"][fields[1]] = {
                        "master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                        "dont_touch": fields[5] == "dont_touch", "pins": pins}
                elif key == "TIENET" and len(fields) == 3:
                    layout["ties"][fields[1]] = int(fields[2])
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise DumpError(f"{path}:{number}: {error}: {line.strip()[:80]}")
    if layout["core"] is None:
        raise DumpError(f"{path}: no CORE line")
    if not layout["rows"]:
        raise DumpError(f"{path}: no ROW lines")
    return layout


# TILES
def tiles(core):
    x0, y0, x1, y1 = core
    columns = math.ceil((x1 - x0) / TILE - 1e-9)
    rows = math.ceil((y1 - y0) / TILE - 1e-9)
    result = {}
    for row in range(rows):
        for column in range(columns):
            result[f"x{column:02d}y{row:02d}"] = (x0 + column * TILE, y0 + row * TILE,
                                                  min(x0 + (column + 1) * TILE, x1),
                                                  min(y0 + (row + 1) * TILE, y1))
    return result


def tile_of(core, x, y):
    column = int((x - core[0]) // TILE)
    row = int((y - core[1]) // TILE)
    return f"x{column:02d}y{row:02d}"


def free_row_area(layout, boxes):
    """Standard-cell row area of each tile outside the blocked boxes, in um2.
    A row counts in a tile that holds its whole height."""
    area = defaultdict(float)
    for rx0, ry0, rx1, ry1 in layout["rows"]:
        for name, (tx0, ty0, tx1, ty1) in boxes.items():
            if ry0 < ty0 - 1e-6 or ry1 > ty1 + 1e-6 or rx1 <= tx0 or rx0 >= tx1:
                continue
            spans = [(max(rx0, tx0), min(rx1, tx1))]
            for bx0, by0, bx1, by1, _ in layout["blocked"]:
                if by1 <= ry0 or by0 >= ry1:
                    continue
                cut = []
                for lo, hi in spans:
                    if bx1 <= lo or bx0 >= hi:
                        cut.append((lo, hi))
                        continue
                    if bx0 > lo:
                        cut.append((lo, bx0))
                    if bx1 < hi:
                        cut.append((bx1, hi))
                spans = cut
            area[name] += sum(hi - lo for lo, hi in spans) * (ry1 - ry0)
    return area


# SPARES
def judge_spare(name, spare, ties):
    """Kind, tile and whether the spare is free by the conventions, with the reason if not."""
    match = NAME.match(name)
    tile, kind = match.group(1), match.group(4)
    tie = f"spare_{tile}_{CLUSTER[kind][1]}"
    if kind in ("tielo", "tiehi"):
        outputs = [net for direction, net in spare["pins"].values() if direction == "out"]
        if outputs != [tie]:
            return False, f"output on {outputs}, expected {tie}"
        if ties.get(tie, -1) != 0:
            return False, f"{tie} has {ties.get(tie, 'no count of')} pins outside the cluster"
        if not spare["dont_touch"]:
            return False, "not dont_touch"
        return True, ""
    for pin, (direction, net) in sorted(spare["pins"].items()):
        if direction == "in" and net != tie:
            return False, f"{pin} on {net or 'nothing'}, expected {tie}"
        if direction == "out" and net is not None:
            return False, f"{pin} drives {net}"
    if not any(direction == "in" for direction, _ in spare["pins"].values()):
        return False, "no input pins listed"
    if not spare["dont_touch"]:
        return False, "not dont_touch"
    return True, ""


def nearest(cells, points):
    """Largest distance from any cell to its nearest point, Euclidean, with that cell."""
    if not points:
        return None, None
    bins = defaultdict(list)
    for x, y in points:
        bins[(int(x // TILE), int(y // TILE))].append((x, y))
    worst, worst_cell = 0.0, None
    for cell, x, y in cells:
        bx, by = int(x // TILE), int(y // TILE)
        best = math.inf
        ring = 0
        while True:
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for px, py in bins.get((i, j), ()):
                        best = min(best, math.hypot(px - x, py - y))
            # Anything in the next ring lies at least ring * TILE away.
            if best <= ring * TILE or ring > 1000:
                break
            ring += 1
        if best > worst:
            worst, worst_cell = best, (cell, x, y)
    return worst, worst_cell


def census(layout, used_names):
    problems = []
    lines = []
    boxes = tiles(layout["core"])
    area = free_row_area(layout, boxes)
    needed = {name for name in boxes if area[name] >= MIN_AREA}

    clusters = defaultdict(dict)
    state = {}
    for name, spare in sorted(layout["spares"].items()):
        match = NAME.match(name)
        if not match or match.group(4) not in CLUSTER:
            problems.append(f"{name} does not follow spare_<tile>_<kind>_<n>")
            continue
        tile, kind, index = match.group(1), match.group(4), int(match.group(5))
        clusters[tile][(kind, index)] = name
        if tile_of(layout["core"], spare["x"], spare["y"]) != tile:
            problems.append(f"{name} at ({spare['x']:.2f}, {spare['y']:.2f}) lies outside tile {tile}")
        masters = CLUSTER[kind][0]
        if index < len(masters) and spare["master"] != masters[index]:
            problems.append(f"{name} is {spare['master']}, expected {masters[index]}")
        free, reason = judge_spare(name, spare, layout["ties"])
        if free:
            state[name] = "free"
            if name in used_names:
                problems.append(f"{name} is listed as used but is free")
        elif name in used_names:
            state[name] = "used"
        else:
            state[name] = "connected"
            problems.append(f"{name} is connected but not listed as used: {reason}")
    for name in sorted(used_names - set(layout["spares"])):
        problems.append(f"{name} is listed as used but is no spare of this layout")

    # Clusters by tile
    missing = wrong = 0
    for tile in sorted(boxes):
        cluster = clusters.get(tile, {})
        if not cluster:
            if tile in needed:
                missing += 1
                problems.append(f"tile {tile} has {area[tile]:.0f} um2 of free rows but no cluster")
                lines.append(f"CENSUS tile {tile} row_area_um2 {area[tile]:.0f} cells 0 free 0 used 0 missing")
            continue
        bad = []
        for kind, (masters, _) in CLUSTER.items():
            indices = sorted(index for cluster_kind, index in cluster if cluster_kind == kind)
            if indices != list(range(len(masters))):
                bad.append(f"{kind} {indices or 'none'}, expected 0 to {len(masters) - 1}")
        if bad:
            wrong += 1
            problems.append(f"cluster {tile} has the wrong cells: {'; '.join(bad)}")
        free = sum(state.get(name) == "free" for name in cluster.values())
        used = sum(state.get(name) == "used" for name in cluster.values())
        lines.append(f"CENSUS tile {tile} row_area_um2 {area[tile]:.0f} cells {len(cluster)} free {free} used {used}"
                     + (" wrong_count" if bad else ""))

    # Kinds, with the distance from every standard cell to the nearest free spare
    for kind, (masters, _) in CLUSTER.items():
        names = [name for name in state if NAME.match(name).group(4) == kind]
        free_points = [(layout["spares"][name]["x"], layout["spares"][name]["y"])
                       for name in names if state[name] == "free"]
        worst, cell = nearest(layout["cells"], free_points)
        distance = "none" if worst is None else f"{worst:.1f}"
        where = "-" if cell is None else f"{cell[0]} ({cell[1]:.1f}, {cell[2]:.1f})"
        lines.append(f"CENSUS kind {kind} master {'/'.join(sorted(set(masters)))} free "
                     f"{sum(state[name] == 'free' for name in names)} used "
                     f"{sum(state[name] == 'used' for name in names)} connected "
                     f"{sum(state[name] == 'connected' for name in names)} "
                     f"max_distance_um {distance} farthest_cell {where}")

    counts = {key: sum(value == key for value in state.values()) for key in ("free", "used", "connected")}
    header = (f"CENSUS layout {layout['name'] or '-'} tiles {len(boxes)} tiles_with_free_rows {len(needed)} "
              f"clusters {len(clusters)} spares {len(layout['spares'])} free {counts['free']} "
              f"used {counts['used']} connected {counts['connected']} cells {len(layout['cells'])} "
              f"distance euclidean_centre_to_centre")
    lines.insert(0, header)
    for name in sorted(name for name, value in state.items() if value == "used"):
        lines.append(f"CENSUS used {name}")
    for problem in problems:
        lines.append(f"CENSUS problem {problem}")
    if problems:
        lines.append(f"FAIL spare_census: {len(problems)} problems, {missing} missing clusters, "
                     f"{wrong} clusters with wrong cells, {counts['connected']} connected spares")
    else:
        lines.append(f"PASS spare_census: {len(clusters)} clusters in {len(needed)} tiles with free rows, "
                     f"{counts['free']} free and {counts['used']} used spares")
    return lines, not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--used", help="instance names of the used spares, one a line")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        layout = read_dump(options.dump)
        used_names = set()
        if options.used:
            with open(options.used) as text:
                used_names = {line.strip() for line in text if line.strip() and not line.startswith("#")}
    except (OSError, DumpError) as error:
        print(f"FAIL spare_census: {error}")
        return 1
    lines, passed = census(layout, used_names)
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
