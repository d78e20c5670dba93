# Functional ECO patch from a new netlist

import argparse
import collections
import random
import re
import sys

# Random vectors a signature holds
VECTORS = 32768
MASK = (1 << VECTORS) - 1

# Bit probabilities of the eight groups of vectors, as the number of random words that are ANDed (negative: ORed)
# Comparisons against small constants, such as a deflation test, are true almost never under even bits, so the
# biased groups are needed to tell apart functions that differ only there.
BIASES = [1, 1, 2, -2, 4, -4, 8, -8]

# New clock pins that a new leaf buffer drives, and its cell where the nearest leaf has no buffer to copy
CLOCK_BUFFER_LOADS = 8
CLOCK_BUFFER = "sky130_fd_sc_hd__clkbuf_8"

# Sources of a net up to which equal signatures are checked over every combination of them
SMALL_SUPPORT = 6

# Cells that carry no logic
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|tap)\w*$")
HOLD_CELLS = re.compile(r"__(dlygate|clkdlybuf|dlymetal)\w*$")


# Read the direction and function of each pin, and the kind of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open(path) as liberty:
            for line in liberty:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match:
                    cell = {"pins": {}, "kind": "logic", "macro": "sram" in path}
                    cells[match.group(1)] = cell
                    pin = None
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match and cell is not None:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                if cell is not None:
                    if re.match(r"(ff|ff_bank|latch|statetable)\s*\(", stripped) and cell["kind"] != "clock_gate":
                        cell["kind"] = "sequential"
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "clock_gate"
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true"?', stripped):
                        pin["clock"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    for name, cell in cells.items():
        if cell["macro"]:
            cell["kind"] = "macro"
        elif cell["kind"] == "logic" and PHYSICAL.search(name):
            cell["kind"] = "physical"
        outputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
        if cell["kind"] == "logic" and not outputs:
            cell["kind"] = "physical"
        cell["outputs"] = outputs
        cell["inputs"] = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
        cell["eval"] = {}
        if cell["kind"] == "logic":
            for pin in outputs:
                text = cell["pins"][pin]["function"]
                if text is None:
                    raise SystemExit(f"eco_cones: {name}/{pin} has no function")
                expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
                expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
                cell["eval"][pin] = compile(expression, f"{name}/{pin}", "eval")
    return cells


# Undo Verilog and DEF escapes
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Read a flat netlist: instances with their pin nets, and the ports
def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        bits = [None]
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = list(range(min(high, low), max(high, low) + 1))
        for name in names.split(","):
            name = plain(name)
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction
    if re.search(r"\bassign\b", text):
        raise SystemExit(f"eco_cones: {path} has assign statements, which this reader does not take")
    instances = {}
    token = r"(\\\S+\s|[\w$\[\]\.]+)"
    pattern = re.compile(r"(\w+)\s+" + token + r"\s*\((.*?)\)\s*;", re.S)
    body = text[text.index(");") + 2:]
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return ports, instances


# Read the components, pins and net connections of a DEF
def read_def(path):
    instances = {}
    ports = {}
    nets = {}
    raw = {}
    section = None
    current = None
    units = 1000
    with open(path) as layout:
        statement = []
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None or section == "special":
                continue
            if section != "nets" or not statement or not statement[-1].startswith("+"):
                statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    instances[plain(name)] = (master, int(x) / units, int(y) / units, orient)
                else:
                    match = re.match(r"- (\S+) (\S+)", text)
                    name = match.group(1)
                    instances[plain(name)] = (match.group(2), None, None, None)
                raw[plain(name)] = name
            elif section == "pins":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                if match:
                    name = plain(match.group(1))
                    where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    ports[name] = (plain(match.group(2)), int(where.group(1)) / units if where else 0.0,
                                   int(where.group(2)) / units if where else 0.0, direction.group(1) if direction else None)
            elif section == "nets":
                if text.startswith("- "):
                    head = text.split("+")[0]
                    name = plain(head.split()[1])
                    raw[name] = head.split()[1]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets[name] = [(plain(owner), pin) for owner, pin in pins]
    return instances, ports, nets, raw


class Netlist:
    """Cells and nets of one design, with the driver and loads of every net."""

    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.location = {}

    def add_instance(self, name, master, pins):
        self.instances[name] = master
        self.pins[name] = dict(pins)
        cell = self.cells.get(master)
        if cell is None and PHYSICAL.search(master):
            cell = {"pins": {}, "kind": "physical", "macro": False, "outputs": [], "inputs": [], "eval": {}}
            self.cells[master] = cell
        if cell is None:
            raise SystemExit(f"eco_cones: no Liberty view of {master} ({name})")
        for pin, net in pins.items():
            direction = cell["pins"].get(pin, {}).get("direction")
            if direction == "output":
                self.driver[net] = (name, pin)
            elif direction == "input":
                self.loads[net].append((name, pin))

    def add_port(self, name, net, direction):
        self.ports[name] = (net, direction)
        if direction.lower() == "input":
            self.driver[net] = ("PIN", name)
        else:
            self.loads[net].append(("PIN", name))

    def kind(self, name):
        return self.cells[self.instances[name]]["kind"]


# Draw one source's bits, group by group
def biased_bits():
    width = VECTORS // len(BIASES)
    bits = 0
    for index, words in enumerate(BIASES):
        group = random.getrandbits(width)
        for _ in range(abs(words) - 1):
            if words > 0:
                group &= random.getrandbits(width)
            else:
                group |= random.getrandbits(width)
        bits |= group << (index * width)
    return bits


# Give every net a signature over random values of the registers, gates, macros and ports
def signatures(netlist, seeds, clock_ports):
    values = {}
    clocks = set()
    state = {}

    def source(key):
        if key not in seeds:
            seeds[key] = biased_bits()
        return seeds[key]

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = source(("undriven", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "PIN":
                values[current] = source(("port", pin))
                if pin in clock_ports:
                    clocks.add(current)
                stack.pop()
                continue
            kind = netlist.kind(name)
            if kind == "sequential":
                bit = source(("register", name))
                values[current] = (bit ^ MASK) if pin.endswith("_N") else bit
                stack.pop()
                continue
            if kind == "clock_gate":
                values[current] = source(("gate", name))
                clocks.add(current)
                stack.pop()
                continue
            if kind == "macro":
                values[current] = source(("macro", name, pin))
                stack.pop()
                continue
            cell = netlist.cells[netlist.instances[name]]
            inputs = {input_pin: net_name for input_pin, net_name in netlist.pins[name].items()
                      if input_pin in cell["inputs"]}
            missing = [net_name for net_name in inputs.values() if net_name not in values]
            if missing:
                if state.get(current) == "open":
                    raise SystemExit(f"eco_cones: combinational loop through {name}")
                state[current] = "open"
                stack.extend(missing)
                continue
            arguments = {input_pin: values[net_name] for input_pin, net_name in inputs.items()}
            for input_pin in cell["inputs"]:
                arguments.setdefault(input_pin, 0)
            arguments["MASK"] = MASK
            for output_pin, code in cell["eval"].items():
                net_name = netlist.pins[name].get(output_pin)
                if net_name is not None:
                    values[net_name] = eval(code, {}, arguments) & MASK
            if any(netlist.pins[name].get(input_pin) in clocks for input_pin in inputs):
                for output_pin in cell["eval"]:
                    net_name = netlist.pins[name].get(output_pin)
                    if net_name is not None:
                        clocks.add(net_name)
            if current not in values:
                values[current] = 0
            stack.pop()
        return values[net]

    for net in list(netlist.driver) + list(netlist.loads):
        value(net)
    return values, clocks


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Write a name as the database holds it, with the brackets of hierarchical names escaped
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name


def main():
    parser = argparse.ArgumentParser(description="Patch a routed block to a new netlist by copying changed cones")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed block")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the routed block")
    parser.add_argument("--scan-cells", required=True, help="list of the kit's scan flops")
    parser.add_argument("--tcl", required=True, help="patch to write, as OpenROAD commands")
    parser.add_argument("--chains-out", required=True, help="scan chain report after the patch")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    summary = []

    def say(text):
        print("eco_cones: " + text, flush=True)
        summary.append(text)

    # Read both designs
    cells = read_liberty(args.liberty)
    say(f"read {len(cells)} cells from {len(args.liberty)} Liberty files")
    new_ports, new_instances = read_verilog(args.netlist)
    new = Netlist(cells)
    for name, (master, pins) in new_instances.items():
        new.add_instance(name, master, pins)
    for name, direction in new_ports.items():
        new.add_port(name, name, direction)
    say(f"new netlist: {len(new.instances)} cells, {len(new.ports)} port bits")

    layout_instances, layout_ports, layout_nets, raw_names = read_def(args.layout)
    old = Netlist(cells)
    owners = collections.defaultdict(dict)
    for net, pins in layout_nets.items():
        for owner, pin in pins:
            if owner != "PIN":
                owners[owner][pin] = net
    for name, (master, x, y, orient) in layout_instances.items():
        old.add_instance(name, master, owners.get(name, {}))
        if x is not None:
            old.location[name] = (x, y)
    for name, (net, x, y, direction) in layout_ports.items():
        if name not in new.ports and net in ("VDD", "VSS", "VPWR", "VGND"):
            continue
        old.add_port(name, net, direction or new_ports.get(name, "input").upper())
        old.location[("PIN", name)] = (x, y)
    say(f"routed block: {len(old.instances)} cells, {len(old.ports)} port bits, {len(layout_nets)} nets")

    # Compare the ports
    if set(new.ports) != set(old.ports):
        raise SystemExit(f"eco_cones: the ports differ: {sorted(set(new.ports) ^ set(old.ports))[:10]}")

    # Sign every net of both designs from the same random sources
    seeds = {}
    clock_ports = {"clk", "ring_clk"}
    new_values, new_clocks = signatures(new, seeds, clock_ports)
    old_values, old_clocks = signatures(old, seeds, clock_ports)
    say(f"signed {len(new_values)} nets of the new netlist and {len(old_values)} of the routed block with {VECTORS} vectors")

    # Follow a net of the routed block through buffers and pairs of inverters, to every net that carries its value
    def carriers(net):
        found = []
        queue = [(net, 0)]
        seen_nets = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            if inversions % 2 == 0:
                found.append(current)
            for name, pin in old.loads.get(current, []):
                if name == "PIN":
                    continue
                master = old.instances[name]
                cell = cells[master]
                if cell["kind"] != "logic" or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
                    continue
                function = cell["pins"][cell["outputs"][0]]["function"].replace(" ", "").strip("()")
                output = old.pins[name].get(cell["outputs"][0])
                if output is None:
                    continue
                if function == pin:
                    queue.append((output, inversions))
                elif function == "!" + pin:
                    queue.append((output, inversions + 1))
        return found

    # Name the source of a net of the new netlist that the routed block has as well: a port, or a pin of a register,
    # clock gate or macro of the same name
    def routed_source(net):
        driver = new.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "PIN":
            return old.ports[pin][0] if pin in old.ports else None
        if new.kind(name) == "logic" or name not in old.instances:
            return None
        return old.pins[name].get(pin)

    # Collect the sources that a net depends on through logic, or None past a limit
    def support(netlist, net, limit):
        found = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            driver = netlist.driver.get(current)
            if driver is None:
                found.add(("undriven", current))
            elif driver[0] == "PIN":
                found.add(("port", driver[1]))
            elif netlist.kind(driver[0]) == "logic":
                cell = cells[netlist.instances[driver[0]]]
                stack += [netlist.pins[driver[0]][pin] for pin in cell["inputs"] if pin in netlist.pins[driver[0]]]
            elif netlist.kind(driver[0]) == "macro":
                found.add(("macro", driver[0], driver[1]))
            else:
                found.add((("register" if netlist.kind(driver[0]) == "sequential" else "gate"), driver[0]))
            if len(found) > limit:
                return None
        return frozenset(found)

    # Tell whether the vectors hold every combination of a few sources, so that equal signatures prove equal functions
    def exhaustive(sources):
        keys = sorted(sources)
        if any(key not in seeds for key in keys):
            return False
        for combination in range(1 << len(keys)):
            present = MASK
            for index, key in enumerate(keys):
                present &= seeds[key] if combination >> index & 1 else seeds[key] ^ MASK
            if present == 0:
                return False
        return True

    # Index the nets of the routed block that depend on a few sources, by signature
    small_nets = collections.defaultdict(list)
    for net, signature in old_values.items():
        if net in old.driver and old.driver[net][0] != "PIN":
            sources_of = support(old, net, SMALL_SUPPORT)
            if sources_of is not None:
                small_nets[signature].append((net, sources_of))

    # Find the registers, clock gates, macros and outputs whose inputs changed
    def endpoint_pins(netlist, name):
        cell = cells[netlist.instances[name]]
        return [pin for pin in cell["inputs"] if pin in netlist.pins[name] and pin not in ("SCD", "SCE")]

    # Mark the nets of the new netlist that a new register reaches through logic
    # An input that a new register reaches has changed even where the vectors show no difference, because the
    # difference may need a rare state, such as one address of the register ring.
    created = sorted(name for name in new.instances
                     if new.kind(name) in ("sequential", "clock_gate", "macro") and name not in old.instances)
    reached = set()
    frontier = [new.pins[name][pin] for name in created for pin in cells[new.instances[name]]["outputs"]
                if pin in new.pins[name]]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in new.loads.get(net, []):
            if name != "PIN" and new.kind(name) == "logic":
                frontier += [new.pins[name][output] for output in cells[new.instances[name]]["outputs"]
                             if output in new.pins[name]]

    changed = []
    for name, master in sorted(new.instances.items()):
        kind = new.kind(name)
        if kind not in ("sequential", "clock_gate", "macro") or name in created:
            continue
        for pin in endpoint_pins(new, name):
            if pin not in old.pins[name]:
                raise SystemExit(f"eco_cones: {name}/{pin} has no net in the routed block")
            net = new.pins[name][pin]
            if net in reached or new_values[net] != old_values[old.pins[name][pin]]:
                changed.append((name, pin))
    for name, (net, direction) in sorted(new.ports.items()):
        if direction == "output" and not name.startswith("scan_out"):
            if net in reached or new_values[net] != old_values[old.ports[name][0]]:
                changed.append(("PIN", name))
    removed_registers = sorted(name for name in old.instances
                               if old.kind(name) in ("sequential", "clock_gate", "macro") and name not in new.instances)
    say(f"{len(changed)} register and output pins changed, {len(created)} registers new, {len(removed_registers)} removed")
    for name, pin in changed:
        say(f"  changed {name}/{pin}")
    for name in created:
        say(f"  new {name} ({new.instances[name]})")
    for name in removed_registers:
        say(f"  removed register {name}")
    for name in created:
        if new.kind(name) != "sequential":
            raise SystemExit(f"eco_cones: a new {new.kind(name)} ({name}) is not supported")

    # Collect the cone of each changed pin back to the registers, clock gates, macros and ports, where it joins the
    # routed block at the nearest net that carries the same source through buffers and pairs of inverters
    copies = {}
    sources = {}
    joined = set()
    pending = [new.pins[name][pin] if name != "PIN" else name for name, pin in changed]
    for name in created:
        pending += [net for pin, net in new.pins[name].items() if pin in cells[new.instances[name]]["inputs"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is not None and driver[0] in created:
            continue
        source_net = routed_source(net)
        if source_net is not None:
            joined.add(net)
            sources[net] = carriers(source_net)
            continue

        # Join a net of a few sources, such as a reset that test mode selects, where the routed block has the same
        # function of the same sources and the vectors hold every combination of them
        few = support(new, net, SMALL_SUPPORT)
        if few is not None and exhaustive(few):
            equal = [option for option, option_sources in small_nets.get(new_values[net], []) if option_sources == few]
            if equal:
                joined.add(net)
                sources[net] = equal
                continue
        if driver is None or driver[0] == "PIN" or new.kind(driver[0]) != "logic":
            raise SystemExit(f"eco_cones: {net} is driven by {driver}, which the routed block does not have")
        copies[driver[0]] = new.instances[driver[0]]
        cell = cells[new.instances[driver[0]]]
        pending += [new.pins[driver[0]][pin] for pin in cell["inputs"] if pin in new.pins[driver[0]]]
    say(f"cones: {len(copies)} gates to copy, {len(joined)} nets joined to the routed block")

    def candidates(net):
        return sources[net]

    def driver_place(net):
        name, pin = old.driver[net]
        return old.location[("PIN", pin)] if name == "PIN" else old.location.get(name)

    # Place the register pins that each leaf of a clock tree drives
    sinks = {}

    def leaf_sinks(net):
        if net not in sinks:
            sinks[net] = [old.location[load[0]] for load in old.loads.get(net, [])
                          if load[0] != "PIN" and old.kind(load[0]) in ("sequential", "macro") and load[0] in old.location]
        return sinks[net]

    def nearest_sink(net, where):
        points = [point for option in candidates(net) for point in leaf_sinks(option)]
        return min(points, key=lambda point: distance(point, where)) if points else None

    # Estimate the place of each new cell from the fixed cells it connects to
    items = list(created) + sorted(copies)
    members = collections.defaultdict(list)
    fixed = collections.defaultdict(list)
    for name in items:
        for pin, net in new.pins[name].items():
            members[net].append(name)
    for name, pin in changed:
        if name != "PIN":
            fixed[new.pins[name][pin]].append(old.location[name])
        else:
            fixed[name].append(old.location[("PIN", name)])
    anchors = [place for places in fixed.values() for place in places]
    for net in joined:
        if net not in new_clocks:
            anchors += [driver_place(option) for option in candidates(net)[:1] if driver_place(option)]
    if not anchors:
        raise SystemExit("eco_cones: no fixed cell to place the change by")
    centre = (sum(place[0] for place in anchors) / len(anchors), sum(place[1] for place in anchors) / len(anchors))
    place = {name: centre for name in items}
    for _ in range(40):
        moved = {}
        for name in items:
            points = []
            for pin, net in new.pins[name].items():
                if net in new_clocks:
                    # Draw a new flop towards the registers of its own clock tree
                    sink = nearest_sink(net, place[name]) if net in joined else None
                    if sink:
                        points.append(sink)
                    continue
                points += fixed.get(net, [])
                points += [place[member] for member in members[net] if member != name]
                if net in joined:
                    options = [driver_place(option) for option in candidates(net)]
                    options = [option for option in options if option]
                    if options:
                        points.append(min(options, key=lambda option: distance(option, place[name])))
            if points:
                moved[name] = (sum(point[0] for point in points) / len(points),
                               sum(point[1] for point in points) / len(points))
        place.update(moved)

    # Choose, for each load of a joined net, the nearest net that carries its source
    def nearest_net(net, where):
        options = candidates(net)
        inside = [option for option in options if old.driver[option][0] != "PIN"
                  and not any(load[0] == "PIN" for load in old.loads.get(option, []))]
        options = inside or options
        plain_options = [option for option in options if old.driver[option][0] == "PIN"
                         or not HOLD_CELLS.search(old.instances[old.driver[option][0]])]
        options = plain_options or options
        return min(options, key=lambda option: distance(driver_place(option) or where, where))

    # Name the new cells and nets as the database will hold them
    names = {}
    for index, name in enumerate(sorted(copies)):
        names[name] = f"{args.prefix}cell_{index}"
    for name in created:
        names[name] = escaped(name)
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        return new_nets[net]

    def old_name(name):
        return raw_names.get(name, name)

    # Pair each new flop with its scan twin
    scan_cells = [line.strip() for line in open(args.scan_cells) if line.strip()]
    twins = {}
    for scan_cell in scan_cells:
        match = re.match(r"^sky130_fd_sc_hd__s(df\w+)$", scan_cell)
        if match:
            twins["sky130_fd_sc_hd__" + match.group(1)] = scan_cell

    # Choose the clock net of a new flop
    # A new flop hangs on a new leaf buffer beside the buffer of the leaf whose registers stand nearest, driven from the
    # same net and of the same cell, so that it sees as many buffers as the registers of that leaf. The leaves keep
    # their loads, whose slew had 15 ps to spare at the typical corner (signoff-6), and the upper nets gain one buffer
    # input each.
    clock_buffers = []

    def clock_net(net, where):
        leaves = [option for option in candidates(net) if leaf_sinks(option)]
        if not leaves:
            raise SystemExit(f"eco_cones: the clock tree of {net} has no leaf")
        nearest = min(leaves, key=lambda leaf: min(distance(point, where) for point in leaf_sinks(leaf)))
        driver, pin = old.driver[nearest]
        master = old.instances.get(driver, "")
        if driver != "PIN" and cells[master]["inputs"] == ["A"] and "clkbuf" in master:
            parent, master = old.pins[driver]["A"], master
        else:
            parent, master = nearest, CLOCK_BUFFER
        for buffer in clock_buffers:
            if buffer["parent"] == parent and len(buffer["loads"]) < CLOCK_BUFFER_LOADS:
                buffer["loads"].append(where)
                return buffer["net"], "new"
        buffer = {"name": f"{args.prefix}clock_{len(clock_buffers)}", "net": f"{args.prefix}clock_net_{len(clock_buffers)}",
                  "parent": parent, "master": master, "loads": [where]}
        clock_buffers.append(buffer)
        return buffer["net"], "new"

    # Create the cells and connect them
    commands = []
    gained = collections.defaultdict(int)
    connections = 0
    for name in items:
        master = new.instances[name]
        if name in created:
            if master not in twins:
                raise SystemExit(f"eco_cones: new flop {name} ({master}) has no scan twin")
            master = twins[master]
        x, y = place[name]
        commands.append(f"eco_cell {{{names[name]}}} {master} {x:.3f} {y:.3f}")
    for name in items:
        cell = cells[new.instances[name]]
        for pin, net in sorted(new.pins[name].items()):
            if pin in cell["inputs"] and net in joined and (pin == "CLK" or cell["pins"][pin]["clock"]):
                target, kind = clock_net(net, place[name])
                commands.append(f"eco_connect {{{names[name]}}} {pin} {{{target}}} {kind}")
            elif pin in cell["inputs"] and net in joined:
                target = nearest_net(net, place[name])
                gained[target] += 1
                commands.append(f"eco_connect {{{names[name]}}} {pin} {{{old_name(target)}}} old")
            else:
                commands.append(f"eco_connect {{{names[name]}}} {pin} {{{new_net(net)}}} new")
            connections += 1

    # Rewire the changed pins
    for name, pin in changed:
        net = new.pins[name][pin] if name != "PIN" else name
        where = old.location[name] if name != "PIN" else old.location[("PIN", pin)]
        if net in joined:
            target = nearest_net(net, where)
            gained[target] += 1
            target, kind = old_name(target), "old"
        else:
            target, kind = new_net(net), "new"
        if name == "PIN":
            commands.append(f"eco_port {{{pin}}} {{{target}}} {kind}")
        else:
            commands.append(f"eco_connect {{{old_name(name)}}} {pin} {{{target}}} {kind}")
        connections += 1

    # Place each new leaf buffer among its registers and drive it from the net of the leaf beside it
    for buffer in clock_buffers:
        x = sum(point[0] for point in buffer["loads"]) / len(buffer["loads"])
        y = sum(point[1] for point in buffer["loads"]) / len(buffer["loads"])
        commands.append(f"eco_cell {{{buffer['name']}}} {buffer['master']} {x:.3f} {y:.3f}")
        commands.append(f"eco_connect {{{buffer['name']}}} A {{{old_name(buffer['parent'])}}} old")
        commands.append(f"eco_connect {{{buffer['name']}}} X {{{buffer['net']}}} new")
        say(f"clock: {buffer['name']} ({buffer['master']}) drives {len(buffer['loads'])} new flops from {buffer['parent']}")
    say(f"patch: {len(items) + len(clock_buffers)} cells added ({len(created)} flops, {len(clock_buffers)} clock buffers), "
        f"{len(new_nets) + len(clock_buffers)} nets added, {connections} pins connected")

    # Stitch each new flop into a chain of its clock, after the nearest flop of that chain
    chains = []
    with open(args.chains) as report:
        for line in report:
            if line.startswith("chain "):
                words = line.split()
                chains.append({"index": int(words[1]), "clock": words[2], "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())
    if sum(len(chain["flops"]) for chain in chains) == 0:
        raise SystemExit(f"eco_cones: {args.chains} lists no scan flop")

    def clock_port(signature):
        for port in sorted(clock_ports):
            if seeds.get(("port", port)) == signature:
                return port
        for key, seed in seeds.items():
            if key[0] == "gate" and seed == signature:
                return clock_port(new_values[new.pins[key[1]]["CLK"]])
        return None

    position = {}
    for chain in chains:
        for flop in chain["flops"]:
            position[flop] = chain
    where = {}
    for flop in position:
        where[flop] = old.location.get(plain(flop))
    for name in created:
        clock = clock_port(new_values[new.pins[name]["CLK"]])
        if clock is None:
            raise SystemExit(f"eco_cones: the clock of {name} comes from no clock port")
        options = [flop for chain in chains if chain["clock"] == clock for flop in chain["flops"] if where.get(flop)]
        after = min(options, key=lambda flop: distance(where[flop], place[name]))
        chain = position[after]
        index = chain["flops"].index(after)
        successor = chain["flops"][index + 1] if index + 1 < len(chain["flops"]) else f"scan_out_buffer_{chain['index']}"
        commands.append(f"eco_stitch {{{names[name]}}} {{{after}}} {{{successor}}}")
        chain["flops"].insert(index + 1, names[name])
        position[names[name]] = chain
        where[names[name]] = place[name]
        say(f"scan: {name} on {clock} joins chain {chain['index']} after {plain(after)}")
    scan_enable = carriers(old.ports["scan_en"][0])
    if created and not scan_enable:
        raise SystemExit("eco_cones: no net of the routed block carries scan_en")
    for name in created:
        target = min(scan_enable, key=lambda net: distance(driver_place(net) or place[name], place[name]))
        gained[target] += 1
        commands.append(f"eco_connect {{{names[name]}}} SCE {{{old_name(target)}}} old")

    # Remove the cells that no longer drive anything, and so on back through their inputs
    loads = collections.defaultdict(set)
    for net, entries in old.loads.items():
        loads[net] = set(entries)
    for net, count in gained.items():
        loads[net].add(("ECO", count))
    queue = []
    for name, pin in changed:
        net = old.pins[name][pin] if name != "PIN" else old.ports[pin][0]
        loads[net].discard((name, pin))
        queue.append(net)
    dead = []
    while queue:
        net = queue.pop()
        if loads[net]:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "PIN" or driver[0] in dead or old.kind(driver[0]) != "logic":
            continue
        name = driver[0]
        cell = cells[old.instances[name]]
        if any(loads[old.pins[name][pin]] for pin in cell["outputs"] if pin in old.pins[name]):
            continue
        dead.append(name)
        for pin, input_net in old.pins[name].items():
            if pin in cell["inputs"]:
                loads[input_net].discard((name, pin))
                queue.append(input_net)
    for name in dead:
        commands.append(f"eco_remove {{{old_name(name)}}}")
        say(f"sweep: removed {name} ({old.instances[name]})")
    say(f"sweep: {len(dead)} cells of the routed block drive nothing and are removed")

    # Write the patch, the chains and the summary
    with open(args.tcl, "w") as patch:
        patch.write(f"# Generated by flow/eco_cones.py from {args.netlist} and {args.layout}\n")
        patch.write("\n".join(commands) + "\n")
    with open(args.chains_out, "w") as report:
        for chain in chains:
            report.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])} "
                         f"{chain['flops'][0]} {chain['flops'][-1]}\n")
            for flop in chain["flops"]:
                report.write(f"  {flop}\n")
    with open(args.summary, "w") as output:
        output.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
