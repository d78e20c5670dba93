# Design file of a patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a copy's design file and sources list at the copy")
    parser.add_argument("--source", required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("--out", required=True, help="design file to write")
    args = parser.parse_args()

    # Read the patched design file
    with open(os.path.join(args.source, "design.json")) as design_file:
        design = json.load(design_file)

    def moved(path):
        moved_path = os.path.join(args.source, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f"eco_design: {moved_path} is missing from the copy")
        return moved_path

    # Point every source, bench and data path at the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["spec"] = "doc/specification.rst"
    design["model"] = moved(design["model"])

    # Write the design file and the sources list of the copy
    with open(args.out, "w") as design_file:
        json.dump(design, design_file, indent=2)
        design_file.write("\n")
    sources = os.path.join(args.source, "rtl", "files.f")
    with open(sources) as listing:
        lines = [line.rstrip("\n") for line in listing]
    with open(sources, "w") as listing:
        for line in lines:
            listing.write((os.path.join(args.source, line) if line.startswith("rtl/") else line) + "\n")
    print(f"eco_design: {args.out} names {len(design['files'])} sources and {len(bench['plusargs'])} bench runs in {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
