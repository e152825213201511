#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and which cells are buffers or inverters."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                if re.match(r'\s*(pg_pin|bus|bundle)\s*\(', line):
                    pin = None
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1).replace(" ", "")
    repeaters = {}
    for name, cell in cells.items():
        if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            continue
        (source,) = cell["inputs"]
        (output, function), = cell["outputs"].items()
        if function in (source, f"({source})"):
            repeaters[name] = (source, output, 0)
        elif function in (f"!{source}", f"!({source})", f"(!{source})", f"{source}'"):
            repeaters[name] = (source, output, 1)
    return cells, repeaters


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as text:
            self.text = text.read()
        self.ports = {}          # port name -> (direction, width or None)
        self.instances = {}      # instance -> (cell, {pin: (net or None, start, end)})
        self.assigns = []        # (target net, source net)
        self._parse()

    def _tokens(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        position = 0
        for match in TOKEN.finditer(text):
            gap = text[position:match.start()]
            if gap.strip():
                raise NetlistError(f"unexpected text {gap.strip()[:40]!r} at offset {position}")
            position = match.end()
            kind = match.lastgroup
            value = match.group(0)
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        count = len(tokens)
        index = 0

        def net_at(i):
            """Net reference starting at token i: returns (net or None, next index)."""
            kind, value, _, _ = tokens[i]
            if kind == "name":
                if i + 3 < count and tokens[i + 1][1] == "[" and tokens[i + 3][1] == "]" \
                        and tokens[i + 2][0] == "number":
                    return f"{value}[{tokens[i + 2][1]}]", i + 4
                return value, i + 1
            if kind == "number":
                return None, i + 1
            if value == "{":
                depth = 0
                while True:
                    if tokens[i][1] == "{":
                        depth += 1
                    elif tokens[i][1] == "}":
                        depth -= 1
                        if depth == 0:
                            return None, i + 1
                    i += 1
            raise NetlistError(f"unexpected {value!r} in a connection")

        while index < count:
            kind, value, _, _ = tokens[index]
            if value in ("module", "endmodule"):
                if value == "module" and self.instances:
                    raise NetlistError("more than one module: the netlist must be flat")
                while value == "module" and tokens[index][1] != ";":
                    index += 1
                index += 1
                continue
            if value in ("input", "output", "inout", "wire"):
                width = None
                index += 1
                if tokens[index][1] == "[":
                    high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                    width = (high, low)
                    index += 5
                while tokens[index][1] != ";":
                    if tokens[index][0] == "name" and value != "wire":
                        self.ports[tokens[index][1]] = (value, width)
                    index += 1
                index += 1
                continue
            if value == "assign":
                target, index = net_at(index + 1)
                if tokens[index][1] != "=":
                    raise NetlistError("assign without '='")
                source, index = net_at(index + 1)
                if tokens[index][1] != ";":
                    raise NetlistError("assign of an expression")
                self.assigns.append((target, source))
                index += 1
                continue
            if kind != "name":
                raise NetlistError(f"unexpected {value!r} at offset {tokens[index][2]}")
            cell = value
            name = tokens[index + 1][1]
            index += 2
            if tokens[index][1] != "(":
                raise NetlistError(f"instance {name}: parameters or arrays are not supported")
            index += 1
            pins = {}
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                if tokens[index][1] != ".":
                    raise NetlistError(f"instance {name}: connection by order is not supported")
                pin = tokens[index + 1][1]
                index += 3
                if tokens[index][1] == ")":
                    pins[pin] = (None, tokens[index][2], tokens[index][2])
                    index += 1
                    continue
                start = tokens[index][2]
                net, index = net_at(index)
                pins[pin] = (net, start, tokens[index - 1][3])
                if tokens[index][1] != ")":
                    raise NetlistError(f"instance {name}: expression on pin {pin}")
                index += 1
            if tokens[index + 1][1] != ";":
                raise NetlistError(f"instance {name}: missing ';'")
            index += 2
            self.instances[name] = (cell, pins)

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return bits

    def connection(self, instance, pin):
        """Text of a pin's connection, escaped names as written."""
        _, start, end = self.instances[instance][1][pin]
        return self.text[start:end].strip()

    def edited(self, edits):
        """Copy of the text with the given pins reconnected: [(instance, pin, expression)]."""
        spans = []
        for name, pin, expression in edits:
            _, pins = self.instances[name]
            if pin not in pins:
                raise NetlistError(f"instance {name} has no connection on {pin}")
            _, start, end = pins[pin]
            spans.append((start, end, expression))
        text = self.text
        for start, end, expression in sorted(spans, reverse=True):
            text = text[:start] + expression + " " + text[end:]
        return text


class Graph:
    """Drivers and loads of every net, with the library's pin directions."""

    def __init__(self, netlist, cells, repeaters):
        self.netlist = netlist
        self.repeaters = repeaters
        self.loads = defaultdict(list)       # net -> [(instance, pin)]
        self.drivers = defaultdict(list)     # net -> [(instance, pin)]
        self.unknown_cells = set()
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                self.unknown_cells.add(cell)
                continue
            for pin, (net, _, _) in pins.items():
                if net is None:
                    continue
                if pin in library["outputs"]:
                    self.drivers[net].append((name, pin))
                elif pin in library["inputs"]:
                    self.loads[net].append((name, pin))
        for target, source in netlist.assigns:
            if source is not None:
                self.loads[source].append((None, target))
                self.drivers[target].append((None, source))
        self.scan_outputs = {bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")}

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        pins = self.netlist.instances[instance][1]
        return pins[pin][0] if pin in pins else None

    def forward(self, net):
        """SCD pins and scan_out ports reached from a net through buffers and inverters."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                reached.append(("port", net, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    stack.append((pin, inverted))
                    continue
                cell = self.cell(instance)
                if cell in self.repeaters and pin == self.repeaters[cell][0]:
                    output = self.net(instance, self.repeaters[cell][1])
                    if output is not None:
                        stack.append((output, inverted ^ self.repeaters[cell][2]))
                elif pin == "SCD":
                    reached.append(("flop", instance, inverted))
        return reached

    def source_port(self, net):
        """Input port behind a net, through buffers, inverters and clock gates."""
        inputs = set(self.netlist.port_bits("input"))
        for _ in range(10000):
            if net in inputs:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance is None:
                net = pin
                continue
            cell = self.cell(instance)
            if cell in self.repeaters:
                net = self.net(instance, self.repeaters[cell][0])
            elif pin == "GCLK":
                net = self.net(instance, "CLK")
            else:
                return None
            if net is None:
                return None
        return None


# SPARE CELLS
# A spare is named spare_<tile>_<kind>_<n>. It is free while every input is on
# one of its cluster's tie nets and every output is open, the tie cells' outputs
# driving their own net. The netlist carries no dont_touch, so the layout checks
# test that part. A spare that a change uses counts as a functional cell.
SPARE_NAME = re.compile(r"^spare_(x\d\dy\d\d)_([a-z0-9]+)_(\d+)$")


def spare_status(netlist, cells):
    """Free or used, for every instance named as a spare."""
    status = {}
    for name, (cell, pins) in netlist.instances.items():
        match = SPARE_NAME.match(name)
        if not match or cell not in cells:
            continue
        tile, kind = match.group(1), match.group(2)
        ties = {f"spare_{tile}_low", f"spare_{tile}_high"}
        own = {"tielo": f"spare_{tile}_low", "tiehi": f"spare_{tile}_high"}.get(kind)
        free = all(pins.get(pin, (None,))[0] in ties for pin in cells[cell]["inputs"])
        for pin in cells[cell]["outputs"]:
            net = pins.get(pin, (None,))[0]
            free = free and net == own
        status[name] = "free" if free else "used"
    return status


# SCAN CHAINS
def scan_flops(graph, cells, spares):
    """Every flop with a scan input, by its library cell, free spares left out."""
    flops = []
    for name, (cell, pins) in graph.netlist.instances.items():
        inputs = cells.get(cell, {}).get("inputs", set())
        if {"SCD", "SCE", "CLK"} <= inputs and spares.get(name) != "free":
            flops.append(name)
    return flops


def trace_chains(graph, chains):
    """Chain i from scan_in[i] to scan_out[i]: (members, inversions, problems)."""
    results = []
    for chain in range(chains):
        members = []
        problems = []
        inverted = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            reached = graph.forward(net)
            if not reached:
                where = members[-1] if members else f"scan_in[{chain}]"
                problems.append(f"dead end after {len(members)} flops, at {where}")
                break
            if len(reached) > 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                names = ", ".join(item[1] for item in reached[:4])
                problems.append(f"fork after {len(members)} flops, at {where}: {names}")
                break
            kind, target, parity = reached[0]
            inverted ^= parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"ends on {target} after {len(members)} flops")
                break
            if target in visited:
                problems.append(f"loop at {target}")
                break
            visited.add(target)
            members.append(target)
            output = graph.net(target, "Q")
            if output is None:
                output = graph.net(target, "Q_N")
                inverted ^= 1
            if output is None:
                problems.append(f"{target} has no output connected")
                break
            net = output
        results.append((members, inverted, problems))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--report", help="chain table for the testbench")
    parser.add_argument("--members", help="chain and flop, one a line")
    parser.add_argument("--write", help="edited copy of the netlist")
    parser.add_argument("--break-chain", type=int, help="scan enable of the chain's middle flop tied low")
    parser.add_argument("--cut-chain", type=int, help="scan input of the chain's middle flop tied low")
    parser.add_argument("--bypass-chain", type=int,
                        help="the chain's middle flop taken off it: the next flop's scan input joined to its own")
    parser.add_argument("--use-spare", action="store_true",
                        help="data input of the first free spare flop joined to a chain 0 flop's output")
    parser.add_argument("--spares", help="spare, state, cell and whether Q is open, one a line")
    parser.add_argument("--no-reset", action="append", default=[],
                        help="reset pin tied high on flops whose name contains this text")
    parser.add_argument("--spread", type=float, default=0.02, help="allowed (max - min) / max of chains 0 to 7")
    parser.add_argument("--fabric-length", type=int, default=136)
    options = parser.parse_args()

    try:
        cells, repeaters = read_liberty(options.liberty)
        netlist = Netlist(options.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    graph = Graph(netlist, cells, repeaters)
    print(f"netlist {options.netlist}: {len(netlist.instances)} instances, "
          f"{len(repeaters)} buffer and inverter cells in the library")
    if graph.unknown_cells:
        print(f"FAIL netlist: cells missing from the library: {' '.join(sorted(graph.unknown_cells))}")
        return 1
    spares = spare_status(netlist, cells)
    used = sorted(name for name, state in spares.items() if state == "used")
    print(f"spare cells: {len(spares)}, free {len(spares) - len(used)}, used {len(used)}"
          + (f" ({' '.join(used[:8])}{' ...' if len(used) > 8 else ''})" if used else ""))
    if options.spares:
        with open(options.spares, "w") as listing:
            for name in sorted(spares):
                cell = netlist.instances[name][0]
                open_q = "Q" in cells[cell]["outputs"] and graph.net(name, "Q") is None
                listing.write(f"{name} {spares[name]} {cell} {'q_open' if open_q else '-'}\n")
        return 0

    # FAULT EDITS
    if options.write:
        edits = []
        if options.break_chain is not None or options.cut_chain is not None:
            chain = options.break_chain if options.break_chain is not None else options.cut_chain
            members, _, problems = trace_chains(graph, options.chains)[chain]
            if problems or not members:
                print(f"FAIL fault: chain {chain} cannot be traced in the clean netlist")
                return 1
            victim = members[len(members) // 2]
            pin = "SCE" if options.break_chain is not None else "SCD"
            edits.append((victim, pin, "1'b0"))
            print(f"fault: {pin} of {victim}, flop {len(members) // 2 + 1} of chain {chain}, tied low")
        if options.bypass_chain is not None:
            chain = options.bypass_chain
            members, _, problems = trace_chains(graph, options.chains)[chain]
            if problems or len(members) < 3:
                print(f"FAIL fault: chain {chain} cannot be traced in the clean netlist")
                return 1
            index = len(members) // 2
            victim, follower = members[index], members[index + 1]
            if victim.startswith("spare_") or graph.net(victim, "SCD") is None:
                print(f"FAIL fault: flop {index + 1} of chain {chain} is no functional flop with a scan input")
                return 1
            edits.append((follower, "SCD", netlist.connection(victim, "SCD")))
            edits.append((victim, "SCD", "1'b0"))
            print(f"fault: {victim}, flop {index + 1} of chain {chain}, taken off the chain, "
                  f"the scan input of {follower} joined to its own")
        if options.use_spare:
            free_flops = sorted(name for name in scan_flops(graph, cells, {}) if spares.get(name) == "free")
            members, _, problems = trace_chains(graph, options.chains)[0]
            if not free_flops or problems or not members:
                print("FAIL fault: no free spare flop or no traced chain 0 in the clean netlist")
                return 1
            source = members[len(members) // 2]
            edits.append((free_flops[0], "D", netlist.connection(source, "Q")))
            print(f"fault: D of {free_flops[0]} joined to Q of {source}, a chain 0 flop")
        for text in options.no_reset:
            victims = [name for name, (_, pins) in netlist.instances.items()
                       if text in name and "RESET_B" in pins]
            if not victims:
                print(f"FAIL fault: no flop with a reset pin matches {text!r}")
                return 1
            for victim in victims:
                edits.append((victim, "RESET_B", "1'b1"))
                print(f"fault: RESET_B of {victim} tied high")
        with open(options.write, "w") as copy:
            copy.write(netlist.edited(edits))
        return 0

    # TRACE
    flops = scan_flops(graph, cells, spares)
    results = trace_chains(graph, options.chains)
    on_chain = set()
    failures = []
    rows = []
    for chain, (members, inverted, problems) in enumerate(results):
        on_chain.update(members)
        complete = not problems
        clocks = {graph.source_port(graph.net(flop, "CLK")) for flop in members}
        clock = " ".join(sorted(str(item) for item in clocks))
        expected = "clk_fab" if chain == options.chains - 1 else "clk_core"
        if members and clocks != {expected}:
            problems.append(f"clocked by {clock}, expected {expected}")
        if not members and not problems:
            problems.append("no flops")
        print(f"chain {chain}: length {len(members):5d}  inversions {inverted}  clock {clock or '-'}"
              + (f"  PROBLEM {'; '.join(problems)}" if problems else ""))
        for problem in problems:
            failures.append(f"chain {chain} {problem}")
        rows.append((chain, len(members), inverted, complete))
        used_on_chain = [flop for flop in members if spares.get(flop) == "used"]
        if used_on_chain:
            print(f"  used spare flops on chain {chain}: {' '.join(used_on_chain)}")

    # The spread counts every flop on the chain, used spares too. Chain 8 must
    # hold the feedthrough flops, a used spare on clk_fab may come on top.
    core = [length for _, length, _, _ in rows[:-1]]
    if core and min(core) > 0:
        spread = (max(core) - min(core)) / max(core)
        print(f"chains 0 to {options.chains - 2}: max {max(core)}, min {min(core)}, "
              f"max/min {max(core) / min(core):.4f}, spread {100 * spread:.2f}% (limit {100 * options.spread:.0f}%)")
        if spread > options.spread:
            failures.append(f"chains 0 to {options.chains - 2} are not near-equal")
    fabric = len([flop for flop in results[-1][0] if spares.get(flop) != "used"])
    if fabric != options.fabric_length:
        failures.append(f"chain {options.chains - 1} has {fabric} flops besides used spares, "
                        f"expected {options.fabric_length}")
    off_chain = [flop for flop in flops if flop not in on_chain]
    print(f"scan flops: {len(flops)}, on the chains: {len(on_chain)}, off every chain: {len(off_chain)}")
    for flop in off_chain[:10]:
        print(f"  off chain: {flop}")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain")

    if options.report:
        with open(options.report, "w") as report:
            for chain, length, inverted, complete in rows:
                report.write(f"{chain} {length} {inverted} {'complete' if complete else 'broken'}\n")
    if options.members:
        with open(options.members, "w") as listing:
            for chain, (members, _, _) in enumerate(results):
                for flop in members:
                    listing.write(f"{chain} {flop}\n")

    for failure in failures:
        print(f"FAIL trace: {failure}")
    if not failures:
        print("trace: every chain runs from scan_in to scan_out")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
