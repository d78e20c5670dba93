# Power by unit and kind

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock", "registers", "logic", "macros", "physical"]

# Rows besides the top-level instances
SPARE = "spare cells"
PORTS = "top-level ports"
SHARED_CLOCK = "clock tree (shared)"
UNATTRIBUTED = "unattributed"
PHYSICAL_ROW = "physical cells"

# Tap, fill, decap, antenna diode and tie cells
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|tap|diode|conb)\w*$")
# Cells placed by the layout flow alone, which the written netlist leaves out
LAYOUT_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd|tap)\w*$")

# Report figures and the kinds that make them up
FIGURES = [
    ("clock_power_mw", ["clock"]),
    ("sequential_power_mw", ["registers"]),
    ("combinational_power_mw", ["logic", "physical"]),
    ("macro_power_mw", ["macros", "assumed"]),
    ("power_mw", ["clock", "registers", "logic", "macros", "physical", "assumed"]),
]
TOLERANCE_MW = 0.01

# Some internal-power tables of the cell library hold negative entries, so a quiet cell, antenna diodes above all,
# can show a few tens of pW below zero. Accept that much, and treat anything further below zero as a fault.
NEGATIVE_INTERNAL_W = 1e-9


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power_breakdown: {message}", flush=True)


# Read pin directions, clock pins and the kind of every cell
def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} not found")
        stack = []
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = header.match(line)
                if match:
                    group, name = match.group(1), match.group(2).strip().strip('"')
                    if group == "cell":
                        cell = {"pins": {}, "buses": {}, "clocks": set(), "functions": {}, "scan": set(),
                                "sequential": False, "clock_gate": False, "macro": False}
                        cells[name] = cell
                    elif group in ("pin", "bus") and cell is not None and stack[-1][0] not in ("cell", "bus"):
                        group = "test pin"
                    elif group in ("pin", "bus") and cell is not None:
                        base = re.sub(r"\[.*", "", name)
                        if group == "bus":
                            cell["buses"][base] = None
                        elif stack and stack[-1][0] == "bus":
                            group, base = "bus", stack[-1][1]
                        else:
                            cell["pins"][base] = None
                        name = base
                    elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                        cell["sequential"] = True
                    elif group == "memory" and cell is not None:
                        cell["macro"] = True
                    stack.append((group, name))
                elif stack and cell is not None and stack[-1][0] == "test pin":
                    if re.match(r"\s*signal_type\s*:\s*\"?test_scan_(in|enable)\"?", line):
                        cell["scan"].add(stack[-1][1])
                elif stack and cell is not None and stack[-1][0] in ("pin", "bus"):
                    group, name = stack[-1]
                    table = cell["buses"] if group == "bus" else cell["pins"]
                    attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "direction" and table.get(name) is None:
                            table[name] = value.strip()
                        elif key == "clock" and value.strip() == "true":
                            cell["clocks"].add(name)
                        elif key == "clock_gate_test_pin" and value.strip() == "true":
                            cell["scan"].add(name)
                        elif key == "function":
                            cell["functions"][name] = value.replace(" ", "")
                if stack and cell is not None:
                    if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        cell["clock_gate"] = True
                    if re.match(r"\s*is_macro_cell\s*:\s*true", line):
                        cell["macro"] = True
                for _ in range(line.count("{") - (1 if match else 0)):
                    stack.append(("", ""))
                for _ in range(line.count("}")):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    if stack.pop()[0] == "cell":
                        cell = None

    # Mark buffers and inverters: one input, one output, a function of that input alone
    for cell in cells.values():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["buffer"] = False
        if len(inputs) == 1 and len(outputs) == 1 and not cell["buses"] and not cell["sequential"]:
            function = cell["functions"].get(outputs[0], "").strip("()")
            cell["buffer"] = function in (inputs[0], "!" + inputs[0])
        cell["input"] = inputs[0] if inputs else None
    return cells


# Split a netlist into identifiers, numbers and punctuation
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([().,;{}=:\[\]])|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, mark, other = match.groups()
        if other is not None:
            fail(f"netlist: unexpected character {other!r} at offset {match.start()}")
        if escaped is not None:
            yield ("name", escaped.replace("\\", ""))
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


