# Flat netlist reader

import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__sdf\w+_\d+$")
PLAIN_FLOP = re.compile(r"__(df|edf)\w+_\d+$")
LATCH = re.compile(r"__dl(x|rt|rb)\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")


def fail(message):
    print(f"netlist: FAIL: {message}")
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")


def read_directions(liberty_paths):
    """Map each cell to its pins' directions, from Liberty."""
    directions = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    for path in liberty_paths:
        require(path)
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell is not None:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and cell is not None and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
    if not directions:
        fail(f"no cells read from {liberty_paths}")
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.drivers = {}
        self.directions = directions
        self.read(path)
        self.connect()

    # Join nets that an assign makes equal
    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def read(self, path):
        require(path)
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;", text, flags=re.S)
        if not header:
            fail(f"no module in {path}")
        self.module = header.group(1)
        body = text[header.end():]
        end = body.rfind("endmodule")
        if end < 0:
            fail(f"no endmodule in {path}")
        for statement in body[:end].split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare_port(tokens)
            elif tokens[0] in ("wire", "supply0", "supply1"):
                continue
            elif tokens[0] == "assign":
                self.read_assign(tokens, statement)
            else:
                self.read_instance(tokens, statement)

    def declare_port(self, tokens):
        direction = tokens[0]
        rest = tokens[1:]
        if rest and rest[0] == "[":
            high = int(rest[1])
            low = int(rest[3])
            rest = rest[5:]
            bits = range(min(high, low), max(high, low) + 1)
        else:
            bits = None
        for name in [token for token in rest if token != ","]:
            name = self.plain(name)
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens, statement):
        """Bits of a connection, most significant first."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", token):
                value = token.split("'")[1]
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(token.split("'")[0])
                number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                bits.extend(f"const{(number >> bit) & 1}" for bit in reversed(range(width)))
                index += 1
                continue
            name = self.plain(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high = int(tokens[index + 2])
                    low = int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if not re.match(r"[A-Za-z_\\]", token):
                fail(f"cannot read '{' '.join(tokens)}' in: {statement.strip()[:200]}")
            bits.append(name)
            index += 1
        return bits

    def read_assign(self, tokens, statement):
        equals = tokens.index("=")
        left = self.expression(tokens[1:equals], statement)
        right = self.expression(tokens[equals + 1:], statement)
        if len(left) != len(right):
            fail(f"assign of unequal widths: {statement.strip()[:200]}")
        for target, source in zip(left, right):
            self.join(source, target)

    def read_instance(self, tokens, statement):
        if len(tokens) < 4 or tokens[2] != "(":
            fail(f"cannot read statement: {statement.strip()[:200]}")
        master = tokens[0]
        name = self.plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    fail(f"cannot read pin {pin} of {name}")
                depth = 1
                start = index + 3
                index = start
                while depth > 0:
                    if tokens[index] == "(":
                        depth += 1
                    elif tokens[index] == ")":
                        depth -= 1
                    index += 1
                pins[pin] = self.expression(tokens[start:index - 1], statement)
            else:
                index += 1
        self.instances[name] = (master, pins)

    def connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.find(port), []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            if master not in self.directions:
                fail(f"cell {master} of {name} has no Liberty view")
            for pin, bits in pins.items():
                direction = self.directions[master].get(pin)
                if direction is None:
                    fail(f"pin {pin} of {master} ({name}) is not in its Liberty view")
                if direction != "output":
                    continue
                for bit, net in enumerate(reversed(bits)):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{bit}]"
                    self.drivers.setdefault(self.find(net), []).append((name, pin_name))

    def net(self, name, pin):
        """The net on a scalar pin of an instance, or None when it is open."""
        bits = self.instances[name][1].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def port_net(self, port):
        if port not in self.ports:
            fail(f"no port {port} in {self.module}")
        return self.find(port)

    def driver(self, net):
        """The one driver of a net: ('port', name), (instance, pin) or None."""
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def master(self, name):
        return self.instances[name][0]


def load(netlist_path, liberty_paths):
    print(f"netlist: reading {netlist_path}")
    directions = read_directions(liberty_paths)
    netlist = Netlist(netlist_path, directions)
    print(f"netlist: {len(netlist.instances)} instances, {len(netlist.ports)} port bits in {netlist.module}")
    return netlist
