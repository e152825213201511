#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# SPARE FUNCTIONS
# Inputs and output of each function that a cluster offers, by the kit's pin
# names. A register names only D and Q: its clock, reset and scan pins follow the
# register that it copies.
FUNCTIONS = {
    "inv": (("A",), "Y"),
    "buf": (("A",), "X"),
    "nand2": (("A", "B"), "Y"),
    "nor2": (("A", "B"), "Y"),
    "nand2b": (("A_N", "B"), "Y"),
    "nor2b": (("A", "B_N"), "Y"),
    "a21oi": (("A1", "A2", "B1"), "Y"),
    "o21ai": (("A1", "A2", "B1"), "Y"),
    "xor2": (("A", "B"), "X"),
    "mux2": (("A0", "A1", "S"), "X"),
    "dlygate": (("A",), "X"),
}
REGISTER = (("D",), "Q")

LABEL = re.compile(r"[A-Za-z][A-Za-z0-9_]*$")
NEW_NET = re.compile(r"[A-Za-z][A-Za-z0-9_]*(/[A-Za-z][A-Za-z0-9_]*)*$")
NAME = re.compile(r"[^\s=:{}\"]+$")
LOAD = re.compile(r"([^\s=:{}\"]+)/([A-Za-z][A-Za-z0-9_]*)$")


class ChangeError(Exception):
    pass


def tcl_word(text):
    if text and not re.search(r"[\s{}\"\\;]", text):
        return text
    return "{" + text + "}"


def connections(tokens, number, what):
    pins = {}
    for token in tokens:
        pin, equal, net = token.partition("=")
        if not equal or not pin or not net:
            raise ChangeError(f"line {number}: {what}: '{token}' is not PIN=NET")
        if not NAME.match(net):
            raise ChangeError(f"line {number}: {what}: net name '{net}' is not allowed")
        if pin in pins:
            raise ChangeError(f"line {number}: {what}: pin {pin} is given twice")
        pins[pin] = net
    return pins


def split_arrow(tokens, number, what):
    if tokens.count("->") != 1:
        raise ChangeError(f"line {number}: {what}: expected exactly one '->'")
    at = tokens.index("->")
    return tokens[:at], tokens[at + 1:]


def check_pins(pins, expected, number, label, function):
    if sorted(pins) != sorted(expected):
        raise ChangeError(
            f"line {number}: {label}: {function} takes {' '.join(expected) or 'no pins'}, got {' '.join(pins) or 'none'}")


def parse(text):
    gates = []
    moves = []
    labels = set()
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.sub(r"(^|\s)#.*$", "", raw).strip()
        if not line:
            continue
        tokens = line.split()
        keyword = tokens[0]

        if keyword == "gate":
            if len(tokens) < 3:
                raise ChangeError(f"line {number}: gate needs a function and a label")
            function, label = tokens[1], tokens[2]
            if function not in FUNCTIONS:
                raise ChangeError(f"line {number}: unknown function '{function}', spares offer {' '.join(FUNCTIONS)}")
            inputs, outputs = split_arrow(tokens[3:], number, label)
            expected_inputs, expected_output = FUNCTIONS[function]
            copies = None
        elif keyword == "register":
            if len(tokens) < 4 or tokens[2] != "copies":
                raise ChangeError(f"line {number}: expected 'register LABEL copies INSTANCE D=NET -> Q=NET'")
            function, label, copies = "sdfrbpq", tokens[1], tokens[3]
            if not NAME.match(copies) or copies == "->":
                raise ChangeError(f"line {number}: {label}: register name '{copies}' is not allowed")
            inputs, outputs = split_arrow(tokens[4:], number, label)
            expected_inputs, expected_output = REGISTER
        elif keyword in ("move", "rewire"):
            form = f"{keyword} NET -> {'NEW_NET' if keyword == 'move' else 'NET'}: INSTANCE/PIN ..."
            body = " ".join(tokens[1:]).replace(":", " : ").split()
            if body.count(":") != 1:
                raise ChangeError(f"line {number}: expected '{form}'")
            at = body.index(":")
            nets, loads = body[:at], body[at + 1:]
            if len(nets) != 3 or nets[1] != "->":
                raise ChangeError(f"line {number}: expected '{form}'")
            if not loads:
                raise ChangeError(f"line {number}: {keyword} names no load pin")
            for load in loads:
                if not LOAD.match(load):
                    raise ChangeError(f"line {number}: '{load}' is not INSTANCE/PIN")
            for net in (nets[0], nets[2]):
                if not NAME.match(net):
                    raise ChangeError(f"line {number}: net name '{net}' is not allowed")
            moves.append({"line": number, "kind": keyword, "from": nets[0], "to": nets[2], "loads": loads})
            continue
        else:
            raise ChangeError(f"line {number}: unknown statement '{keyword}', expected gate, register, move or rewire")

        if not LABEL.match(label):
            raise ChangeError(f"line {number}: label '{label}' must be a letter followed by letters, digits or _")
        if label in labels:
            raise ChangeError(f"line {number}: label {label} is used twice")
        labels.add(label)
        input_pins = connections(inputs, number, label)
        output_pins = connections(outputs, number, label)
        check_pins(input_pins, expected_inputs, number, label, function)
        check_pins(output_pins, (expected_output,), number, label, function)
        new_net = output_pins[expected_output]
        if not NEW_NET.match(new_net) or new_net.startswith("spare_"):
            raise ChangeError(
                f"line {number}: {label}: new net '{new_net}' must be plain words joined by _ or /, not spare_*")
        gates.append({"line": number, "label": label, "function": function, "copies": copies,
                      "inputs": input_pins, "pin": expected_output, "net": new_net})
    return gates, moves


