#!/usr/bin/env python3
"""Placed cell count of a layout"""

import argparse
import re
import sys

KINDS = [
    ("spare cells", None),
    ("hold delay cells", re.compile(r"__(dlygate|dlymetal|clkdlybuf)\w*$")),
    ("buffers and inverters", re.compile(r"__(buf|bufbuf|inv|clkbuf|clkinv|clkinvlp)_\w*$")),
    ("ties", re.compile(r"__conb_\w*$")),
    ("antenna diodes", re.compile(r"__diode_\w*$")),
    ("clock gates", re.compile(r"__(dlclkp|sdlclkp)_\w*$")),
    ("flops and latches", re.compile(r"__(df|edf|sdf|sedf|dl|dlx)\w*$")),
]
LAYOUT_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd|tap)\w*$")
CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(path):
    counts = {name: 0 for name, _ in KINDS}
    counts["other logic"] = 0
    layout_only = 0
    macros = 0
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = CELL.match(line)
            if not match:
                continue
            name, master = match.groups()
            if not master.startswith("sky130_fd_sc_hd__"):
                macros += 1
                continue
            if LAYOUT_ONLY.search(master):
                layout_only += 1
                continue
            if name.startswith("spare_"):
                counts["spare cells"] += 1
                continue
            for kind, pattern in KINDS[1:]:
                if pattern.search(master):
                    counts[kind] += 1
                    break
            else:
                counts["other logic"] += 1
    if not in_components:
        raise SystemExit(f"cell_count: no COMPONENTS section in {path}")
    return counts, layout_only, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    counts, layout_only, macros = count(args.def_file)
    total = sum(counts.values())
    print(f"cell_count: {args.def_file}")
    for kind, value in counts.items():
        print(f"cell_count: {kind:24s} {value:8,d}")
    print(f"cell_count: {'placed standard cells':24s} {total:8,d}")
    print(f"cell_count: {'macros':24s} {macros:8,d}")
    print(f"cell_count: {'taps, fill and decap':24s} {layout_only:8,d} (not counted)")
    if total == 0:
        print("cell_count: FAIL, no standard cell found")
        sys.exit(1)


if __name__ == "__main__":
    main()