# Read a flat netlist: its ports, nets and instances
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = []
    current = []
    for token in tokens(text):
        if token == ("mark", ";"):
            statements.append(current)
            current = []
        elif token == ("name", "endmodule"):
            statements.append(current)
            statements.append([token])
            current = []
        else:
            current.append(token)
    if any(token != ("name", "endmodule") for token in current):
        fail("netlist: text after the last statement")

    modules = [statement for statement in statements if statement and statement[0] == ("name", "module")]
    if len(modules) != 1:
        fail(f"netlist {path} holds {len(modules)} modules, not one flat module")
    top = modules[0][1][1]

    ports = {}
    buses = {}
    aliases = []
    instances = {}
    for statement in statements:
        if not statement or statement[0][0] != "name":
            continue
        keyword = statement[0][1]
        if keyword in ("module", "endmodule"):
            continue

        # Record ports and wires, with their bit ranges
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            bits = [None]
            if rest and rest[0] == ("mark", "["):
                high, low = int(rest[1][1]), int(rest[3][1])
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                rest = rest[5:]
            for kind, name in rest:
                if kind != "name":
                    continue
                if bits != [None]:
                    buses[name] = bits
                if keyword != "wire":
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = keyword
            continue

        # Join the two sides of an assignment into one net
        if keyword == "assign":
            marks = [index for index, token in enumerate(statement) if token == ("mark", "=")]
            if len(marks) != 1:
                fail(f"netlist: assignment not understood: {statement}")
            left = expand(statement[1:marks[0]], buses)
            right = expand(statement[marks[0] + 1:], buses)
            if len(left) != len(right):
                fail(f"netlist: assignment of unequal widths: {statement}")
            aliases.extend(zip(left, right))
            continue

        # Read an instance and the nets on its pins
        if len(statement) < 3 or statement[1][0] != "name" or statement[2] != ("mark", "("):
            fail(f"netlist: statement not understood: {' '.join(token[1] for token in statement[:6])}")
        cell, name = keyword, statement[1][1]
        if name in instances:
            fail(f"netlist: instance {name} appears twice")
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ("mark", ","):
                index += 1
                continue
            if body[index] != ("mark", ".") or body[index + 2] != ("mark", "("):
                fail(f"netlist: connection of {name} not understood")
            pin = body[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == ("mark", "("):
                    depth += 1
                elif body[end] == ("mark", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = expand(body[index + 3:end], buses)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            index = end + 1
        instances[name] = (cell, pins)
    return top, ports, aliases, instances


# List the bit nets of a connection, most significant first; constants are None
def expand(items, buses):
    nets = []
    for kind, value in items:
        if kind == "name":
            nets.extend([f"{value}[{bit}]" for bit in buses[value]] if value in buses else [value])
        elif kind == "number":
            match = re.match(r"(\d+)'", value)
            nets.extend([None] * (int(match.group(1)) if match else 1))
    return nets


# Find the top-level instances of the design in its RTL
def read_units(rtl, top):
    if not os.path.isdir(rtl):
        fail(f"RTL folder {rtl} not found")
    modules = {}
    for entry in sorted(os.listdir(rtl)):
        if entry.endswith((".sv", ".v")):
            with open(os.path.join(rtl, entry)) as source:
                text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S))
            for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
                modules[name] = text
    if top not in modules:
        fail(f"module {top} not found in {rtl}")
    text = modules[top]
    body = text[text.index(f"module {top}"):]
    body = body[:body.index("endmodule")]
    units = []
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\))?"
    for module, name in re.findall(r"\b(\w+)\s*" + parameters + r"\s*(\w+)\s*\(\s*\.", body):
        if module in modules or module.startswith("sky130_"):
            units.append(name)
    if not units:
        fail(f"module {top} in {rtl} has no instances")
    return units


