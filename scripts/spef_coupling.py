#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}   # in pF


class SpefError(Exception):
    pass


# NAMES
# Sign-off writes hierarchy with its own divider and escapes, the flow with
# another, so names are compared with the divider as / and without backslashes.
def plain(name, divider):
    if divider != "/":
        name = name.replace("\\" + divider, "/").replace(divider, "/")
    return name.replace("\\", "")


def numeric(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def number(text, path, line_number, line):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_number}: not a number '{text}': {line.strip()[:100]}")


# READ
def read_spef(path, net_name):
    """The net's ground capacitance, its coupling by neighbour net, the header's
    total, all in fF, with the file's capacitance unit."""
    try:
        text = open(path)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error.strerror}")

    divider = "/"
    scale = None
    names = {}
    pin_nets = {}
    sections = {}
    target = None
    section = None
    block = None
    with text:
        for line_number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            # header and name map
            if section is None:
                if key == "*D_NET":
                    if len(fields) != 3:
                        raise SpefError(f"{path}:{line_number}: unparsed *D_NET line: {line.strip()[:100]}")
                    section = {"id": fields[1], "total": number(fields[2], path, line_number, line),
                               "ground": 0.0, "coupling": [], "line": line_number}
                    block = None
                elif key == "*DIVIDER" and len(fields) == 2:
                    divider = fields[1]
                elif key == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in UNITS:
                        raise SpefError(f"{path}:{line_number}: unparsed *C_UNIT: {line.strip()}")
                    scale = number(fields[1], path, line_number, line) * UNITS[fields[2].upper()] * 1e3
                elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = fields[1]
                continue

            # inside a *D_NET section
            if key == "*D_NET":
                raise SpefError(f"{path}:{line_number}: *D_NET {fields[1:2]} starts before *END of the "
                                f"section at line {section['line']}")
            if key == "*END":
                sections[section["id"]] = section
                if target is None and plain(names.get(section["id"], section["id"]), divider) == net_name:
                    target = section["id"]
                section = None
                continue
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                block = key
                continue
            if block == "*CONN":
                if key == "*I" and len(fields) >= 3:
                    pin_nets[fields[1]] = section["id"]
                elif key not in ("*P", "*N", "*C", "*L", "*S", "*D") or len(fields) < 2:
                    raise SpefError(f"{path}:{line_number}: unparsed line in *CONN: {line.strip()[:100]}")
            elif block == "*CAP":
                if len(fields) == 3:
                    section["ground"] += number(fields[2], path, line_number, line)
                elif len(fields) == 4 and not numeric(fields[2]):
                    section["coupling"].append((fields[1], fields[2], number(fields[3], path, line_number, line)))
                else:
                    raise SpefError(f"{path}:{line_number}: unparsed line in *CAP: {line.strip()[:100]}")
            elif block in ("*RES", "*INDUC"):
                if len(fields) != 4:
                    raise SpefError(f"{path}:{line_number}: unparsed line in {block}: {line.strip()[:100]}")
                number(fields[3], path, line_number, line)
            else:
                raise SpefError(f"{path}:{line_number}: unparsed line in *D_NET: {line.strip()[:100]}")

    if section is not None:
        raise SpefError(f"{path}: *D_NET {names.get(section['id'], section['id'])} at line "
                        f"{section['line']} has no *END (file truncated?)")
    if scale is None:
        raise SpefError(f"{path}: no *C_UNIT line")
    if not sections:
        raise SpefError(f"{path}: no *D_NET section")
    if target is None:
        raise SpefError(f"{path}: net {net_name} has no *D_NET section")

    # Each coupling entry names the net's own node and the neighbour's node. An
    # internal node is NET:INDEX, a pin node INSTANCE:PIN and is resolved through
    # the *CONN lists.
    net = sections[target]
    own = target + ":"
    coupling = defaultdict(float)
    for first, second, value in net["coupling"]:
        if first.startswith(own) or first == target:
            other = second
        elif second.startswith(own) or second == target:
            other = first
        else:
            raise SpefError(f"{path}: coupling {first} {second} in {net_name} names neither of its nodes")
        head = other.split(":", 1)[0]
        if head in sections:
            owner = head
        elif other in pin_nets:
            owner = pin_nets[other]
        else:
            raise SpefError(f"{path}: neighbour node {other} of {net_name} is on no net")
        coupling[plain(names.get(owner, owner), divider)] += value * scale

    ground = net["ground"] * scale
    total = net["total"] * scale
    summed = ground + sum(coupling.values())
    if abs(summed - total) > max(1e-3, 1e-4 * total):
        raise SpefError(f"{path}: {net_name} totals {total:.4f} fF in its header but its *CAP lines sum "
                        f"to {summed:.4f} fF")
    return {"ground": ground, "coupling": dict(coupling), "total": total, "scale": scale / 1e3}


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Ground and coupling capacitance of one net by "
                                                 "neighbour net in two SPEF files, with the difference.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--net", required=True)
    parser.add_argument("--rows", type=int, default=0, help="neighbours to list, 0 for all")
    args = parser.parse_args()

    net_name = plain(args.net, "/")
    try:
        before = read_spef(args.before, net_name)
        after = read_spef(args.after, net_name)
    except SpefError as error:
        print(f"FAIL spef_coupling: {error}", file=sys.stderr)
        return 1

    print(f"net {net_name}, capacitance in fF with each file's C_UNIT")
    print(f"before {args.before} (C_UNIT {before['scale']:g} pF)")
    print(f"after  {args.after} (C_UNIT {after['scale']:g} pF)")
    print()
    print(f"{'':32s} {'before':>9s} {'after':>9s} {'change':>9s}")
    for label, key in (("total", "total"), ("ground", "ground")):
        print(f"{label:32s} {before[key]:9.3f} {after[key]:9.3f} {after[key] - before[key]:+9.3f}")
    coupled_before = sum(before["coupling"].values())
    coupled_after = sum(after["coupling"].values())
    print(f"{'coupling':32s} {coupled_before:9.3f} {coupled_after:9.3f} {coupled_after - coupled_before:+9.3f}")
    print()

    neighbours = set(before["coupling"]) | set(after["coupling"])
    rows = []
    silent = 0
    for name in neighbours:
        old = before["coupling"].get(name)
        new = after["coupling"].get(name)
        if not old and not new:
            silent += 1
            continue
        rows.append((abs((new or 0.0) - (old or 0.0)), name, old, new))
    rows.sort(key=lambda row: (-row[0], row[1]))
    shown = rows if args.rows <= 0 else rows[:args.rows]
    print(f"{'neighbour':60s} {'before':>9s} {'after':>9s} {'change':>9s}")
    for _, name, old, new in shown:
        old_text = "-" if old is None else f"{old:.3f}"
        new_text = "-" if new is None else f"{new:.3f}"
        print(f"{name:60s} {old_text:>9s} {new_text:>9s} {(new or 0.0) - (old or 0.0):+9.3f}")
    if len(shown) < len(rows):
        print(f"... {len(rows) - len(shown)} more neighbours with a coupling")
    print(f"neighbours {len(neighbours)}, of them {silent} written as 0 in both files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
