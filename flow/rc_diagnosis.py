# RC correlation diagnosis

import argparse
import collections
import os
import re

import numpy

from rc_correlation import plain, read_route_lengths, read_set_rc, read_spef, share_fit, UNITS

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]

# Layers of the resistance probes, and the cut layer of each of the kit's via names
PROBES = ["li1", "met1", "met2", "met3", "met4", "met5", "mcon", "via", "via2", "via3", "via4"]
VIA_CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}

# Metal numbers of the OpenRCX rules, from li1 up
RULE_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


# Read each net's wires, vias, pins and use from the routed DEF, with the macros and the grid
def read_def(path):
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    cuts = {}
    components = []
    pitches = {}
    gcell = None
    units = 1000.0
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "TRACKS":
                layer = words[words.index("LAYER") + 1]
                step = float(words[words.index("STEP") + 1]) / units
                pitches[layer] = min(step, pitches.get(layer, step))
            elif words[0] == "GCELLGRID" and gcell is None:
                gcell = float(words[words.index("STEP") + 1]) / units
            elif words[0] == "VIAS":
                section = "vias"
            elif section == "vias" and words[0] == "-" and "LAYERS" in words:
                cuts[words[1]] = words[words.index("LAYERS") + 2]
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and words[1:2] in (["VIAS"], ["COMPONENTS"], ["NETS"]):
                section = None
            elif section == "components" and words[0] == "-" and ("FIXED" in words or "PLACED" in words):
                at = words.index("(")
                components.append((plain(words[1]), words[2], float(words[at + 1]) / units,
                                   float(words[at + 2]) / units, words[at + 4]))
            elif section == "nets":
                if words[0] == "-":
                    net = plain(words[1])
                    nets[net] = {"pins": 0, "clock": False, "wires": [], "vias": collections.Counter()}
                if net is None:
                    continue
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    nets[net]["clock"] = True
                routed = "ROUTED" in words or "NEW" in words or "FIXED" in words
                if not routed:
                    nets[net]["pins"] += len(terminal.findall(line))
                    continue
                if "RECT" in words or "VIRTUAL" in words:
                    continue
                for word in words:
                    cut = cuts.get(word) or VIA_CUTS.get(word.split("_")[0])
                    if cut:
                        nets[net]["vias"][cut] += 1
                keyword = next(word for word in ("ROUTED", "NEW", "FIXED") if word in words)
                layer = words[words.index(keyword) + 1]
                x = y = None
                for match in point.finditer(line):
                    next_x = x if match.group(1) == "*" else float(match.group(1)) / units
                    next_y = y if match.group(2) == "*" else float(match.group(2)) / units
                    if x is not None and (next_x != x or next_y != y):
                        nets[net]["wires"].append((layer, x, y, next_x, next_y))
                    x, y = next_x, next_y
    return nets, components, pitches, gcell


# Sum each net's guide length on each layer, from the centre of its first gcell to that of its last
def read_guides(path, gcell):
    lengths = collections.defaultdict(collections.Counter)
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = plain(words[0])
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (float(value) / 1000.0 for value in words[:4])
                lengths[net][words[4]] += max(x1 - x0, y1 - y0) - gcell
    return lengths


