# Abstract against a released abstract, pin for pin

import argparse
import re
import sys


# Read a LEF macro into its size, pins and obstructions, leaving out the antenna figures
def read_abstract(path):
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    antenna_lines = 0
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0].startswith("ANTENNA"):
                antenna_lines += 1
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise SystemExit(f"abstract_pins: {path}:{number}: pin {pin} appears twice")
                pins[pin] = []
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif pin is not None:
                pins[pin].append(" ".join(words))
            elif in_obstruction:
                obstructions.append(" ".join(words))
    if size is None or not pins:
        raise SystemExit(f"abstract_pins: {path} has no SIZE or no PIN")
    return size, pins, obstructions, antenna_lines


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract with a released one, pin for pin")
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--abstract", required=True, help="the abstract to check")
    args = parser.parse_args()

    released = read_abstract(args.released)
    candidate = read_abstract(args.abstract)
    print(f"abstract_pins: {args.released}: {len(released[1])} pins, {len(released[2])} obstruction lines, {released[3]} antenna lines left out")
    print(f"abstract_pins: {args.abstract}: {len(candidate[1])} pins, {len(candidate[2])} obstruction lines, {candidate[3]} antenna lines left out")

    # Compare size, pin names, each pin's direction, use, ports and shapes, and the obstructions
    faults = []
    if released[0] != candidate[0]:
        faults.append(f"size {candidate[0]}, released {released[0]}")
    for name in sorted(set(released[1]) | set(candidate[1])):
        if name not in candidate[1]:
            faults.append(f"pin {name} is missing")
        elif name not in released[1]:
            faults.append(f"pin {name} is not in the released abstract")
        elif released[1][name] != candidate[1][name]:
            changed = [line for line in candidate[1][name] if line not in released[1][name]]
            faults.append(f"pin {name} differs: {changed[0] if changed else 'lines in another order'}")
    if released[2] != candidate[2]:
        faults.append("the obstructions differ")

    for fault in faults[:20]:
        print(f"abstract_pins: FAIL {fault}")
    if faults:
        print(f"abstract_pins: FAIL, {len(faults)} differences")
        return 1
    print(f"abstract_pins: PASS, size, {len(candidate[1])} pins and obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