def validate(gates, moves):
    if not gates:
        raise ChangeError("the change names no gate or register")
    drivers = {}
    for gate in gates:
        if gate["net"] in drivers:
            raise ChangeError(f"line {gate['line']}: {gate['label']}: new net {gate['net']} is driven by "
                              f"{drivers[gate['net']]['label']} already")
        drivers[gate['net']] = gate

    # The new gates must form no loop among themselves. A register ends a path,
    # since a loop through a register (a counter, say) is sequential.
    for gate in gates:
        if gate["copies"] is not None:
            continue
        seen = []
        pending = [gate]
        while pending:
            current = pending.pop()
            for net in current["inputs"].values():
                if net == gate["net"]:
                    raise ChangeError(f"line {gate['line']}: {gate['label']}: its output {net} reaches its own input")
                if net in drivers and net not in seen and drivers[net]["copies"] is None:
                    seen.append(net)
                    pending.append(drivers[net])

    moved = {}
    used = {gate["net"]: 0 for gate in gates}
    for gate in gates:
        for net in gate["inputs"].values():
            if net in used:
                used[net] += 1
    # A rewire moves loads onto a net that an untouched cell drives, and
    # eco/metal.tcl checks that net in the database.
    for move in moves:
        if move["kind"] == "move" and move["to"] not in drivers:
            raise ChangeError(f"line {move['line']}: no gate of the change drives {move['to']}")
        if move["kind"] == "rewire" and move["to"] in drivers:
            raise ChangeError(f"line {move['line']}: {move['to']} is a new net of the change; move its loads with 'move'")
        if move["from"] in drivers:
            raise ChangeError(f"line {move['line']}: loads are moved from {move['from']}, a new net; name them in their gate")
        if move["from"] == move["to"]:
            raise ChangeError(f"line {move['line']}: a net is moved to itself")
        for load in move["loads"]:
            if load in moved:
                raise ChangeError(f"line {move['line']}: load {load} is moved twice (line {moved[load]})")
            moved[load] = move["line"]
        if move["kind"] == "move":
            used[move["to"]] += len(move["loads"])
    for gate in gates:
        if used[gate["net"]] == 0:
            raise ChangeError(f"line {gate['line']}: {gate['label']}: new net {gate['net']} has no load")


def tcl_lines(gates, moves):
    lines = []
    for gate in gates:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in gate["inputs"].items())
        if gate["copies"] is None:
            lines.append(f"gate {gate['label']} {gate['function']} {{{pins}}} {gate['pin']} {gate['net']} {gate['line']}")
        else:
            lines.append(f"register {gate['label']} {tcl_word(gate['copies'])} {{{pins}}} {gate['pin']} {gate['net']} {gate['line']}")
    for move in moves:
        loads = " ".join(tcl_word(load) for load in move["loads"])
        lines.append(f"{move['kind']} {tcl_word(move['from'])} {tcl_word(move['to'])} {{{loads}}} {move['line']}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Read and check a metal-only change file.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="statements, one a line, '#' to the end of a line is a comment:\n"
               "  gate FUNCTION LABEL PIN=NET ... -> PIN=NEW_NET\n"
               "  register LABEL copies INSTANCE D=NET -> Q=NEW_NET\n"
               "  move NET -> NEW_NET: INSTANCE/PIN ...\n"
               "  rewire NET -> NET: INSTANCE/PIN ...\n"
               f"functions: {' '.join(FUNCTIONS)}")
    parser.add_argument("change", type=pathlib.Path)
    parser.add_argument("--tcl", type=pathlib.Path, help="write the parsed change as Tcl lists for eco/metal.tcl")
    args = parser.parse_args()
    if not args.change.is_file():
        sys.exit(f"change: {args.change} is missing")
    try:
        gates, moves = parse(args.change.read_text())
        validate(gates, moves)
    except ChangeError as error:
        sys.exit(f"change: {args.change}: {error}")
    if args.tcl:
        args.tcl.parent.mkdir(parents=True, exist_ok=True)
        args.tcl.write_text("\n".join(tcl_lines(gates, moves)) + "\n")
    counts = {}
    for gate in gates:
        counts[gate["function"]] = counts.get(gate["function"], 0) + 1
    loads = sum(len(move["loads"]) for move in moves if move["kind"] == "move")
    rewired = sum(len(move["loads"]) for move in moves if move["kind"] == "rewire")
    print(f"change: {args.change}: {len(gates)} gates ({', '.join(f'{k} {v}' for k, v in counts.items())}), "
          f"{loads} loads moved" + (f", {rewired} rewired" if rewired else ""))


if __name__ == "__main__":
    main()
