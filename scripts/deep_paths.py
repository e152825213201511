#!/usr/bin/env python3
"""Splits a full_clock_expanded path report into clock, logic-group, wire and setup shares."""
import re
import sys
from pathlib import Path

PERIOD = 7.518
RAW = Path(sys.argv[1])
VIEWS = ["global_route", "routed", "final"]

LINE = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[0-9.]+)\s+)?(?P<slew>[0-9.]+)\s+(?P<delay>-?[0-9.]+)\s+"
    r"(?P<time>-?[0-9.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
TAIL = re.compile(r"^\s*(?P<delay>-?[0-9.]+)\s+(?P<time>-?[0-9.]+)\s+(?P<what>clock uncertainty|clock reconvergence pessimism|library setup time)\s*$")
SLACK = re.compile(r"^\s*(?P<slack>-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    lines = path.read_text().splitlines()
    points, tail, slack = [], {}, None
    capture = False
    for line in lines:
        if "data arrival time" in line:
            capture = True
            continue
        match = LINE.match(line)
        if match:
            point = match.groupdict()
            point["capture"] = capture
            points.append(point)
            continue
        match = TAIL.match(line)
        if match:
            tail[match["what"]] = float(match["delay"])
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match["slack"])
    if slack is None or len(tail) != 3:
        raise SystemExit(f"{path}: no slack or missing setup lines")
    return points, tail, slack


def cones(path):
    result = {}
    for line in path.read_text().splitlines():
        left, _, right = line.partition(" | ")
        pin, cell, _ = left.split()
        result[pin] = right
    return result


def bits(cone, register):
    match = re.search(re.escape(register) + r"\[([0-9,\-]+)\]", cone)
    if not match:
        return set()
    return {int(value) for value in match.group(1).split(",") if value != "-"}


def classify_issue(pin, cell, cone, previous):
    if "win_vec" in cone:
        return "pair read mux"
    if "/" not in pin.rsplit("/", 1)[0]:
        return "iss_ctx buffer"
    name = pin.split("/")[1]
    if re.match(r"(gain|rebuffer)", name) and "iss_pair" in cone and previous in ("row slot clamp", "row select fanout"):
        return "row select fanout"
    return "row slot clamp"


def classify_tester(pin, cell, cone, previous):
    motion = bits(cone, "u_tester/align_cand")
    if "align_thr_agree" in cone:
        return "compare with thr_agree"
    low = {bit for bit in motion if (bit - 6) % 24 < 8}
    if low:
        return "sum |dx| + |dy|"
    if len(motion) == 1 and "entry_vec" not in cone and previous in ("clock-to-Q", "align_cand buffer"):
        return "align_cand buffer"
    if previous == "sign fanout and negate" or (re.search(r"/gain[0-9]+/", pin) and previous == "x difference to sign"):
        return "sign fanout and negate"
    return "x difference to sign"


def breakdown(view, label, classify):
    points, tail, slack = parse(RAW / f"{view}.{label}.txt")
    cone_of = cones(RAW / f"{view}.{label}.cones.txt")
    launch = [p for p in points if not p["capture"]]
    capture = [p for p in points if p["capture"]]
    clock_pins = [i for i, p in enumerate(launch) if p["pin"].endswith("/CLK")]
    start = clock_pins[0]
    insertion = float(launch[start]["time"])
    capture_clock = float(capture[-1]["time"]) - PERIOD
    groups, order, wire, previous = {}, [], 0.0, None
    depth = 0
    for index, point in enumerate(launch[start + 1:], start + 1):
        delay = float(point["delay"])
        if point["fanout"] is None:
            wire += delay
            continue
        depth += 1
        if index == start + 1:
            group = "clock-to-Q"
        else:
            group = classify(point["pin"], point["cell"], cone_of[point["pin"]], previous)
        if group not in groups:
            groups[group] = [0, 0.0, []]
            order.append(group)
        groups[group][0] += 1
        groups[group][1] += delay
        groups[group][2].append(f"{point['pin'].rsplit('/', 1)[0]}:{point['cell']}")
        previous = group
    arrival = float(launch[-1]["time"])
    rows = [("launch clock insertion", "", insertion)]
    rows += [(group, groups[group][0], groups[group][1]) for group in order]
    rows += [("wires", "", wire),
             ("library setup", "", -tail["library setup time"]),
             ("clock uncertainty", "", -tail["clock uncertainty"]),
             ("capture clock insertion", "", -capture_clock),
             ("clock reconvergence pessimism", "", -tail["clock reconvergence pessimism"]),
             ("slack", "", slack)]
    total = sum(row[2] for row in rows)
    check = insertion + sum(groups[g][1] for g in order) + wire
    if abs(check - arrival) > 0.002 or abs(total - PERIOD) > 0.002:
        raise SystemExit(f"{view} {label}: shares do not add up ({check:.4f} against {arrival:.4f}, {total:.4f})")
    return rows, depth, groups, order


def main():
    out = []
    for label, classify in (("issue_qy", classify_issue), ("issue_row", classify_issue), ("tester", classify_tester)):
        for view in VIEWS:
            rows, depth, groups, order = breakdown(view, label, classify)
            out.append(f"{label} {view}: {depth} cells from clock-to-Q to the last gate")
            for name, count, value in rows:
                out.append(f"  {name:32s} {str(count):>3s} {value:8.4f} {100 * value / PERIOD:6.1f}%")
            out.append(f"  {'sum':32s} {'':>3s} {sum(r[2] for r in rows):8.4f}")
            for group in order:
                out.append(f"    {group}: {' '.join(groups[group][2])}")
            out.append("")
    print("\n".join(out))


main()
