# RC correlation of pre-route estimates

import argparse
import collections
import csv
import os
import re

import numpy

# Units of SPEF headers
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


# Drop the escapes that DEF and SPEF put before brackets
def plain(name):
    return name.replace("\\", "")


# Read each net's total capacitance and the sum of its resistors
def read_spef(path):
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    cap_unit = res_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and net is None and len(words) == 2:
                names[key] = plain(words[1])
            elif key == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                capacitance[net] = float(words[2]) * cap_unit
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None and len(words) == 4:
                resistance[net] += float(words[3]) * res_unit
    return capacitance, resistance


# Sum each net's routed length on each layer
def read_def_lengths(path):
    lengths = collections.defaultdict(collections.Counter)
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    units = 1000.0
    inside = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    net = plain(words[1])
                for keyword in ("ROUTED", "NEW"):
                    if keyword not in words or "RECT" in words or "VIRTUAL" in words:
                        continue
                    layer = words[words.index(keyword) + 1]
                    x = y = None
                    for match in point.finditer(line):
                        next_x = x if match.group(1) == "*" else float(match.group(1))
                        next_y = y if match.group(2) == "*" else float(match.group(2))
                        if x is not None:
                            lengths[net][layer] += (abs(next_x - x) + abs(next_y - y)) / units
                        x, y = next_x, next_y
    return lengths


# Read the per-layer values that the flow's estimates use
def read_set_rc(path):
    values = {}
    pattern = re.compile(r"set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)")
    with open(path) as script:
        for match in pattern.finditer(script.read()):
            values[match.group(1)] = (float(match.group(2)) * 1e-12, float(match.group(3)) * 1e3)
    return values


# Fit a value per unit length on each layer, by least squares or for the share within 10%
def fit(lengths, nets, values, layers, method="squares"):
    rows = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] for net in nets])
    targets = numpy.array([values[net] for net in nets])
    if method == "share":
        return dict(zip(layers, share_fit(rows, targets)))
    solution, *_ = numpy.linalg.lstsq(rows, targets, rcond=None)
    return dict(zip(layers, solution))


# Fit relative errors with weights that fall to zero beyond a reach, so that nets far off do not pull the values
def share_fit(rows, targets, reach=0.2, rounds=30):
    scaled = numpy.asarray(rows, dtype=float) / numpy.asarray(targets, dtype=float)[:, None]
    solution, *_ = numpy.linalg.lstsq(scaled, numpy.ones(len(scaled)), rcond=None)
    for _ in range(rounds):
        error = scaled @ solution - 1.0
        weight = numpy.sqrt(numpy.where(numpy.abs(error) < reach, (1.0 - (error / reach) ** 2) ** 2, 0.0))
        solution, *_ = numpy.linalg.lstsq(scaled * weight[:, None], weight, rcond=None)
    return solution


# Read each net's global-route length on each layer, from the estimates made with 1 fF/um on that layer alone
def read_route_lengths(folder, layers):
    lengths = collections.defaultdict(collections.Counter)
    for layer in layers:
        capacitance, _ = read_spef(os.path.join(folder, "length_%s.spef" % layer))
        for net, value in capacitance.items():
            lengths[net][layer] = value * 1e15
    return lengths


# Share of nets whose estimate from per-layer values lies within 10% of extraction
def share_within(nets, lengths, values, extracted):
    within = 0
    for net in nets:
        estimate = sum(lengths[net].get(layer, 0.0) * value for layer, value in values.items())
        if abs(estimate / extracted[net] - 1.0) <= 0.10:
            within += 1
    return 100.0 * within / len(nets)


