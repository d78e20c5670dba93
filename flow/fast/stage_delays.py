#!/usr/bin/env python3
"""Stage delays of a placed database, by unit and register group, from the reports of flow/fast/stage_delays.tcl."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUDGET_NS = 8.0
RECURRENCES = {"u_qr_core": "bulge chase (QR core)", "u_householder_engine": "Householder loop",
               "u_rotation_pipeline": "rotation pipeline"}


class ReportError(Exception):
    pass


def group_name(pin):
    """Register group of a pin or port: the cell name without bit indices or the register suffix."""
    name = pin.split("/")[0] if "/" in pin else pin
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\\?\[\d+\\?\]", "", name)
    return name


def unit_name(pin):
    name = group_name(pin)
    return name.split(".")[0] if name.startswith("u_") else "port " + re.sub(r"_.*", "_", name)


def parse(path):
    """Paths of a full report: start, end, launch clock arrival, first arc, arrival, setup and slack."""
    text = path.read_text()
    if "Startpoint:" not in text:
        raise ReportError(f"{path} holds no path")
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        if end_line is None:
            raise ReportError(f"{path}: a path without an endpoint after {start}")
        end = end_line.split()[1]
        check = "recovery" if "recovery check" in block else "setup"
        timed = [line for line in lines if re.match(r"^\s+(-?[0-9.]+\s+)+[v^] ", line)]
        arrival = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if arrival is None or slack is None or not timed:
            raise ReportError(f"{path}: unparsed path from {start} to {end}")
        # The launch is the first timed point, and the first arc after it is the clock to output of a register
        first = [float(value) for value in re.findall(r"-?[0-9]+\.[0-9]+", timed[0].split("^")[0].split("v ")[0])]
        launch = first[-1]
        first_arc = 0.0
        if len(timed) > 1 and ("/CLK" in timed[0] or "/clk" in timed[0]):
            second = [float(value) for value in re.findall(r"-?[0-9]+\.[0-9]+", re.split(r" [v^] ", timed[1])[0])]
            first_arc = second[-1] - launch
        setup = re.search(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|recovery) time", block, re.M)
        levels = len(timed) - 2
        paths.append({"start": start, "end": end, "check": check, "launch": launch, "first_arc": first_arc,
                      "arrival": float(arrival.group(1)), "slack": float(slack.group(1)),
                      "logic": float(arrival.group(1)) - launch - first_arc,
                      "setup": float(setup.group(1)) if setup else 0.0, "levels": levels})
    return paths


def table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. csv-table::", "   :header: " + ", ".join(f'"{h}"' for h in header), ""]
    lines += ["   " + ", ".join(f'"{cell}"' for cell in row) for row in rows]
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="folder of flow/fast/stage_delays.tcl's reports")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText tables to write")
    parser.add_argument("--budget", type=float, default=BUDGET_NS, help="logic and wire budget of a stage in ns")
    arguments = parser.parse_args()

    try:
        clk = parse(arguments.reports / "clk_paths.txt")
        recovery = parse(arguments.reports / "recovery_paths.txt")
        inputs = parse(arguments.reports / "input_paths.txt")
        outputs = parse(arguments.reports / "output_paths.txt")
        reads = parse(arguments.reports / "read_paths.txt")
    except (ReportError, OSError) as error:
        print(f"stage_delays: FAIL: {error}")
        return 1
    print(f"stage_delays: {len(clk)} clk paths, {len(recovery)} recovery, {len(inputs)} input, {len(outputs)} output, "
          f"{len(reads)} memory read paths")
    budget = arguments.budget
    text = ""

    # by unit
    units = defaultdict(list)
    for path in clk:
        units[unit_name(path["end"])].append(path)
    rows = []
    for unit, paths in sorted(units.items(), key=lambda item: min(p["slack"] for p in item[1])):
        rows.append([unit, len(paths), f"{min(p['slack'] for p in paths):.3f}",
                     sum(p["slack"] < 0 for p in paths), f"{max(p['logic'] for p in paths):.3f}",
                     sum(p["logic"] > budget for p in paths)])
    text += table(f"Worst {len(clk)} clk endpoints by unit",
                  ["Unit", "Endpoints", "Worst slack (ns)", "Failing", "Longest logic (ns)", f"Over {budget} ns"], rows)

    # recurrences by register group
    for unit, label in RECURRENCES.items():
        groups = defaultdict(list)
        for path in units.get(unit, []):
            groups[group_name(path["end"])].append(path)
        rows = []
        for group, paths in sorted(groups.items(), key=lambda item: -max(p["logic"] for p in item[1]))[:25]:
            worst = max(paths, key=lambda p: p["logic"])
            rows.append([group.removeprefix(unit + "."), group_name(worst["start"]), len(paths),
                         f"{worst['logic']:.3f}", f"{min(p['slack'] for p in paths):.3f}", worst["levels"]])
        text += table(f"{label}: register groups by longest logic",
                      ["Endpoint group", "Start group", "Endpoints", "Logic and wire (ns)", "Worst slack (ns)",
                       "Arcs"], rows)
        print(f"stage_delays: {label}: {len(groups)} register groups among the worst endpoints, longest logic "
              f"{max((p['logic'] for p in units.get(unit, [])), default=0.0):.3f} ns")

    # memory reads
    groups = defaultdict(list)
    for path in reads:
        groups[group_name(path["start"])].append(path)
    rows = []
    for group, paths in sorted(groups.items()):
        worst = min(paths, key=lambda p: p["slack"])
        rows.append([group, group_name(worst["end"]), f"{worst['arrival'] - worst['launch']:.3f}",
                     f"{worst['slack']:.3f}"])
    text += table("Memory read capture", ["Memory", "Worst endpoint group", "Read path (ns)", "Slack (ns)"], rows)

    # ports
    rows = []
    for kind, paths, key in (("input", inputs, "start"), ("output", outputs, "end")):
        groups = defaultdict(list)
        for path in paths:
            groups[group_name(path[key])].append(path)
        for group, members in sorted(groups.items()):
            worst = min(members, key=lambda p: p["slack"])
            rows.append([kind, group, f"{worst['arrival'] - worst['launch']:.3f}", f"{worst['slack']:.3f}"])
    text += table("Port paths", ["Direction", "Port", "Path in the block (ns)", "Slack (ns)"], rows)

    # reset recovery
    worst = min(recovery, key=lambda p: p["slack"])
    rows = [[group_name(worst["start"]), group_name(worst["end"]), f"{worst['arrival'] - worst['launch']:.3f}",
             worst["levels"], f"{worst['slack']:.3f}"]]
    text += table("Worst recovery path", ["Start", "End", "Path (ns)", "Arcs", "Slack (ns)"], rows)
    print(f"stage_delays: worst recovery path {worst['arrival'] - worst['launch']:.3f} ns over {worst['levels']} arcs, "
          f"slack {worst['slack']:.3f} ns")

    arguments.out.write_text(text)
    print(f"stage_delays: wrote {arguments.out}")
    failing = sum(p["slack"] < 0 for p in clk + recovery + inputs + outputs + reads)
    print(f"stage_delays: {failing} failing paths, {sum(p['logic'] > budget for p in clk)} clk paths over {budget} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
