#!/usr/bin/env python3
# Supply feeds at the strap ends

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Print a sign-off [power] table with a feed at each end of every met5 strap of a DEF")
parser.add_argument("def_file")
parser.add_argument("--inset", type=float, default=0.88, help="distance of a feed inside the strap's west end, um")
parser.add_argument("--east-inset", type=float, default=1.06, help="distance of a feed inside the strap's east end, um")
args = parser.parse_args()

straps = {"VDD": [], "VSS": []}
units = None
net = None
in_special = False
with open(args.def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            stripe = re.search(r"met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if stripe and net in straps:
                x1, y1, x2, y2 = (int(value) for value in stripe.groups())
                if y1 != y2:
                    sys.exit(f"supply_feeds: met5 strap of {net} at x {x1} is not level")
                straps[net].append((y1, min(x1, x2), max(x1, x2)))
if units is None or not straps["VDD"] or not straps["VSS"]:
    sys.exit(f"supply_feeds: no units or no met5 straps of VDD and VSS in {args.def_file}")

print(f"# supply_feeds: {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps in {args.def_file}", file=sys.stderr)
for net in ("VDD", "VSS"):
    feeds = []
    for y, west, east in sorted(straps[net]):
        y_um = y / units
        feeds.append(f'["met5", {west / units + args.inset:.1f}, {y_um:.2f}]')
        feeds.append(f'["met5", {east / units - args.east_inset:.1f}, {y_um:.2f}]')
    lines = [", ".join(feeds[i:i + 4]) for i in range(0, len(feeds), 4)]
    print(f"sources.{net} = [")
    print(",\n".join("  " + line for line in lines))
    print("]")
