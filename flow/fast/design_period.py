#!/usr/bin/env python3
"""Design file of release 4.0: a patched copy's design file with the main clock at 10.0 ns."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file of the patched copy, rewritten in place")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, required=True, help="period in ns")
    parser.add_argument("--config", required=True, help="flow settings of the release")
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode")
    args = parser.parse_args()

    with open(args.design) as design_file:
        design = json.load(design_file)

    # Set the clock's period and target, and stop on a clock that the file lacks
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        print(f"design_period: {args.design} has {len(clocks)} clocks named {args.clock}")
        return 1
    old = clocks[0]["period_ns"]
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"] = {"config": args.config, "sdc": [args.sdc]}

    with open(args.design, "w") as design_file:
        json.dump(design, design_file, indent=2)
        design_file.write("\n")
    print(f"design_period: {args.design}: {args.clock} at {args.period} ns (was {old} ns), flow {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
