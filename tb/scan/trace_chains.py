#!/usr/bin/env python3
"""usage: trace_chains.py NETLIST CHAINS_OUT MEMBERS_OUT"""

import re
import sys
from collections import defaultdict

CHAINS = 16
CLOCKS = ("clk_core", "clk_fabric")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S",
    re.S,
)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.cells = {}
        self.alias = {}
        self.module = None

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.peeked = None

    def next(self):
        if self.peeked is not None:
            token, self.peeked = self.peeked, None
            return token
        return next(self.stream, None)

    def peek(self):
        if self.peeked is None:
            self.peeked = next(self.stream, None)
        return self.peeked

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"expected '{wanted}', found '{token}'")

    def skip_statement(self):
        while True:
            token = self.next()
            if token is None:
                raise NetlistError("end of file inside a statement")
            if token == ";":
                return

    # a net reference, a constant or a concatenation; only a single net is kept
    def expression(self):
        token = self.next()
        if token == "{":
            parts = []
            while True:
                parts.append(self.expression())
                token = self.next()
                if token == "}":
                    return ("concat", parts)
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation")
        if "'" in token:
            return ("const", token)
        if token.startswith("\\"):
            return ("net", token[1:])
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"unexpected '{token}' in an expression")
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                raise NetlistError(f"part select of {token} is not supported")
            self.expect("]")
            return ("net", f"{token}[{index}]")
        return ("net", token)


