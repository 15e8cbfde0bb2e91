#!/usr/bin/env python3
"""Scan chain trace of a gate-level pga netlist, from scan_in through SI pins to scan_out."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bdhoBDHO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<range>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<number>\d+)
  | (?P<symbol>[(),;.{}=])
""", re.VERBOSE)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind), position))
        position = match.end()
    return tokens


def bits(word):
    numbers = [int(value) for value in re.findall(r"\d+", word)]
    high, low = numbers[0], numbers[-1]
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def identifier(self):
        kind, value, _ = self.peek()
        if kind == "escaped":
            self.index += 1
            return value[1:]
        if kind == "name":
            self.index += 1
            return value
        self.fail(f"expected a name, found {value!r}")

    def parse(self):
        self.take("name", "module")
        self.module = self.identifier()
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(f"unexpected {value!r}")
        if self.peek()[0] is not None:
            self.fail("text after endmodule")

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek()[0] == "range":
            width = bits(self.take())
        while True:
            name = self.identifier()
            if width is not None:
                self.vectors[name] = width
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("symbol", ";")
            break

    def reference(self):
        """One expression, returned as a list of bit nets (or constants), most significant first."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.reference())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("symbol", "}")
                return nets
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            if digits[0].lower() != "b" or not width or len(digits) - 1 != int(width):
                self.fail(f"constant {value} is not a sized binary constant")
            return ["constant " + digit for digit in digits[1:]]
        name = self.identifier()
        if self.peek()[0] == "range":
            return [f"{name}[{bit}]" for bit in bits(self.take())]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def assignment(self):
        self.take("name", "assign")
        left = self.reference()
        self.take("symbol", "=")
        right = self.reference()
        self.take("symbol", ";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        self.aliases.extend(zip(left, right))

    def instance(self):
        cell = self.identifier()
        name = self.identifier()
        self.take("symbol", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.identifier()
            self.take("symbol", "(")
            nets = [] if self.peek()[1] == ")" else self.reference()
            self.take("symbol", ")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.instances.append((cell, name, pins))


MODULE = re.compile(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", re.DOTALL)
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?"
                  r"\s*([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def read_directions(paths):
    """Pin directions of every module in the simulation models."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for module, body in MODULE.findall(text):
            if module in directions:
                raise NetlistError(f"module {module} is defined twice in the models")
            ports = PORT.findall(body)
            if not ports:
                raise NetlistError(f"module {module} in {path} has no ports")
            pins = directions[module] = {}
            for direction, width, names in ports:
                for name in re.split(r"\s*,\s*", names.strip()):
                    for pin in ([f"{name}[{bit}]" for bit in bits(width)] if width else [name]):
                        pins[pin] = direction
    return directions


class Design:
    def __init__(self, parser, directions):
        self.parent = {}
        for left, right in parser.aliases:
            self.join(left, right)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.cells = {}
        for port, direction in parser.ports.items():
            for net in ([f"{port}[{bit}]" for bit in parser.vectors[port]] if port in parser.vectors else [port]):
                if direction == "input":
                    self.drivers[self.net(net)].append(("port", net, None))
                else:
                    self.loads[self.net(net)].append(("port", net, None))
        for value in "01xz":
            self.drivers[self.net("constant " + value)].append(("constant", value, None))
        for cell, name, pins in parser.instances:
            if name in self.cells:
                raise NetlistError(f"instance {name} appears twice")
            self.cells[name] = (cell, pins)
            if cell not in directions:
                raise NetlistError(f"no model of {cell} ({name})")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({cell}) has pin {pin}, which its model lacks")
                if direction in ("output", "inout"):
                    self.drivers[self.net(net)].append(("cell", name, pin))
                if direction in ("input", "inout"):
                    self.loads[self.net(net)].append(("cell", name, pin))

    def net(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.parent[left] = right

    def scan_loads(self, start):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        found = []
        pending = [(start, 0, 0)]
        seen = set()
        while pending:
            net, inversions, repeaters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(self.drivers[net]) != 1:
                raise NetlistError(f"net {net} has {len(self.drivers[net])} drivers")
            for kind, name, pin in self.loads[net]:
                if kind == "port":
                    if name.startswith("scan_out["):
                        found.append(("port", name, inversions, repeaters))
                    continue
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions + 1, repeaters))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    if "Y" not in pins:
                        raise NetlistError(f"{name} ({cell}) on a scan path has no output")
                    pending.append((self.net(pins["Y"]), inversions + bool(INVERTER.match(cell)), repeaters + 1))
        return found


def trace(design, chains):
    lengths = []
    orders = []
    on_chains = set()
    faults = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = design.net(start)
        if design.drivers[net] != [("port", start, None)]:
            faults.append(f"chain {chain}: {start} is missing or has other drivers")
            lengths.append((0, 0, 0))
            orders.append([])
            continue
        order = []
        inversions = 0
        repeaters = 0
        while True:
            loads = design.scan_loads(net)
            if len(loads) != 1:
                places = ", ".join(load[1] for load in loads) or "no scan input and no scan_out"
                faults.append(f"chain {chain}: net {net} after {len(order)} flops reaches {places}")
                break
            kind, name, extra, cells = loads[0]
            inversions += extra
            repeaters += cells
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain}: ends at {name} after {len(order)} flops")
                elif not order:
                    faults.append(f"chain {chain}: has no flops")
                break
            if name in on_chains:
                faults.append(f"chain {chain}: reaches {name} a second time")
                break
            on_chains.add(name)
            order.append(name)
            cell, pins = design.cells[name]
            if "QN" not in pins:
                faults.append(f"chain {chain}: stops at {name}, whose QN is open")
                break
            net = design.net(pins["QN"])
        lengths.append((len(order), inversions % 2, repeaters))
        orders.append(order)
    flops = sum(1 for cell, _ in design.cells.values() if SCAN_FLOP.match(cell))
    if len(on_chains) != flops:
        faults.append(f"{flops - len(on_chains)} of {flops} scan flops are on no chain")
    return lengths, orders, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains_file", help="written: chain, length and parity per line")
    parser.add_argument("order_file", help="written: chain, position and flop per line")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell")
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = Parser(handle.read())
        netlist.parse()
        design = Design(netlist, read_directions(args.models))
        lengths, orders, faults = trace(design, args.chains)
    except (OSError, NetlistError) as error:
        print(f"trace FAIL: {error}")
        return 1

    with open(args.chains_file, "w") as handle:
        for chain, (length, parity, _) in enumerate(lengths):
            handle.write(f"{chain} {length} {parity}\n")
    with open(args.order_file, "w") as handle:
        for chain, order in enumerate(orders):
            for position, name in enumerate(order):
                handle.write(f"{chain} {position} {name}\n")

    for chain, (length, parity, repeaters) in enumerate(lengths):
        print(f"trace chain {chain}: {length} flops, {repeaters} buffers and inverters, parity {parity}")
    for fault in faults:
        print(f"trace FAIL: {fault}")
    if faults:
        return 1
    print(f"trace: {sum(length for length, _, _ in lengths)} flops on {args.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