# Read the size and signal pin centres of each block in the LEF files
def read_blocks(paths):
    blocks = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    blocks[macro] = {"size": None, "pins": [], "block": False}
                elif macro is None:
                    continue
                elif words[:2] == ["CLASS", "BLOCK"]:
                    blocks[macro]["block"] = True
                elif words[:1] == ["SIZE"]:
                    blocks[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pin = None
                elif words[:1] == ["RECT"] and pin is not None:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    blocks[macro]["pins"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                    pin = None
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return {name: block for name, block in blocks.items() if block["block"] and block["size"]}


# Place a point of a block's LEF in the die, for the orientations that rows and macros use here
def orient(point, size, origin, orientation):
    x, y = point
    width, height = size
    if orientation in ("FS", "S"):
        y = height - y
    if orientation in ("FN", "S"):
        x = width - x
    return origin[0] + x, origin[1] + y


# Split the die into the central band, the middle column, the macro channels and the areas beside macro pins
class Regions:
    def __init__(self, components, blocks, reach=30.0):
        self.boxes = []
        self.pins = []
        for name, master, x, y, orientation in components:
            if master not in blocks:
                continue
            width, height = blocks[master]["size"]
            self.boxes.append((x, y, x + width, y + height))
            self.pins += [orient(pin, (width, height), (x, y), orientation) for pin in blocks[master]["pins"]]
        if not self.boxes:
            raise SystemExit("rc_diagnosis: no block of the LEF files is placed in the DEF")
        middle = (min(box[1] for box in self.boxes) + max(box[3] for box in self.boxes)) / 2
        lower = [box for box in self.boxes if box[3] <= middle]
        upper = [box for box in self.boxes if box[1] >= middle]
        self.band = (max((box[3] for box in lower), default=middle), min((box[1] for box in upper), default=middle))
        gaps = []
        for row in (lower, upper):
            edges = sorted(row)
            gaps += [(right[0] - left[2], left[2], right[0]) for left, right in zip(edges, edges[1:])]
        widest = max(gaps, default=(0.0, 0.0, 0.0))
        self.column = (widest[1], widest[2])
        self.reach = reach
        self.pin_grid = collections.defaultdict(list)
        for x, y in self.pins:
            self.pin_grid[(int(x // reach), int(y // reach))].append((x, y))

    # Find whether a point lies within reach of a macro's signal pin
    def near_pin(self, x, y):
        column, row = int(x // self.reach), int(y // self.reach)
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                for pin_x, pin_y in self.pin_grid.get((i, j), ()):
                    if abs(pin_x - x) <= self.reach and abs(pin_y - y) <= self.reach:
                        return True
        return False

    # Name the region of a point
    def name(self, x, y):
        if self.near_pin(x, y):
            return "beside macro pins"
        if self.band[0] < y < self.band[1]:
            return "central band"
        if self.column[0] < x < self.column[1]:
            return "middle column"
        return "macro channels"


# Cut a wire into pieces that each lie in one tile
# Count tiles by index, since a boundary in floating point can repeat and stall the walk.
def pieces(x0, y0, x1, y1, tile):
    horizontal = y0 == y1
    low, high = sorted((x0, x1) if horizontal else (y0, y1))
    across = int((y0 if horizontal else x0) // tile)
    index = int(low // tile)
    while low < high:
        end = min(high, (index + 1) * tile)
        if end > low:
            yield (index, across, end - low) if horizontal else (across, index, end - low)
        low = max(low, end)
        index += 1


# Share of a layer's tracks that wires take in each tile
def track_use(nets, pitches, tile):
    use = collections.defaultdict(collections.Counter)
    for net in nets.values():
        for layer, x0, y0, x1, y1 in net["wires"]:
            if layer in LAYERS:
                for column, row, length in pieces(x0, y0, x1, y1, tile):
                    use[layer][(column, row)] += length * pitches[layer] / (tile * tile)
    return use


# Read each net's total capacitance and the sum of its ground and coupling entries
def read_cap_sums(path):
    totals = {}
    sums = collections.Counter()
    header = {}
    cap_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*PROGRAM", "*DESIGN_FLOW"):
                header[words[0]] = " ".join(words[1:])
            elif words[0] == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*D_NET":
                net = words[1]
                totals[net] = float(words[2]) * cap_unit
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
            elif section == "*CAP" and net is not None and len(words) in (3, 4):
                sums[net] += float(words[-1]) * cap_unit
    return totals, sums, header


# Share of nets within 10% with fitted values
def within(rows, solution, values):
    return 100.0 * numpy.mean(numpy.abs(numpy.asarray(rows) @ solution / values - 1.0) <= 0.10)


# Print the share within 10%, the median error and the share of all misses in each bin
def print_bins(title, keys, errors, ratios, order=None):
    misses = max(1, int(numpy.sum(numpy.abs(errors) > 0.10)))
    print("rc_diagnosis: by %s" % title)
    print("rc_diagnosis:   %-22s %6s %8s %8s %8s %10s" % ("bin", "nets", "within", "median", "misses", "length"))
    for key in order or sorted(set(keys)):
        chosen = numpy.array([item == key for item in keys])
        if not chosen.any():
            continue
        print("rc_diagnosis:   %-22s %6d %7.1f%% %+7.1f%% %7.1f%% %10.3f"
              % (key, chosen.sum(), 100.0 * numpy.mean(numpy.abs(errors[chosen]) <= 0.10), 100.0 * numpy.median(errors[chosen]),
                 100.0 * numpy.sum(numpy.abs(errors[chosen]) > 0.10) / misses, numpy.median(ratios[chosen])))


# Name the bin of a value from a list of upper edges
def bin_of(value, edges, unit=""):
    low = None
    for edge in edges:
        if value < edge:
            return ("%g%s to %g%s" % (low, unit, edge, unit)) if low is not None else ("under %g%s" % (edge, unit))
        low = edge
    return "%g%s and over" % (low, unit)


# Read the resistance of each via in a values file, in ohms
def read_via_rc(path):
    with open(path) as script:
        return {cut: float(value) * 1e3 for cut, value in re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", script.read())}


# Read the resistance per micrometre at the narrowest width of each metal in OpenRCX rules, in ohms
def read_rule_resistance(path):
    values = {}
    metal = None
    with open(path) as rules:
        for line in rules:
            words = line.split()
            if words[:1] == ["Metal"] and words[2:4] == ["RESOVER", "0"]:
                metal = int(words[1])
            elif metal is not None and words[:1] == ["DIST"]:
                continue
            elif metal is not None:
                values[RULE_LAYERS[metal - 1]] = float(words[3]) * 1e3
                metal = None
    return values


# Print the share of nets within 10% of extraction, the median error and the spread
def print_resistance(name, estimate, extracted):
    error = estimate / extracted - 1.0
    print("rc_diagnosis:   %-40s %5.1f%% %+7.1f%% %+7.1f%% %+7.1f%%"
          % (name, 100.0 * numpy.mean(numpy.abs(error) <= 0.10), 100.0 * numpy.median(error),
             100.0 * numpy.percentile(error, 10), 100.0 * numpy.percentile(error, 90)))


# Split the extracted resistance into wires and vias, and compare each net's estimated resistance with extraction
def compare_resistance(folder, nets, long_nets, extracted, estimated, values_path, rules_path, route_rows):
    failures = []
    print("rc_diagnosis: resistance, from the probes in", folder)
    missing = [probe for probe in PROBES if not os.path.exists(os.path.join(folder, "resistance_%s.spef" % probe))]
    if missing:
        return ["no resistance probe for %s in %s" % (", ".join(missing), folder)]
    if not rules_path:
        return ["the extraction rules are unknown, so the kit's resistances are too"]
    rules = read_rule_resistance(rules_path)
    layer_values = {layer: value[1] for layer, value in read_set_rc(values_path).items()}
    via_values = read_via_rc(values_path)
    used = numpy.array([layer_values[probe] if probe in layer_values else via_values[probe] for probe in PROBES])
    kit = numpy.array([rules[layer] for layer in LAYERS])
    print("rc_diagnosis:   kit's rules li1 %.2f, met1 to met4 %s ohm/um" % (rules["li1"], " ".join("%.4f" % value for value in kit)))
    print("rc_diagnosis:   in use met1 to met4 %s ohm/um, vias %s ohm"
          % (" ".join("%.4f" % layer_values[layer] for layer in LAYERS), " ".join("%.3f" % via_values[cut] for cut in CUTS)))

    # Fit extraction against routed length and via count, over every routed net
    routed = [net for net in nets if net in extracted and any(wire[0] in LAYERS for wire in nets[net]["wires"])]
    lengths = numpy.zeros((len(routed), len(LAYERS)))
    wires = numpy.zeros((len(routed), len(LAYERS)))
    for index, net in enumerate(routed):
        for layer, x0, y0, x1, y1 in nets[net]["wires"]:
            if layer in LAYERS:
                lengths[index, LAYERS.index(layer)] += abs(x1 - x0) + abs(y1 - y0)
                wires[index, LAYERS.index(layer)] += 1
    vias = numpy.array([[nets[net]["vias"][cut] for cut in CUTS] for net in routed])
    totals = numpy.array([extracted[net] for net in routed])
    long_rows = lengths.sum(axis=1) > 100.0
    by_length, *_ = numpy.linalg.lstsq(lengths[long_rows], totals[long_rows], rcond=None)
    print("rc_diagnosis:   extraction by routed length alone, nets over 100 um: %s ohm/um"
          % " ".join("%.4f" % value for value in by_length))
    both, *_ = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), totals, rcond=None)
    error = numpy.hstack([lengths, vias]) @ both / totals - 1.0
    print("rc_diagnosis:   extraction by length and via count, %d nets: %s ohm/um, vias %s ohm, median error %.2f%%"
          % (len(routed), " ".join("%.4f" % value for value in both[:4]), " ".join("%.3f" % value for value in both[4:]),
             100.0 * numpy.median(numpy.abs(error))))
    apart, *_ = numpy.linalg.lstsq(numpy.hstack([lengths, wires, vias]), totals, rcond=None)
    error = numpy.hstack([lengths, wires, vias]) @ apart / totals - 1.0
    print("rc_diagnosis:   with a value for each wire's ends: %s ohm/um, %s ohm a wire, vias %s ohm, median error %.3f%%"
          % (" ".join("%.4f" % value for value in apart[:4]), " ".join("%.3f" % value for value in apart[4:8]),
             " ".join("%.3f" % value for value in apart[8:]), 100.0 * numpy.median(numpy.abs(error))))
    offset = numpy.abs(both[:4] / kit - 1.0)
    if offset.max() > 0.02:
        failures.append("the extracted wire resistance lies %.1f%% from the rules on %s" % (100.0 * offset.max(), LAYERS[numpy.argmax(offset)]))

    # Fit each via's resistance with the kit's wire values, and again on each half of the nets
    remainder = totals - lengths @ kit
    per_via, *_ = numpy.linalg.lstsq(vias, remainder, rcond=None)
    halves = [numpy.linalg.lstsq(vias[start::2], remainder[start::2], rcond=None)[0] for start in (0, 1)]
    print("rc_diagnosis:   vias with the kit's wire values %s ohm, halves %s and %s"
          % tuple(" ".join("%.3f" % value for value in values) for values in [per_via] + halves))
    share = [lengths[long_rows] @ kit, vias[long_rows][:, 0] * per_via[0], vias[long_rows][:, 1:] @ per_via[1:]]
    print("rc_diagnosis:   nets over 100 um, of their summed resistors: %.1f%% wire, %.1f%% mcon, %.1f%% other vias"
          % tuple(100.0 * part.sum() / totals[long_rows].sum() for part in share))

    # Rebuild the estimate from the probes and the values in use
    probes = {probe: read_spef(os.path.join(folder, "resistance_%s.spef" % probe))[1] for probe in PROBES}
    basis = numpy.array([[probes[probe].get(net, 0.0) / 1e3 for probe in PROBES] for net in long_nets])
    estimate = numpy.array([estimated[net] for net in long_nets])
    rebuilt = basis @ used
    offset = numpy.median(numpy.abs(rebuilt / estimate - 1.0))
    print("rc_diagnosis:   the estimate lies %.2f%% (median) from the values in use times the probes" % (100.0 * offset))
    if offset > 0.01:
        failures.append("the estimate's resistance holds more than the values of %s" % values_path)

    # Compare each long net's resistance with extraction, for several value sets
    target = numpy.array([extracted[net] for net in long_nets])
    wire_rows = basis[:, [PROBES.index(layer) for layer in LAYERS]]
    via_rows = basis[:, [PROBES.index(cut) for cut in CUTS]]
    vias_in_use = numpy.array([via_values[cut] for cut in CUTS])
    other = rebuilt - wire_rows @ numpy.array([layer_values[layer] for layer in LAYERS]) - via_rows @ vias_in_use
    share_values = share_fit(numpy.hstack([wire_rows, via_rows]), target - other)
    print("rc_diagnosis:   estimated resistance of %d nets over 100 um against extraction" % len(long_nets))
    print("rc_diagnosis:   %-40s %6s %8s %8s %8s" % ("values", "within", "median", "10%", "90%"))
    print_resistance("estimate as written", estimate, target)
    print_resistance("kit's wires, vias in use", other + wire_rows @ kit + via_rows @ vias_in_use, target)
    print_resistance("kit's wires, fitted vias", other + wire_rows @ kit + via_rows @ per_via, target)
    print_resistance("length-alone fit, vias in use", other + wire_rows @ by_length + via_rows @ vias_in_use, target)
    print_resistance("fitted to this estimate for the share", other + wire_rows @ share_values[:4] + via_rows @ share_values[4:], target)
    print("rc_diagnosis:   fitted to this estimate for the share: %s ohm/um, vias %s ohm"
          % (" ".join("%.4f" % value for value in share_values[:4]), " ".join("%.3f" % value for value in share_values[4:])))

    # Find where the estimate parts from extraction, by length and by layer
    routed_index = {net: index for index, net in enumerate(routed)}
    routed_rows = numpy.array([lengths[routed_index[net]] for net in long_nets])
    ratios = wire_rows.sum(axis=1) / routed_rows.sum(axis=1)
    print("rc_diagnosis:   estimated resistive length over routed length, median %.3f, 10%% %.3f, 90%% %.3f"
          % (numpy.median(ratios), numpy.percentile(ratios, 10), numpy.percentile(ratios, 90)))
    print("rc_diagnosis:   global-route length of the capacitance probes over resistive length, median %.3f"
          % numpy.median(route_rows.sum(axis=1) / wire_rows.sum(axis=1)))
    thin = wire_rows[:, :2].sum(axis=1) / wire_rows.sum(axis=1) - routed_rows[:, :2].sum(axis=1) / routed_rows.sum(axis=1)
    print("rc_diagnosis:   share on met1 and met2, estimated less routed, 10%% %+.1f, median %+.1f, 90%% %+.1f points"
          % tuple(100.0 * numpy.percentile(thin, [10, 50, 90])))
    for index, layer in enumerate(LAYERS):
        print("rc_diagnosis:     %-5s estimate %8.1f mm, routed %8.1f mm, %-5s estimate %7d, routed %7d"
              % (layer, wire_rows[:, index].sum() / 1e3, routed_rows[:, index].sum() / 1e3, CUTS[index],
                 via_rows[:, index].sum(), sum(nets[net]["vias"][CUTS[index]] for net in long_nets)))
    print_resistance("kit's values, estimate on routed layers", other + via_rows @ per_via + (ratios[:, None] * routed_rows) @ kit, target)
    print_resistance("kit's values, routed lengths", other + via_rows @ per_via + routed_rows @ kit, target)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="estimate.spef and length_LAYER.spef are in this folder")
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros, for the regions")
    parser.add_argument("--values", required=True, help="per-layer values of the estimates")
    parser.add_argument("--without-fill", help="extraction of the same DEF without its metal fill")
    parser.add_argument("--extract-log", help="log of the extraction, for its rules file")
    parser.add_argument("--guides", help="route guides of the global route, in database units of 1 nm")
    parser.add_argument("--tile", type=float, help="tile edge in um for the track use, by default the gcell")
    parser.add_argument("--resistance", help="compare resistance too, with resistance_LAYER.spef of rc_estimate.tcl in this folder")
    args = parser.parse_args()

    # Read both sets of parasitics, the routed wires and the estimate's lengths
    print("rc_diagnosis: reading", args.def_file)
    nets, components, pitches, gcell = read_def(args.def_file)
    print("rc_diagnosis: reading", args.estimate)
    estimated_cap, estimated_res = read_spef(os.path.join(args.estimate, "estimate.spef"))
    route_lengths = read_route_lengths(args.estimate, LAYERS)
    print("rc_diagnosis: reading", args.extracted)
    extracted_cap, extracted_res = read_spef(args.extracted)
    routed = {net: collections.Counter() for net in nets}
    for net, data in nets.items():
        for layer, x0, y0, x1, y1 in data["wires"]:
            routed[net][layer] += abs(x1 - x0) + abs(y1 - y0)
    long_nets = sorted(net for net in nets if sum(routed[net][layer] for layer in LAYERS) > 100.0
                       and net in estimated_cap and net in extracted_cap and extracted_cap[net] > 0)
    if not long_nets:
        raise SystemExit("rc_diagnosis: no net over 100 um is in both sets of parasitics")
    extracted_ff = numpy.array([extracted_cap[net] * 1e15 for net in long_nets])
    errors = numpy.array([estimated_cap[net] / extracted_cap[net] - 1.0 for net in long_nets])
    routed_rows = numpy.array([[routed[net][layer] for layer in LAYERS] for net in long_nets])
    route_rows = numpy.array([[route_lengths[net].get(layer, 0.0) for layer in LAYERS] for net in long_nets])
    ratios = route_rows.sum(axis=1) / routed_rows.sum(axis=1)
    print("rc_diagnosis: %d nets over 100 um, %.1f%% within 10%% of extraction" % (len(long_nets), 100.0 * numpy.mean(numpy.abs(errors) <= 0.10)))
    failures = []

    # Check that both sides hold wire capacitance alone, ground and coupling
    for name, path in (("estimate", os.path.join(args.estimate, "estimate.spef")), ("extraction", args.extracted)):
        totals, sums, header = read_cap_sums(path)
        differ = sum(1 for net in totals if abs(totals[net] - sums[net]) > 1e-3 * max(totals[net], 1e-18))
        print("rc_diagnosis: %s by %s, %s, %d of %d totals differ from the sum of their ground and coupling entries"
              % (name, header.get("*PROGRAM", "?"), header.get("*DESIGN_FLOW", "?"), differ, len(totals)))
        if differ or "PIN_CAP NONE" not in header.get("*DESIGN_FLOW", ""):
            failures.append("the %s totals are not wire capacitance alone" % name)
    values = read_set_rc(args.values)
    rebuilt = route_rows @ numpy.array([values[layer][0] * 1e15 for layer in LAYERS])
    estimated_ff = numpy.array([estimated_cap[net] * 1e15 for net in long_nets])
    offset = numpy.median(numpy.abs(estimated_ff / rebuilt - 1.0))
    print("rc_diagnosis: the estimate lies %.2f%% (median) from the per-layer values times the global-route lengths" % (100.0 * offset))
    if offset > 0.01:
        failures.append("the estimate holds more than the per-layer values of %s" % args.values)

    # Check the corner and the metal fill of the extraction
    rules = []
    if args.extract_log:
        with open(args.extract_log) as log:
            rules = re.findall(r"Reading extraction model file (\S+)", log.read())
        print("rc_diagnosis: extraction rules", rules[0] if rules else "not found")
        if not rules or not rules[0].endswith("max.calibre"):
            failures.append("the extraction is not at the slow corner's maximum rules")
    if args.without_fill:
        unfilled, _ = read_spef(args.without_fill)
        change = numpy.array([extracted_cap[net] / unfilled[net] - 1.0 for net in long_nets if net in unfilled])
        print("rc_diagnosis: fill changes %.1f%% of the long nets, by %+.3f%% at the median and %.3f%% at most"
              % (100.0 * numpy.mean(numpy.abs(change) > 1e-9), 100.0 * numpy.median(change), 100.0 * numpy.max(numpy.abs(change))))
        if len(change) < len(long_nets):
            failures.append("%d long nets are missing from %s" % (len(long_nets) - len(change), args.without_fill))

    # Compare the estimate's lengths and the guides with the routed lengths, in total and layer by layer
    print("rc_diagnosis: estimated length over routed length, median %.3f, 10%% %.3f, 90%% %.3f, %.1f%% of nets within 10%%"
          % (numpy.median(ratios), numpy.percentile(ratios, 10), numpy.percentile(ratios, 90), 100.0 * numpy.mean(numpy.abs(ratios - 1.0) <= 0.10)))
    overlap = numpy.minimum(route_rows, routed_rows).sum(axis=1) / routed_rows.sum(axis=1)
    print("rc_diagnosis: share of routed length on the layer of the estimate, median %.2f, 10%% %.2f"
          % (numpy.median(overlap), numpy.percentile(overlap, 10)))
    for index, layer in enumerate(LAYERS):
        print("rc_diagnosis:   %-5s estimate %8.1f mm, routed %8.1f mm" % (layer, route_rows[:, index].sum() / 1e3, routed_rows[:, index].sum() / 1e3))
    if args.guides:
        guides = read_guides(args.guides, gcell)
        guide_rows = numpy.array([[guides[net].get(layer, 0.0) for layer in LAYERS] for net in long_nets])
        guide_ratios = guide_rows.sum(axis=1) / routed_rows.sum(axis=1)
        print("rc_diagnosis: guide length over routed length, median %.3f, 10%% %.3f, 90%% %.3f, %.1f%% of nets within 10%%"
              % (numpy.median(guide_ratios), numpy.percentile(guide_ratios, 10), numpy.percentile(guide_ratios, 90),
                 100.0 * numpy.mean(numpy.abs(guide_ratios - 1.0) <= 0.10)))

    # Fit per-layer capacitance against each set of lengths, by least squares and for the share
    print("rc_diagnosis: share within 10% with per-layer values fitted to this layout")
    for name, rows in (("estimated lengths", route_rows), ("routed lengths", routed_rows)):
        squares, *_ = numpy.linalg.lstsq(rows, extracted_ff, rcond=None)
        weighted = share_fit(rows, extracted_ff)
        print("rc_diagnosis:   %-22s %5.1f%% by least squares, %5.1f%% fitted for the share"
              % (name, within(rows, squares, extracted_ff), within(rows, weighted, extracted_ff)))

    # Measure the track use around each net's wires on their own layer
    tile = args.tile or gcell
    use = track_use(nets, pitches, tile)
    density = numpy.zeros(len(long_nets))
    crowded_rows = numpy.zeros((len(long_nets), len(LAYERS)))
    for index, net in enumerate(long_nets):
        for layer, x0, y0, x1, y1 in nets[net]["wires"]:
            if layer in LAYERS:
                for column, row, length in pieces(x0, y0, x1, y1, tile):
                    crowded_rows[index, LAYERS.index(layer)] += length * use[layer][(column, row)]
        density[index] = crowded_rows[index].sum() / routed_rows[index].sum()
    rows = numpy.hstack([routed_rows, crowded_rows])
    print("rc_diagnosis:   %-22s %5.1f%% fitted for the share, with a second value per layer for track use"
          % ("routed lengths", within(rows, share_fit(rows, extracted_ff), extracted_ff)))

    # Bin the error of the estimates
    regions = Regions(components, read_blocks(args.lef))
    region_keys = []
    for net in long_nets:
        share = collections.Counter()
        for layer, x0, y0, x1, y1 in nets[net]["wires"]:
            share[regions.name((x0 + x1) / 2, (y0 + y1) / 2)] += abs(x1 - x0) + abs(y1 - y0)
        region_keys.append(share.most_common(1)[0][0])
    total = routed_rows.sum(axis=1)
    print_bins("routed length", [bin_of(value, [150, 250, 500], " um") for value in total], errors, ratios,
               ["under 150 um", "150 um to 250 um", "250 um to 500 um", "500 um and over"])
    print_bins("fanout", [bin_of(nets[net]["pins"] - 1, [2, 4, 10]) for net in long_nets], errors, ratios,
               ["under 2", "2 to 4", "4 to 10", "10 and over"])
    layer_keys = [LAYERS[numpy.argmax(row)] + " over 60%" if row.max() > 0.6 * row.sum() else "mixed" for row in routed_rows]
    print_bins("layer share", layer_keys, errors, ratios)
    print_bins("kind", ["clock" if nets[net]["clock"] else "signal" for net in long_nets], errors, ratios)
    print_bins("region", region_keys, errors, ratios, ["central band", "middle column", "macro channels", "beside macro pins"])
    print_bins("track use on own layer", [bin_of(value, [0.25, 0.35, 0.45, 0.55]) for value in density], errors, ratios,
               ["under 0.25", "0.25 to 0.35", "0.35 to 0.45", "0.45 to 0.55", "0.55 and over"])
    print("rc_diagnosis: central band y %.1f to %.1f um, middle column x %.1f to %.1f um, tiles of %.1f um"
          % (regions.band + regions.column + (tile,)))

    if args.resistance:
        failures += compare_resistance(args.resistance, nets, long_nets, extracted_res, estimated_res, args.values,
                                       rules[0] if rules else None, route_rows)

    if failures:
        raise SystemExit("rc_diagnosis: FAIL, " + "; ".join(failures))
    print("rc_diagnosis: the comparison holds wire capacitance alone on both sides")


if __name__ == "__main__":
    main()
