#!/usr/bin/env python3
"""Compare the port arcs of a Liberty view with the block's own timing of the same ports."""

import argparse
import re
import sys

# A tenth of the 0.1 ns step in which the port budgets are given.
TOLERANCE_NS = 0.010

SHOWN_PORTS = ["req_strobe", "ingest_valid", "ingest_data[0]", "fab_in[0]",
               "res_valid", "res_data[0]", "ingest_ready", "fab_out[0]"]

TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}


class LibertyError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise LibertyError(f"unparsed text at offset {position}: {rest[:60]!r}")
            return
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield ("string", match.group(2)[1:-1])
        elif match.group(3):
            yield ("punct", match.group(3))
        else:
            yield ("word", match.group(4))


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[position]
        position += 1
        if expected and token[1] != expected:
            raise LibertyError(f"expected {expected!r}, found {token[1]!r}")
        return token

    def statement(parent):
        kind = take()[1]
        following = take()[1]
        if following == ":":
            value = take()[1]
            take(";")
            parent.attributes[kind] = value
            return
        if following != "(":
            raise LibertyError(f"unexpected {following!r} after {kind}")
        arguments = []
        while stream[position][1] != ")":
            token = take()
            if token[1] != ",":
                arguments.append(token[1])
        take(")")
        if stream[position][1] == "{":
            take("{")
            group = Group(kind, arguments)
            while stream[position][1] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.attributes.setdefault(kind, []).append(arguments)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def numbers(arguments):
    values = []
    for argument in arguments:
        values.extend(float(item) for item in argument.replace(",", " ").split())
    return values


def cell_pins(library, cell_name):
    cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells named {cell_name}")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.names[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.names[0]] = pin
    return pins


def interpolate(axis, values, load):
    if len(axis) != len(values) or len(axis) < 2:
        raise LibertyError("table axis and values differ in length")
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def view_arc(pins, kind, port, clock, edge, load):
    if port not in pins:
        raise LibertyError(f"no pin {port}")
    timing_type = TIMING_TYPES[kind]
    found = [group for group in pins[port].children("timing")
             if group.attributes.get("related_pin") == clock
             and group.attributes.get("timing_type") == timing_type]
    if len(found) != 1:
        raise LibertyError(f"{len(found)} {timing_type} arcs from {clock} at {port}")
    timing = found[0]
    if kind == "clock_to_output":
        # The top's timer adds the pin's own capacitance, the wire inside the
        # block, to the load of the net that the arc drives.
        load += float(pins[port].attributes.get("capacitance", "0"))
        tables = timing.children(f"cell_{edge}")
        if len(tables) != 1:
            raise LibertyError(f"no cell_{edge} table at {port}")
        table = tables[0]
        axis = numbers(table.attributes.get("index_1", [[]])[0])
        values = numbers(table.attributes.get("values", [[]])[0])
        return interpolate(axis, values, load)
    tables = timing.children(f"{edge}_constraint")
    if len(tables) != 1:
        raise LibertyError(f"no {edge}_constraint at {port}")
    values = numbers(tables[0].attributes.get("values", [[]])[0])
    if len(values) != 1:
        raise LibertyError(f"{edge}_constraint at {port} is not a scalar")
    return values[0]


# BLOCK TIMING
def read_reference(path):
    header = {}
    arcs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] in ("corner", "mode", "load_pf"):
                header[words[0]] = words[1]
            elif len(words) == 6 and words[0] == "arc" and words[1] in TIMING_TYPES:
                value = None if words[5] == "none" else float(words[5])
                arcs.append((words[1], words[2], words[3], words[4], value))
            else:
                raise LibertyError(f"{path}:{number}: unparsed line {line.strip()!r}")
    for key in ("corner", "mode", "load_pf"):
        if key not in header:
            raise LibertyError(f"{path}: no {key} line")
    return header, arcs


def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("reference")
    parser.add_argument("--tolerance-ns", type=float, default=TOLERANCE_NS)
    arguments = parser.parse_args()

    try:
        header, arcs = read_reference(arguments.reference)
        with open(arguments.liberty) as handle:
            library = parse_liberty(handle.read())
        libraries = library.children("library")
        if len(libraries) != 1:
            raise LibertyError(f"{len(libraries)} library groups")
        expected_name = f"occ_{header['corner']}"
        if libraries[0].names != [expected_name]:
            raise LibertyError(f"library {libraries[0].names} is not {expected_name}")
        pins = cell_pins(libraries[0], "occ")
    except (OSError, LibertyError, ValueError) as error:
        print(f"CHECK VIEWS FAIL: {error}")
        return 1

    load = float(header["load_pf"])
    failures = []
    worst = {}
    shown = []
    for kind, port, clock, edge, block_value in arcs:
        label = f"{kind} {port} {edge}"
        if block_value is None:
            failures.append(f"{label}: the block has no path")
            continue
        try:
            value = view_arc(pins, kind, port, clock, edge, load)
        except (LibertyError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        difference = value - block_value
        if abs(difference) > arguments.tolerance_ns:
            failures.append(f"{label}: view {value:.4f} ns, block {block_value:.4f} ns, "
                            f"difference {difference * 1000:+.1f} ps")
        key = (kind, group_name(port), clock)
        count, largest = worst.get(key, (0, 0.0))
        worst[key] = (count + 1, difference if abs(difference) > abs(largest) else largest)
        if port in SHOWN_PORTS:
            shown.append((kind, port, clock, edge, value, block_value, difference))

    print(f"corner {header['corner']}, mode {header['mode']}, output load {load * 1000:.0f} fF and the pin's own, "
          f"tolerance {arguments.tolerance_ns * 1000:.0f} ps")
    print(f"{'arc':16} {'port':16} {'clock':9} {'edge':5} {'view ns':>9} {'block ns':>9} {'diff ps':>8}")
    for kind, port, clock, edge, value, block_value, difference in shown:
        print(f"{kind:16} {port:16} {clock:9} {edge:5} {value:9.4f} {block_value:9.4f} {difference * 1000:+8.2f}")
    print(f"\n{'arc':16} {'ports':16} {'clock':9} {'count':>5} {'largest diff ps':>16}")
    for (kind, group, clock), (count, largest) in sorted(worst.items()):
        print(f"{kind:16} {group:16} {clock:9} {count:5d} {largest * 1000:+16.2f}")

    compared = sum(count for count, _ in worst.values())
    if not compared:
        failures.append("no arc compared")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"CHECK VIEWS FAIL: {len(failures)} of {len(arcs)} arcs")
        return 1
    print(f"CHECK VIEWS PASS: {compared} arcs within {arguments.tolerance_ns * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
