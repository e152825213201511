#!/usr/bin/env python3
"""Joins the census runs of scripts/census.tcl and splits each group's worst path into its parts."""
import re
import sys
from pathlib import Path

OUT = Path(sys.argv[1])
RELEASE, GRADE = "7.518", "6.666"

LINE = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[0-9.]+)\s+)?(?P<slew>[0-9.]+)\s+(?P<delay>-?[0-9.]+)\s+"
    r"(?P<time>-?[0-9.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
PORT = re.compile(r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[0-9.]+)\s+)?(?P<slew>[0-9.]+)\s+(?P<delay>-?[0-9.]+)\s+"
                  r"(?P<time>-?[0-9.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>in|out)\)\s*$")
EXTERNAL = re.compile(r"^\s*(?P<delay>-?[0-9.]+)\s+(?P<time>-?[0-9.]+)\s+[\^v]\s+input external delay\s*$")
TAIL = re.compile(r"^\s*(?P<delay>-?[0-9.]+)\s+(?P<time>-?[0-9.]+)\s+(?P<what>clock uncertainty|clock reconvergence pessimism|"
                  r"library (?:setup|recovery) time|clock gating setup time)\s*$")
SLACK = re.compile(r"^\s*(?P<slack>-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")
START = re.compile(r"^Startpoint: (\S+)")
REPAIR = re.compile(r"^(gain|rebuffer|split|buffer|wire|input|output|max_length|load_slew|max_cap|fanout|eco_\w+?)[0-9_]*$")


def family(name):
    return re.sub(r"_(prev|cur|next)(_[0-9]+)?\b", "_*", name)


def read_tsv(path):
    return [line.split("\t") for line in path.read_text().splitlines() if line]


def kind_of(pin, cell):
    name = pin.rsplit("/", 1)[0].rsplit("/", 1)[-1]
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if re.fullmatch(r"hold[0-9]+", name):
        return "hold buffers"
    if cell.startswith("sg13g2_buf") and REPAIR.match(name):
        return "repair buffers"
    return "logic"


def decompose(path, period):
    lines = path.read_text().splitlines()
    start = next(START.match(line).group(1) for line in lines if START.match(line))
    launch, capture, tail, slack = [], [], {}, None
    side = launch
    external = None
    for line in lines:
        if "data arrival time" in line:
            side = capture
            continue
        match = LINE.match(line) or PORT.match(line)
        if match:
            side.append(match.groupdict())
            continue
        match = EXTERNAL.match(line)
        if match and side is launch:
            external = (len(launch), float(match["delay"]))
            launch.append({"pin": "input external delay", "cell": "", "fanout": None,
                           "delay": match["delay"], "time": match["time"]})
            continue
        match = TAIL.match(line)
        if match:
            tail["setup" if "time" in match["what"] else match["what"]] = float(match["delay"])
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match["slack"])
    if slack is None or len(tail) != 3 or not launch or not capture:
        raise SystemExit(f"{path}: missing slack, setup, uncertainty or pessimism line")

    parts = {}
    order = []

    def add(name, delay, cell=None):
        if name not in parts:
            parts[name] = [0, 0.0, []]
            order.append(name)
        if cell is not None:
            parts[name][0] += 1
            parts[name][2].append(cell)
        parts[name][1] += delay

    if external is not None:
        index = external[0]
        insertion = float(launch[index - 1]["time"])
        add("input delay", external[1])
        data = launch[index + 1:]
    else:
        index = next(i for i, p in enumerate(launch) if p["pin"].startswith(start + "/"))
        insertion = float(launch[index]["time"])
        data = launch[index + 1:]
    first = True
    for point in data:
        delay = float(point["delay"])
        if point["fanout"] is None:
            add("wires", delay)
            continue
        if first:
            first = False
            if point["cell"] == "in":
                add("input port", delay, point["pin"])
                continue
            if point["pin"].startswith(start + "/"):
                add("SRAM access" if "/u_sram/" in point["pin"] else "clock-to-Q", delay, point["cell"])
                continue
        kind = kind_of(point["pin"], point["cell"])
        add(kind, delay, point["cell"])
    arrival = float(launch[-1]["time"])
    capture_insertion = float(capture[-1]["time"]) - period
    rows = [("launch clock insertion", "", insertion)]
    rows += [(name, parts[name][0] or "", parts[name][1]) for name in order]
    rows += [("setup", "", -tail["setup"]),
             ("uncertainty", "", -tail["clock uncertainty"]),
             ("capture clock insertion", "", -capture_insertion),
             ("CRPR", "", -tail["clock reconvergence pessimism"]),
             ("slack", "", slack)]
    check = insertion + sum(parts[name][1] for name in order)
    total = sum(row[2] for row in rows)
    if abs(check - arrival) > 0.002 or abs(total - period) > 0.002:
        raise SystemExit(f"{path}: parts do not add up ({check:.4f} against {arrival:.4f}, {total:.4f} against {period})")
    logic = {}
    for cell in parts.get("logic", [0, 0, []])[2]:
        logic[cell] = logic.get(cell, 0) + 1
    return rows, logic, parts


