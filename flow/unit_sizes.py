# Size of each unit

import argparse
import collections
import re

# Flop masters of the kit, by name
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?dfxtp|s?dfrtp|s?dfstp|s?dfbbp|s?dfrbp|s?dfxbp|edfxtp|sdfrtn|dfrtn|dlx|dlrtp|dlrtn)")
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"


# Read each module's own cells, registers, area and submodules
def read_report(path):
    modules = {}
    name = None
    listing = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                name = header.group(1)
                modules[name] = {"cells": 0, "registers": 0, "area": 0.0, "macro_area": 0.0, "macros": 0, "children": collections.Counter()}
                listing = False
                continue
            if name is None or name == "design hierarchy":
                continue
            words = line.split()
            if len(words) == 3 and words[2].startswith("sky130") and words[0].isdigit():
                count, area, master = int(words[0]), float(words[1]), words[2]
                if master.startswith(MACRO):
                    modules[name]["macros"] += count
                    modules[name]["macro_area"] += area
                    continue
                modules[name]["cells"] += count
                modules[name]["area"] += area
                if REGISTER.match(master):
                    modules[name]["registers"] += count
            elif words[1:] == ["-", "submodules"]:
                listing = True
            elif listing and len(words) == 3 and words[1] == "-" and words[0].isdigit():
                modules[name]["children"][words[2].lstrip("\\")] += int(words[0])
            elif not words:
                listing = False
    if "evd" not in modules:
        raise SystemExit("unit_sizes: no evd section in %s" % path)
    return modules


# Add each module's submodules into it
def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    own = modules[name]
    result = {key: own[key] for key in ("cells", "registers", "area", "macro_area", "macros")}
    for child, count in own["children"].items():
        if child not in modules:
            raise SystemExit("unit_sizes: module %s has no section" % child)
        below = totals(modules, child, memo)
        for key in result:
            result[key] += count * below[key]
    memo[name] = result
    return result


# Map each instance of the top to its module
def top_instances(netlist):
    instances = []
    inside = False
    pattern = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\(")
    with open(netlist) as source:
        for line in source:
            if line.startswith("module evd"):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = pattern.match(line)
                if match and not match.group(1).startswith("sky130") and match.group(1) not in ("module", "input", "output", "wire"):
                    instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


# Find flops that take the same data, clock and reset as another
def copies(netlist):
    flops = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\S+)\s+(\S+)\s*\(")
    pin = re.compile(r"\.(\w+)\(([^)]*)\)")
    with open(netlist) as source:
        text = source.read()
    for block in text.split(";"):
        match = pattern.search(block)
        if not match or not REGISTER.match(match.group(1)):
            continue
        pins = dict((name, net.strip()) for name, net in pin.findall(block))
        key = (match.group(1).split("__")[1].rstrip("0123456789").rstrip("_"),) + tuple(pins.get(name, "") for name in ("D", "CLK", "RESET_B", "SET_B", "DE"))
        flops[key].append(match.group(2).lstrip("\\"))
    return [sorted(names) for names in flops.values() if len(names) > 1 and flops]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="cell usage by module, from the synthesis that keeps module borders")
    parser.add_argument("hierarchical", help="netlist of that synthesis")
    parser.add_argument("flat", help="netlist of the flow's synthesis")
    parser.add_argument("--flat-results", required=True, help="results of the flow's synthesis")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", required=True, help="commit of the RTL")
    args = parser.parse_args()

    modules = read_report(args.report)
    memo = {}
    rows = []
    for instance, module in top_instances(args.hierarchical):
        rows.append((instance, module.split("$")[0], totals(modules, module, memo)))
    print("unit_sizes: %d units under evd" % len(rows))
    top = totals(modules, "evd", memo)
    glue = modules["evd"]
    flat = dict(line.split(None, 1) for line in open(args.flat_results) if line[:1].isalpha() and " " in line)
    # The flow's synthesis counts the macros as cells
    if int(flat["cells"]) != top["cells"] + top["macros"] or int(flat["registers"]) != top["registers"]:
        raise SystemExit("unit_sizes: units sum to %d cells and %d registers, the flow's synthesis has %s and %s"
                         % (top["cells"], top["registers"], flat["cells"].strip(), flat["registers"].strip()))

    # Write the table
    lines = [
        ".. Generated by make unit-sizes (flow/unit_sizes.py) from the synthesis of commit %s; do not edit." % args.source,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Unit",
        "     - Cells",
        "     - Registers",
        "     - Cell area (um2)",
    ]
    for instance, module, size in sorted(rows, key=lambda row: -row[2]["cells"]):
        lines += ["   * - ``%s``" % instance, "     - %s" % module, "     - %s" % format(size["cells"], ","),
                  "     - %s" % format(size["registers"], ","), "     - %s" % format(round(size["area"]), ",")]
    lines += ["   * - top level", "     - evd", "     - %s" % format(glue["cells"], ","), "     - %s" % format(glue["registers"], ","),
              "     - %s" % format(round(glue["area"]), ",")]
    lines += ["   * - **total**", "     -", "     - **%s**" % format(top["cells"], ","), "     - **%s**" % format(top["registers"], ","),
              "     - **%s**" % format(round(top["area"]), ",")]
    lines += ["", "The %d macros add %s um2 and are not counted above." % (top["macros"], format(round(top["macro_area"]), ",")), ""]

    # List registers that only copy another
    groups = copies(args.flat)
    print("unit_sizes: %d groups of registers share data, clock and reset" % len(groups))
    if groups:
        lines += ["Registers that take the same data, clock and reset as another, and so hold a copy of it:", ""]
        for names in groups:
            lines.append("* " + ", ".join("``%s``" % name for name in names))
    else:
        lines.append("No register takes the same data, clock and reset as another, so none holds only a copy of another.")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("unit_sizes: wrote %s" % args.output)


if __name__ == "__main__":
    main()
