#!/usr/bin/env python3
import argparse
import sys


class SpefError(Exception):
    pass


def root(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


# NETS IN PIECES
# A net's pins must all lie in one piece of its resistor network. A router wire
# that reaches a segment between its end points (a via on the middle of a wire)
# joins in the layout but not in the extracted network, and sign-off's timing
# then finds the net partly unextracted.
def pieces(path):
    found = []
    names = {}
    net = None
    section = None
    pins = []
    parent = {}
    try:
        text = open(path)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key == "*D_NET":
                    if len(fields) < 3:
                        raise SpefError(f"{path}:{number}: unreadable *D_NET line")
                    net = names.get(fields[1], fields[1])
                    section = None
                    pins = []
                    parent = {}
                elif section != "body" and len(fields) == 2 and key.startswith("*") and key[1:].isdigit():
                    names[key] = fields[1]
                continue
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            elif key == "*END":
                if len({root(parent, pin) for pin in pins}) > 1:
                    found.append(net)
                net = None
                section = "body"
            elif section == "*CONN" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES":
                if len(fields) != 4:
                    raise SpefError(f"{path}:{number}: unreadable resistor line: {line.strip()[:100]}")
                parent[root(parent, fields[1])] = root(parent, fields[2])
    if net is not None:
        raise SpefError(f"{path}: net {net} has no *END")
    if not names:
        raise SpefError(f"{path}: no name map, not a SPEF file")
    return found


def main():
    parser = argparse.ArgumentParser(description="Nets whose pins lie in more than one piece of their extracted network")
    parser.add_argument("spef")
    parser.add_argument("--markers", action="store_true",
                        help="write the nets as router markers for the next session, and exit 0")
    args = parser.parse_args()
    try:
        found = pieces(args.spef)
    except SpefError as error:
        print(f"spef_pieces: FAIL {error}", file=sys.stderr)
        return 1
    for net in found:
        if args.markers:
            print(f"violation type: Net in pieces\n\tsrcs: net:{net}")
        else:
            print(f"spef_pieces: {net} is in pieces")
    if args.markers:
        print(f"spef_pieces: {len(found)} nets in pieces in {args.spef}", file=sys.stderr)
        return 0
    print(f"spef_pieces: {len(found)} nets in pieces in {args.spef}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