def parse(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    netlist = Netlist()
    declarations = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

    while True:
        token = parser.next()
        if token is None:
            break
        if token == "module":
            if netlist.module is not None:
                raise NetlistError("more than one module: a flat netlist is expected")
            netlist.module = parser.next().lstrip("\\")
            parser.skip_statement()
        elif token == "endmodule":
            continue
        elif token in declarations:
            parser.skip_statement()
        elif token == "assign":
            left = parser.expression()
            parser.expect("=")
            right = parser.expression()
            parser.expect(";")
            if left[0] == "net" and right[0] == "net":
                netlist.join(left[1], right[1])
            elif left[0] == "net" and right[0] == "const":
                netlist.join(left[1], "const:" + right[1])
        else:
            cell_type = token
            name = parser.next().lstrip("\\")
            if parser.peek() == "#":
                raise NetlistError(f"parameterized instance {name} is not supported")
            parser.expect("(")
            pins = {}
            while parser.peek() != ")":
                parser.expect(".")
                pin = parser.next()
                parser.expect("(")
                if parser.peek() != ")":
                    value = parser.expression()
                    if value[0] == "net":
                        pins[pin] = value[1]
                    elif value[0] == "const":
                        pins[pin] = "const:" + value[1]
                parser.expect(")")
                if parser.peek() == ",":
                    parser.next()
            parser.expect(")")
            parser.expect(";")
            if name in netlist.cells:
                raise NetlistError(f"instance {name} appears twice")
            netlist.cells[name] = (cell_type, pins)

    if netlist.module is None:
        raise NetlistError("no module found")
    return netlist


# sinks of the nets that the traces need, after assign aliasing
class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sinks = defaultdict(list)
        self.flops = []
        self.unscanned = []
        for name, (cell_type, pins) in netlist.cells.items():
            if SCAN_FLOP.match(cell_type):
                self.flops.append(name)
                for pin in ("SI", "CLK"):
                    if pin in pins:
                        self.sinks[netlist.find(pins[pin])].append((name, pin))
            elif SEQUENTIAL.match(cell_type):
                self.unscanned.append(name)
            elif BUFFER.match(cell_type) or INVERTER.match(cell_type):
                if "A" in pins:
                    self.sinks[netlist.find(pins["A"])].append((name, "A"))
            elif CLOCK_GATE.match(cell_type):
                if "CLK" in pins:
                    self.sinks[netlist.find(pins["CLK"])].append((name, "CLK"))

    def net(self, name, pin):
        pins = self.netlist.cells[name][1]
        return self.netlist.find(pins[pin]) if pin in pins else None

    def output(self, name):
        cell_type, pins = self.netlist.cells[name]
        if SCAN_FLOP.match(cell_type):
            return ("QN", True) if "QN" in pins else ("Q", False)
        if INVERTER.match(cell_type):
            return ("Y", True)
        if BUFFER.match(cell_type):
            return ("Y", False)
        return ("GCLK", False)

    # scan inputs and scan_out ports reached from a net through buffers and inverters
    def reach(self, start, ports):
        found = []
        pending = [(start, False, 0)]
        seen = set()
        while pending:
            net, inverted, gates = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in ports.get(net, ()):
                found.append(("port", port, inverted, gates))
            for name, pin in self.sinks.get(net, ()):
                if pin == "SI":
                    found.append(("flop", name, inverted, gates))
                elif pin == "A":
                    out_pin, inverts = self.output(name)
                    out_net = self.net(name, out_pin)
                    if out_net is not None:
                        pending.append((out_net, inverted ^ inverts, gates + 1))
        return found

    # scan flops clocked from a port through buffers, inverters and clock gates
    def clock_domain(self, port):
        flops = set()
        pending = [self.netlist.find(port)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks.get(net, ()):
                cell_type = self.netlist.cells[name][0]
                if SCAN_FLOP.match(cell_type):
                    if pin == "CLK":
                        flops.add(name)
                elif (pin == "A" and (BUFFER.match(cell_type) or INVERTER.match(cell_type))) or \
                     (pin == "CLK" and CLOCK_GATE.match(cell_type)):
                    out_net = self.net(name, self.output(name)[0])
                    if out_net is not None:
                        pending.append(out_net)
        return flops


def trace(graph):
    netlist = graph.netlist
    ports = defaultdict(list)
    for index in range(CHAINS):
        ports[netlist.find(f"scan_out[{index}]")].append(index)

    domains = {clock: graph.clock_domain(clock) for clock in CLOCKS}
    problems = []
    chains = []
    owner = {}

    for index in range(CHAINS):
        members = []
        inverting = False
        gates = 0
        net = netlist.find(f"scan_in[{index}]")
        ending = None
        while True:
            found = graph.reach(net, ports)
            if len(found) != 1:
                where = f"after {members[-1]}" if members else "at scan_in"
                if not found:
                    ending = f"broken {where}: no scan input or scan_out reached"
                else:
                    targets = ", ".join(f"{kind} {name}" for kind, name, _, _ in found)
                    ending = f"branches {where} to {targets}"
                break
            kind, name, inverted, between = found[0]
            inverting ^= inverted
            gates += between
            if kind == "port":
                if name != index:
                    ending = f"ends on scan_out[{name}]"
                break
            if name in owner:
                ending = f"reaches {name} a second time (already on chain {owner[name]})"
                break
            owner[name] = index
            members.append(name)
            out_pin, inverts = graph.output(name)
            inverting ^= inverts
            net = graph.net(name, out_pin)
            if net is None:
                ending = f"broken after {name}: {out_pin} is unconnected"
                break

        clocks = sorted({clock for clock in CLOCKS for flop in members if flop in domains[clock]})
        unclocked = [flop for flop in members if not any(flop in domains[clock] for clock in CLOCKS)]
        if ending is None and len(clocks) != 1:
            ending = f"has flops on {', '.join(clocks) or 'no clock'}"
        if ending is None and unclocked:
            ending = f"has {len(unclocked)} flops on no traced clock, first {unclocked[0]}"
        if ending is not None:
            problems.append(f"chain {index} {ending}")
        chains.append((index, clocks[0] if len(clocks) == 1 else "none", members, inverting, gates, ending))

    orphans = [flop for flop in graph.flops if flop not in owner]
    if orphans:
        problems.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    if graph.unscanned:
        problems.append(f"{len(graph.unscanned)} sequential cells without scan, first {graph.unscanned[0]}")
    return chains, problems


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist_path, chains_path, members_path = sys.argv[1:]

    try:
        graph = Graph(parse(netlist_path))
    except (NetlistError, OSError) as error:
        sys.exit(f"TRACE FAIL: {netlist_path}: {error}")
    chains, problems = trace(graph)

    # a chain that does not trace is listed with length 0, which the testbench fails
    with open(chains_path, "w") as handle:
        for index, clock, members, inverting, gates, ending in chains:
            length = len(members) if ending is None else 0
            handle.write(f"{index} {clock} {length} {int(inverting)}\n")
    with open(members_path, "w") as handle:
        for index, clock, members, inverting, gates, ending in chains:
            for position, name in enumerate(members):
                handle.write(f"{index} {position} {name}\n")

    print(f"netlist {netlist_path}: module {graph.netlist.module}, {len(graph.netlist.cells)} instances, "
          f"{len(graph.flops)} scan flops")
    for index, clock, members, inverting, gates, ending in chains:
        print(f"chain {index:2d} {clock:10s} length {len(members):5d} "
              f"{'inverting' if inverting else 'non-inverting':13s} buffers and inverters {gates:4d}  "
              f"{ending or 'complete'}")
    for problem in problems:
        print(f"TRACE ERROR {problem}")
    if problems:
        print(f"TRACE FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"TRACE PASS: {CHAINS} chains, {sum(len(chain[2]) for chain in chains)} flops")


if __name__ == "__main__":
    main()