def census(revision):
    runs = {}
    for period in (RELEASE, GRADE):
        folder = OUT / f"{revision}.{period}"
        endpoints = {row[4]: row for row in read_tsv(folder / "endpoints.tsv")}
        groups = {row[3]: row for row in read_tsv(folder / "groups.tsv")}
        runs[period] = (folder, endpoints, groups)
    release, grade = runs[RELEASE], runs[GRADE]
    if set(release[1]) != set(grade[1]):
        raise SystemExit(f"{revision}: the two periods list different endpoints "
                         f"({len(release[1])} against {len(grade[1])})")
    return release, grade


def main():
    out = []
    decompositions = []
    for revision in ("base", "eco"):
        release, grade = census(revision)
        counts = {}
        for row in release[1].values():
            counts[row[2]] = counts.get(row[2], 0) + 1
        shifts = [float(release[1][name][0]) - float(grade[1][name][0]) for name in release[1]]
        out.append(f"{revision}: {len(release[1])} endpoints in {len(release[2])} groups, "
                   f"release minus grade slack {min(shifts):.4f} to {max(shifts):.4f}")
        families = {}
        for pair, row in release[2].items():
            launch, capture = pair.split(" -> ")
            key = f"{family(launch)} -> {family(capture)}"
            entry = families.setdefault(key, [0, 9e9, 9e9, row[2], 0])
            entry[0] += counts[pair]
            entry[1] = min(entry[1], float(row[1]))
            entry[2] = min(entry[2], float(grade[2][pair][1]))
            entry[4] += 1
        out.append(f"  {'7.518':>8s} {'6.666':>8s} {'count':>5s} {'pairs':>5s} check  family")
        for key, (count, worst, worst_grade, check, pairs) in sorted(families.items(), key=lambda item: item[1][1]):
            out.append(f"  {worst:+8.3f} {worst_grade:+8.3f} {count:5d} {pairs:5d} {check:6s} {key}")
        out.append("")

        decompositions.append(f"{revision} groups at {GRADE} ns")
        for pair, row in sorted(grade[2].items(), key=lambda item: float(item[1][1])):
            rows, logic, parts = decompose(grade[0] / row[0], float(GRADE))
            decompositions.append(f"{pair}  ({row[4]} -> {row[5]}, {counts[pair]} endpoints)")
            for name, count, value in rows:
                decompositions.append(f"  {name:26s} {str(count):>3s} {value:8.4f}")
            decompositions.append("    logic: " + ", ".join(f"{cell} x{n}" for cell, n in sorted(logic.items())))
            for name in ("repair buffers", "hold buffers", "hold delay cells"):
                if name in parts:
                    decompositions.append(f"    {name}: {' '.join(parts[name][2])}")
            decompositions.append("")

        window = read_tsv(release[0] / "window.tsv")
        out.append(f"{revision} window and row_vec at {RELEASE} ns")
        for corner, label, group, count, slack, start, end in window:
            out.append(f"  {corner} {label:18s} {group:26s} {count:>5s} {float(slack):+8.4f}  {start} -> {end}")
        arrival = {}
        for corner, group, pin, time in read_tsv(release[0] / "arrival.tsv"):
            arrival.setdefault((corner, group), []).append(float(time))
        for (corner, group), times in sorted(arrival.items()):
            out.append(f"  {corner} clock arrival {group:26s} {len(times):5d} min {min(times):.4f} "
                       f"mean {sum(times) / len(times):.4f} max {max(times):.4f}")
        out.append("")
    print("\n".join(out + decompositions))


main()