# Write the per-layer values for the flow, with the fitted capacitance and the platform's resistance
def write_values(path, set_rc, fitted, run, method):
    with open(set_rc) as script:
        text = script.read()
    how = {"squares": "by least squares", "share": "for the most nets within 10%"}[method]
    lines = ["# Per-layer parasitics of the pre-route estimates",
             "# Generated by flow/rc_correlation.py from run %s: each metal's capacitance is fitted %s" % (run, how),
             "# to OpenRCX extraction of the routed block against each net's global-route length; resistances and vias",
             "# are the platform's.", ""]
    for match in re.finditer(r"set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", text):
        layer, capacitance, resistance = match.groups()
        if layer in fitted:
            capacitance = "%.5e" % (fitted[layer] * 1e-3)
        lines.append("set_layer_rc -layer %s -capacitance %s -resistance %s" % (layer, capacitance, resistance))
    lines += [line for line in text.splitlines() if line.startswith("set_layer_rc -via") or line.startswith("set_wire_rc")]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("rc_correlation: wrote", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="estimate.spef and length_LAYER.spef are in this folder")
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--values", required=True, help="per-layer values of the estimates")
    parser.add_argument("--set-rc", required=True, help="the platform's per-layer values")
    parser.add_argument("--table", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--write-values", help="write fitted values here for the flow")
    parser.add_argument("--fit", choices=["squares", "share"], default="share",
                        help="fit capacitance by least squares or for the share of nets within 10%%")
    args = parser.parse_args()
    layers = ["met1", "met2", "met3", "met4"]

    # Read both sets of parasitics and the routed and global-route lengths
    print("rc_correlation: reading", args.estimate)
    estimated_cap, _ = read_spef(os.path.join(args.estimate, "estimate.spef"))
    route_lengths = read_route_lengths(args.estimate, layers)
    print("rc_correlation: reading", args.extracted)
    extracted_cap, extracted_res = read_spef(args.extracted)
    print("rc_correlation: reading", args.def_file)
    lengths = read_def_lengths(args.def_file)

    # Compare the wire capacitance of every net over 100 um of routed length
    long_nets = sorted(net for net in lengths if sum(lengths[net].values()) > 100.0
                       and net in estimated_cap and net in extracted_cap and extracted_cap[net] > 0)
    if not long_nets:
        raise SystemExit("rc_correlation: no net over 100 um is in both sets of parasitics")
    missing = [net for net in long_nets if net not in route_lengths]
    if missing:
        raise SystemExit("rc_correlation: %d long nets have no global-route length, such as %s" % (len(missing), missing[0]))
    errors = [estimated_cap[net] / extracted_cap[net] - 1.0 for net in long_nets]
    within = sum(1 for error in errors if abs(error) <= 0.10)
    print("rc_correlation: %d nets over 100 um, %.1f%% within 10%% of extraction, median error %+.1f%%, with %s"
          % (len(long_nets), 100.0 * within / len(long_nets), 100.0 * numpy.median(errors), args.values))

    # Compare the delay of the worst setup paths
    delays = []
    with open(args.paths) as table:
        for row in csv.DictReader(table):
            if not row["extracted_ns"] or not row["estimated_ns"]:
                raise SystemExit("rc_correlation: path %s to %s has no delay in one set" % (row["startpoint"], row["endpoint"]))
            delays.append(float(row["estimated_ns"]) / float(row["extracted_ns"]) - 1.0)
    if len(delays) < 100:
        raise SystemExit("rc_correlation: only %d paths were timed, against 100" % len(delays))
    close = sum(1 for error in delays if abs(error) <= 0.05)
    print("rc_correlation: %d worst setup paths, %.1f%% within 5%% of extraction, median error %+.1f%%"
          % (len(delays), 100.0 * close / len(delays), 100.0 * numpy.median(delays)))

    # Fit per-layer capacitance against global-route lengths, and resistance against routed lengths
    flow_values = read_set_rc(args.set_rc)
    used_values = read_set_rc(args.values)
    extracted_ff = {net: extracted_cap[net] * 1e15 for net in long_nets}
    cap_fit = fit(route_lengths, long_nets, extracted_ff, layers, args.fit)
    res_fit = fit(lengths, long_nets, extracted_res, layers)
    fitted_share = share_within(long_nets, route_lengths, cap_fit, extracted_ff)
    used_share = share_within(long_nets, route_lengths, {layer: used_values[layer][0] * 1e15 for layer in layers}, extracted_ff)

    # Fit on every other net and judge on the rest, to see how far the fit carries to nets it did not see
    half = long_nets[0::2]
    rest = long_nets[1::2]
    half_fit = fit(route_lengths, half, extracted_ff, layers, args.fit)
    held_share = share_within(rest, route_lengths, half_fit, extracted_ff)
    print("rc_correlation: from the per-layer lengths, %.1f%% within 10%% with the values used, %.1f%% with values fitted"
          " to all nets, %.1f%% of the other half with values fitted to one half" % (used_share, fitted_share, held_share))

    # Write the table, keeping the rows of other runs
    kept = []
    if os.path.exists(args.table):
        with open(args.table) as table:
            kept = [row for row in csv.reader(table)][1:]
            kept = [row for row in kept if row[0] != args.run]
    header = ["run", "layer", "length_m", "flow_c_ff_per_um", "used_c_ff_per_um", "fitted_c_ff_per_um",
              "flow_r_ohm_per_um", "fitted_r_ohm_per_um", "nets_within_10_pct", "paths_within_5_pct"]
    with open(args.table, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        for row in kept:
            writer.writerow(row if len(row) == len(header) else row[:4] + [""] + row[4:])
        for layer in layers:
            total = sum(lengths[net].get(layer, 0.0) for net in long_nets) * 1e-6
            flow_c, flow_r = flow_values.get(layer, (float("nan"), float("nan")))
            writer.writerow([args.run, layer, "%.3f" % total, "%.4f" % (flow_c * 1e15), "%.4f" % (used_values[layer][0] * 1e15),
                             "%.4f" % cap_fit[layer], "%.4f" % flow_r, "%.4f" % res_fit[layer],
                             "%.1f" % (100.0 * within / len(long_nets)), "%.1f" % (100.0 * close / len(delays))])
            print("rc_correlation: %-5s %7.3f m  C %.4f used %.4f fitted %.4f fF/um  R %.4f fitted %.4f ohm/um"
                  % (layer, total, flow_c * 1e15, used_values[layer][0] * 1e15, cap_fit[layer], flow_r, res_fit[layer]))
    print("rc_correlation: wrote", args.table)
    if args.write_values:
        write_values(args.write_values, args.set_rc, cap_fit, args.run, args.fit)

    # Hold the figures to the targets
    nets_share = 100.0 * within / len(long_nets)
    paths_share = 100.0 * close / len(delays)
    if nets_share < 90.0 or paths_share < 100.0:
        raise SystemExit("rc_correlation: FAIL, %.1f%% of the nets within 10%% against 90%%, %.1f%% of the paths within 5%% against 100%%"
                         % (nets_share, paths_share))
    print("rc_correlation: PASS")


if __name__ == "__main__":
    main()