# Read the per-instance table; every fault is listed with its line number
def read_table(path, errors):
    if not os.path.isfile(path):
        fail(f"power table {path} not found")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            errors.append(f"{path}:1: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                errors.append(f"{path}:{number}: row has {len(fields)} fields, not {len(COLUMNS)}: "
                              f"{line.strip()[:100]}")
                continue
            values = []
            for column, text in zip(COLUMNS[2:], fields[2:]):
                try:
                    value = float(text)
                except ValueError:
                    value = None
                if value is None or not math.isfinite(value):
                    errors.append(f"{path}:{number}: {column} of {fields[0]} is not a number: {text!r}")
                    break
                if value < (-NEGATIVE_INTERNAL_W if column in ("internal_w", "total_w") else 0):
                    errors.append(f"{path}:{number}: {column} of {fields[0]} is negative: {text}")
                    break
                values.append(value)
            if len(values) != 4:
                continue
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(value) for value in values) + 1e-21:
                errors.append(f"{path}:{number}: total_w of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                errors.append(f"{path}:{number}: {fields[0]} already has a row on line {rows[fields[0]][0]}")
                continue
            rows[fields[0]] = (number, fields[1], values)
    return rows


# Read the activity file: pin name to (transitions per second, share of time high)
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"activity file {path} not found")
    activity = {}
    pattern = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: activity line not understood: {line.strip()[:100]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, high = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity of {name} is not numeric")
            if rate < 0 or not 0 <= high <= 1:
                fail(f"{path}:{number}: activity of {name} is out of range: {rate} {high}")
            activity[name] = (rate, high)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


class Design:
    """Instances of the flat netlist with the driver and loads of every net."""

    def __init__(self, cells, ports, aliases, instances):
        self.cells = cells
        self.instances = instances
        self.ports = ports

        # Merge nets joined by assignments
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        self.root = root

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[root(port)] = ("port", port)
            else:
                self.loads[root(port)].append(("port", port))
        for name, (cell, pins) in instances.items():
            if cell not in cells and PHYSICAL.search(cell) and not pins:
                cells[cell] = {"pins": {}, "buses": {}, "clocks": set(), "functions": {}, "scan": set(),
                               "sequential": False, "clock_gate": False, "macro": False, "buffer": False,
                               "input": None}
            if cell not in cells:
                fail(f"cell {cell} of {name} is in no Liberty file")
            library = cells[cell]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.direction(library, pin)
                if direction is None:
                    fail(f"pin {pin} of {cell} has no direction in Liberty")
                net = root(net)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def direction(library, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if pin in library["pins"]:
            return library["pins"][pin]
        return library["buses"].get(base)

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.root(net)

    def outputs(self, name):
        cell, pins = self.instances[name]
        library = self.cells[cell]
        return [self.root(net) for pin, net in pins.items()
                if net is not None and self.direction(library, pin) == "output"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        library = self.cells[cell]
        return [self.root(net) for pin, net in pins.items()
                if net is not None and self.direction(library, pin) != "output"]


# Find the clock network: clock gates, cells driving clock pins, the buffers ahead of them, and dummy loads
def clock_network(design):
    network = set()
    pending = []
    for name, (cell, pins) in design.instances.items():
        library = design.cells[cell]
        if library["clock_gate"]:
            network.add(name)
        for pin, net in pins.items():
            if net is not None and pin in library["clocks"]:
                pending.append(design.root(net))
    seen = set()
    clock_nets = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            clock_nets.add(net)
            continue
        name = driver[0]
        if PHYSICAL.search(design.instances[name][0]):
            continue
        clock_nets.add(net)
        network.add(name)
        library = design.cells[design.instances[name][0]]
        if library["buffer"]:
            source = design.net(name, library["input"])
            if source is not None:
                pending.append(source)

    # Add buffers and inverters hung on a clock net with nothing on their output
    for name, (cell, pins) in design.instances.items():
        library = design.cells[cell]
        if library["buffer"] and design.net(name, library["input"]) in clock_nets:
            if not any(design.loads.get(net) for net in design.outputs(name)):
                network.add(name)
    return network


# Tarjan's strongly connected components, iteratively; each comes after all it reaches
def components(nodes, successors):
    index = {}
    low = {}
    stack = []
    on_stack = set()
    order = []
    counter = 0
    for start in nodes:
        if start in index:
            continue
        work = [(start, iter(successors(start)))]
        index[start] = low[start] = counter
        counter += 1
        stack.append(start)
        on_stack.add(start)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(successors(child))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                group = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    group.append(member)
                    if member == node:
                        break
                order.append(group)
    return order


# Give every instance a unit, by name where it has one and by tracing the netlist otherwise
def assign_units(design, table_rows, kinds, units, clocks):
    unit_of = {}
    how = {}
    top_level = set(units)
    generated = []
    for name in table_rows:
        head = name.split(".", 1)[0]
        if kinds[name] == "physical":
            unit_of[name], how[name] = PHYSICAL_ROW, "kind"
        elif name.startswith("spare_"):
            unit_of[name], how[name] = SPARE, "name"
        elif "." in name and head in top_level:
            unit_of[name], how[name] = head, "name"
        elif "." in name:
            fail(f"{name} is named under {head}, which is no top-level instance of the design")
        else:
            generated.append(name)
    generated_set = set(generated)

    # Give each output port the unit of the named cells that drive it
    port_unit = {}
    for port, direction in design.ports.items():
        if direction == "output":
            port_unit[port] = drivers_unit(design, [design.root(port)], unit_of, generated_set, kinds) or PORTS

    # Number the endpoints: named instances and output ports
    endpoint_index = {}
    endpoint_unit = []

    def endpoint(key, unit):
        if key not in endpoint_index:
            endpoint_index[key] = len(endpoint_unit)
            endpoint_unit.append(unit)
        return endpoint_index[key]

    # Trace clock-tree cells forward to the clock pins that they reach
    def clock_sinks(name, seen):
        found = set()
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, []):
                if load == "port" or load in seen:
                    continue
                library = design.cells[design.instances[load][0]]
                if load in generated_set and load in clocks and (library["buffer"] or library["clock_gate"]):
                    if library["clock_gate"] and pin not in library["clocks"]:
                        continue
                    seen.add(load)
                    found |= clock_sinks(load, seen)
                elif pin in library["clocks"]:
                    found.add(load)
        return found

    traced_clock = {}
    for name in generated:
        if name in clocks:
            sinks = clock_sinks(name, {name})
            if sinks:
                traced_clock[name] = sinks

    # Trace every other generated cell forward to named endpoints. Scan inputs and scan enables join units that
    # share nothing else, so endpoints reached only through them count only where a cell reaches no other.
    def successors(name):
        for net in design.outputs(name):
            for load, _ in design.loads.get(net, []):
                if load in generated_set and kinds[load] != "physical":
                    yield load

    functional = {}
    scan = {}
    for group in components(generated, successors):
        mask = 0
        scan_mask = 0
        members = set(group)
        for name in group:
            for net in design.outputs(name):
                for load, pin in design.loads.get(net, []):
                    if load == "port":
                        mask |= 1 << endpoint(("port", pin), port_unit[pin])
                        continue
                    if kinds[load] == "physical" or load in members:
                        continue
                    if load in generated_set:
                        mask |= functional[load]
                        scan_mask |= scan[load]
                    elif pin in design.cells[design.instances[load][0]]["scan"]:
                        scan_mask |= 1 << endpoint(load, unit_of[load])
                    else:
                        mask |= 1 << endpoint(load, unit_of[load])
        for name in group:
            functional[name] = mask
            scan[name] = scan_mask

    unit_masks = collections.defaultdict(int)
    for index, unit in enumerate(endpoint_unit):
        unit_masks[unit] |= 1 << index

    def counts(mask):
        found = {unit: (mask & bits).bit_count() for unit, bits in unit_masks.items()}
        return {unit: count for unit, count in found.items() if count}

    # Settle clock-tree cells by their sinks, the rest by majority of endpoints
    for name in generated:
        if name in traced_clock:
            continue
        mask = functional[name] or scan[name]
        if not mask:
            unit_of[name] = drivers_unit(design, design.inputs(name), unit_of, generated_set, kinds) or UNATTRIBUTED
            how[name] = "backward" if unit_of[name] != UNATTRIBUTED else "none"
            continue
        found = counts(mask)
        best = max(found.values())
        winners = sorted(unit for unit, count in found.items() if count == best)
        if len(found) == 1:
            unit_of[name], how[name] = winners[0], "traced"
        elif len(winners) == 1:
            unit_of[name], how[name] = winners[0], "majority"
        else:
            unit_of[name], how[name] = nearest(design, name, winners, unit_of, generated_set, kinds, port_unit), "tied"

    for name, sinks in traced_clock.items():
        sink_units = {unit_of[sink] for sink in sinks}
        if len(sink_units) == 1:
            unit_of[name], how[name] = sink_units.pop(), "clock"
        else:
            unit_of[name], how[name] = SHARED_CLOCK, "clock shared"

    # Give a clock cell without sinks, such as a dummy load, the unit of the clock cell that drives it
    for name in generated:
        if name in clocks and name not in traced_clock:
            library = design.cells[design.instances[name][0]]
            driver = design.driver.get(design.net(name, library["input"])) if library["input"] else None
            if driver and driver[0] in traced_clock:
                unit_of[name], how[name] = unit_of[driver[0]], how[driver[0]]
    return unit_of, how


# Break a tie by the unit of the endpoints fewest cells away, then by name
def nearest(design, start, candidates, unit_of, generated_set, kinds, port_unit):
    seen = {start}
    level = [start]
    while level:
        found = collections.Counter()
        following = []
        for name in level:
            for net in design.outputs(name):
                for load, pin in design.loads.get(net, []):
                    if load == "port":
                        found[port_unit[pin]] += 1
                    elif load in seen or kinds[load] == "physical":
                        continue
                    elif load in generated_set:
                        seen.add(load)
                        following.append(load)
                    elif pin not in design.cells[design.instances[load][0]]["scan"]:
                        seen.add(load)
                        found[unit_of[load]] += 1
        found = {unit: count for unit, count in found.items() if unit in candidates}
        if found:
            best = max(found.values())
            return sorted(unit for unit, count in found.items() if count == best)[0]
        level = following
    return candidates[0]


# Find the unit that most of the named cells driving some nets belong to
def drivers_unit(design, nets, unit_of, generated_set, kinds):
    found = collections.Counter()
    seen = set()
    pending = list(nets)
    while pending:
        driver = design.driver.get(pending.pop())
        if driver is None or driver[0] == "port" or driver[0] in seen:
            continue
        source = driver[0]
        seen.add(source)
        if kinds.get(source) == "physical":
            continue
        if source in generated_set:
            pending.extend(design.inputs(source))
        else:
            found[unit_of[source]] += 1
    if not found:
        return None
    best = max(found.values())
    return sorted(unit for unit, count in found.items() if count == best)[0]


def format_mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


# Write a simple reStructuredText table
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_outputs(out, stem, header, rows):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, stem + ".csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(header)
        writer.writerows(rows)
    text = rst_table(header, rows)
    with open(os.path.join(out, stem + ".rst"), "w") as target:
        target.write(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of the sign-off run")
    parser.add_argument("--rtl", required=True, help="RTL folder of the design")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--liberty", nargs="+", help="standard-cell and macro Liberty files")
    parser.add_argument("--report", help="report.json of the run, by default the one in the run folder")
    parser.add_argument("--no-report", action="store_true", help="skip the comparison with the report")
    parser.add_argument("--macro-mw", type=float, default=10.0, help="assumed power of each macro")
    parser.add_argument("--ports", action="store_true", help="also tabulate the activity of the macro ports")
    parser.add_argument("--period", type=float, help="clk period in ns, by default the run's period_ns figure")
    parser.add_argument("--largest", type=int, default=10, help="single contributors to list of each kind")
    args = parser.parse_args()

    # Find the Liberty files in the PDK unless given
    liberty = args.liberty
    if not liberty:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            fail("give --liberty or set PDK_ROOT")
        liberty = [f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
                   f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]
    note(f"reading Liberty: {', '.join(os.path.basename(path) for path in liberty)}")
    cells = read_liberty(liberty)

    netlist_path = os.path.join(args.run, "layout", "final.v")
    note(f"reading netlist {netlist_path}")
    top, ports, aliases, instances = read_netlist(netlist_path)
    design = Design(cells, ports, aliases, instances)
    units = read_units(args.rtl, top)
    note(f"{len(instances)} instances, {len(ports)} port bits, {len(units)} top-level instances of {top}")

    # Check the table against the netlist
    table_path = os.path.join(args.run, "power", "instances.tsv")
    note(f"reading power table {table_path}")
    errors = []
    rows = read_table(table_path, errors)
    for name, (cell, _) in instances.items():
        if name not in rows:
            errors.append(f"{table_path}: no row for {name} ({cell}) of the netlist")
        elif rows[name][1] != cell:
            errors.append(f"{table_path}:{rows[name][0]}: {name} is {rows[name][1]}, but {cell} in the netlist")
    for name, (number, cell, _) in rows.items():
        if name not in instances and not LAYOUT_ONLY.search(cell):
            errors.append(f"{table_path}:{number}: {name} ({cell}) is not in the netlist")
    if errors:
        for message in errors[:50]:
            print(f"power_breakdown: error: {message}", file=sys.stderr)
        if len(errors) > 50:
            print(f"power_breakdown: error: {len(errors) - 50} more faults", file=sys.stderr)
        fail(f"{len(errors)} faults in the power table")
    note(f"{len(rows)} rows, one for each of the {len(instances)} netlist instances "
         f"and {len(rows) - len(instances)} layout-only cells")

    # Sort every instance into a kind
    clocks = clock_network(design)
    kinds = {}
    for name, (_, cell, _) in rows.items():
        if PHYSICAL.search(cell):
            kinds[name] = "physical"
            continue
        library = cells[cell]
        if library["macro"]:
            kinds[name] = "macros"
        elif name in clocks or library["clock_gate"]:
            kinds[name] = "clock"
        elif library["sequential"]:
            kinds[name] = "registers"
        else:
            kinds[name] = "logic"
    macros = sorted(name for name, kind in kinds.items() if kind == "macros")

    # Attribute each instance to a unit
    note("tracing generated cells to their units")
    unit_of, how = assign_units(design, rows, kinds, units, clocks)

    # Add up by unit and kind, in mW
    power = {name: values[3] * 1e3 for name, (_, _, values) in rows.items()}
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, value in power.items():
        table[unit_of[name]][kinds[name]] += value
    totals = collections.defaultdict(float)
    for unit in table.values():
        for kind, value in unit.items():
            totals[kind] += value
    assumed_name = f"assumed macro power ({len(macros)} x {args.macro_mw:g} mW)"
    totals["assumed"] = len(macros) * args.macro_mw

    special = [SPARE, PORTS, SHARED_CLOCK, UNATTRIBUTED, PHYSICAL_ROW]
    ordered = sorted((unit for unit in table if unit not in special), key=lambda unit: -sum(table[unit].values()))
    ordered += [unit for unit in special if unit in table]
    header = ["unit"] + KINDS + ["total"]
    body = []
    for unit in ordered:
        values = [table[unit][kind] for kind in KINDS]
        body.append([unit] + [format_mw(value) for value in values] + [format_mw(sum(values))])
    body.append([assumed_name, "", "", "", format_mw(totals["assumed"]), "", format_mw(totals["assumed"])])
    grand = sum(totals.values())
    body.append(["total"] + [format_mw(totals[kind] + (totals["assumed"] if kind == "macros" else 0))
                             for kind in KINDS] + [format_mw(grand)])
    text = write_outputs(args.out, "power_breakdown", header, body)
    print(f"\nPower by unit and kind (mW) of {args.run}\n")
    print(text)

    # Report how units were found
    standard = {name: value for name, value in power.items() if kinds[name] not in ("macros", "physical")}
    cell_power = sum(standard.values())
    shares = collections.defaultdict(float)
    for name, value in standard.items():
        shares[how[name]] += value
    labels = [("name", "named instances"), ("traced", "traced, one unit reached"),
              ("majority", "traced, unit with most endpoints"), ("tied", "traced, tie broken by nearest endpoints"),
              ("clock", "clock tree, sinks in one unit"), ("clock shared", "clock tree, sinks in several units"),
              ("backward", "traced back to drivers"), ("none", "unattributed")]
    attribution = [[label, format_mw(shares[key]), f"{100 * shares[key] / cell_power:.1f}"]
                   for key, label in labels if key in shares]
    print(f"Standard-cell power {format_mw(cell_power)} mW, by how its unit was found\n")
    print(write_outputs(args.out, "power_attribution", ["unit found by", "mW", "share %"], attribution))

    # List the largest single contributors of each standard-cell kind
    contributors = []
    for kind in KINDS[:3]:
        members = [name for name in standard if kinds[name] == kind]
        for name in sorted(members, key=lambda name: -standard[name])[:args.largest]:
            contributors.append([name, rows[name][1].replace("sky130_fd_sc_hd__", ""), unit_of[name], kind,
                                 how[name], f"{standard[name]:.4f}"])
    print(f"Largest {args.largest} standard-cell contributors of each kind\n")
    print(write_outputs(args.out, "power_largest", ["instance", "cell", "unit", "kind", "unit found by", "mW"],
                        contributors))

    # Compare the kind totals with the report
    failed = False
    if args.no_report:
        note("kind totals not compared: --no-report given")
    else:
        report_path = args.report or os.path.join(args.run, "report.json")
        if not os.path.isfile(report_path):
            fail(f"report {report_path} not found; give --no-report to skip the comparison")
        with open(report_path) as source:
            figures = json.load(source).get("figures", {})
        for figure, parts in FIGURES:
            if figure not in figures or figures[figure] is None:
                fail(f"{report_path} has no figure {figure}")
            mine = sum(totals[part] for part in parts)
            difference = mine - figures[figure]
            status = "ok" if abs(difference) <= TOLERANCE_MW else "MISMATCH"
            failed |= status != "ok"
            note(f"{figure}: table {mine:.4f}, report {figures[figure]:.4f}, difference {difference:+.4f} {status}")

    # Tabulate the select and clock activity of each macro port
    if args.ports:
        activity_path = os.path.join(args.run, "activity", "activity.tcl")
        note(f"reading activity {activity_path}")
        activity = read_activity(activity_path)
        if args.period is None:
            period_path = args.report or os.path.join(args.run, "report.json")
            if not os.path.isfile(period_path):
                fail(f"report {period_path} not found for the clk period; give --period")
            with open(period_path) as source:
                args.period = json.load(source).get("figures", {}).get("period_ns")
            if not args.period:
                fail(f"{period_path} has no figure period_ns; give --period")
        cycles_per_second = 1e9 / args.period
        if "clk" not in activity:
            fail(f"{activity_path} has no activity for the clk port")
        clock_rate = activity["clk"][0] / 2
        if abs(clock_rate / cycles_per_second - 1) > 0.01:
            fail(f"clk toggles at {clock_rate / 1e6:.3f} MHz in the activity, not at 1/{args.period} ns")
        port_rows = []
        for macro in macros:
            for port in ("0", "1"):
                found = {}
                for pin in ("csb", "clk"):
                    key = f"{macro}.{pin}{port}"
                    if key not in activity:
                        fail(f"{activity_path} has no activity for {key}")
                    found[pin] = activity[key]
                select = 1 - found["csb"][1]
                bursts = found["csb"][0] / 2 / cycles_per_second
                edges = found["clk"][0] / 2 / cycles_per_second
                port_rows.append([macro, port, f"{select:.4f}", f"{bursts:.4f}", f"{edges:.4f}",
                                  f"{edges - select:.4f}"])
        print("Macro port activity, per clk cycle\n")
        print(write_outputs(args.out, "macro_ports",
                            ["macro", "port", "selected", "select bursts", "clock edges", "edges unselected"],
                            port_rows))

    if failed:
        fail(f"kind totals differ from the report by more than {TOLERANCE_MW} mW")
    note(f"tables written to {args.out}")


if __name__ == "__main__":
    main()
