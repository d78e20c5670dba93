#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np

GCELL = 6.9
LAYER_DIRECTION = {"met1": "H", "met2": "V", "met3": "H", "met4": "V"}
LAYER_COLOURS = {"met1": (230, 30, 30), "met2": (255, 150, 0), "met3": (200, 0, 200), "met4": (0, 170, 220)}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path, sizes):
    layout = {"macros": [], "regions": [], "blockages": [], "cells": []}
    section = None
    units = 1000.0
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif words[0] in ("REGIONS", "COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                break
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line.split(None, 2)[2])]
                layout["regions"].append((words[1], numbers[:4]))
            elif section == "BLOCKAGES" and "RECT" in words:
                numbers = [float(n) / units for n in re.findall(r"-?\d+(?:\.\d+)?", line.split("RECT")[1])]
                layout["blockages"].append(numbers[:4])
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match or words[2] not in sizes:
                    continue
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
                if height > 20:
                    layout["macros"].append((words[1], box))
                else:
                    layout["cells"].append(box)
    return layout


def read_report(path):
    edges = []
    with open(path) as report:
        text = report.read()
    for block in text.split("violation type:")[1:]:
        direction = "H" if block.strip().startswith("Horizontal") else "V"
        nets = re.findall(r"net:(\S+)", block)
        numbers = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not numbers or not box:
            continue
        capacity, usage, overflow = map(int, numbers.groups())
        edges.append({
            "direction": direction, "nets": nets, "capacity": capacity, "usage": usage,
            "overflow": overflow, "box": tuple(map(float, box.groups())),
        })
    return edges


def read_segments(path, units=1000.0):
    # Count the nets over each gcell edge, per layer
    usage = collections.Counter()
    net = None
    with open(path) as segments:
        for line in segments:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
                continue
            if len(words) != 6 or words[2] != words[5] or words[2] not in LAYER_DIRECTION:
                continue
            layer = words[2]
            x1, y1, x2, y2 = (int(words[0]) / units, int(words[1]) / units, int(words[3]) / units, int(words[4]) / units)
            column1, column2 = sorted((int(x1 // GCELL), int(x2 // GCELL)))
            row1, row2 = sorted((int(y1 // GCELL), int(y2 // GCELL)))
            if LAYER_DIRECTION[layer] == "H" and row1 == row2:
                for column in range(column1, column2):
                    usage[(layer, column, row1)] += 1
            elif LAYER_DIRECTION[layer] == "V" and column1 == column2:
                for row in range(row1, row2):
                    usage[(layer, column1, row)] += 1
    return usage


def edge_layer(edge, usage):
    # Take the layer whose count of nets across the gcell's edges comes closest to the reported usage
    column = int((edge["box"][0] + 0.01) // GCELL)
    row = int((edge["box"][1] + 0.01) // GCELL)
    best = None
    for layer, direction in LAYER_DIRECTION.items():
        if direction != edge["direction"]:
            continue
        neighbours = [(column - 1, row), (column, row)] if direction == "H" else [(column, row - 1), (column, row)]
        for place in neighbours:
            miss = abs(usage.get((layer,) + place, 0) - edge["usage"])
            if best is None or miss < best[0]:
                best = (miss, layer)
    return best[1]


class Floorplan:
    def __init__(self, layout, corner_reach, pin_reach):
        self.layout = layout
        self.corner_reach = corner_reach
        self.pin_reach = pin_reach
        macros = [box for _, box in layout["macros"]]
        self.south = [box for box in macros if box[1] < (layout["die"][3] / 2)]
        self.north = [box for box in macros if box[1] >= (layout["die"][3] / 2)]
        self.south_top = max(box[3] for box in self.south)
        self.north_bottom = min(box[1] for box in self.north)
        self.south_bottom = min(box[1] for box in self.south)
        self.north_top = max(box[3] for box in self.north)
        lefts = sorted({box[0] for box in macros})
        rights = sorted({box[2] for box in macros})
        half = len(lefts) // 2
        self.middle = (rights[half - 1], lefts[half])
        self.inner_corners = [(self.middle[0], self.south_top), (self.middle[1], self.south_top),
                              (self.middle[0], self.north_bottom), (self.middle[1], self.north_bottom)]

    def region(self, x, y):
        for _, box in self.layout["regions"]:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "feed-through column"
        for box in (box for _, box in self.layout["macros"]):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "over a macro"
        for corner_x, corner_y in self.inner_corners:
            if abs(x - corner_x) <= self.corner_reach and abs(y - corner_y) <= self.corner_reach:
                return "inner corner of a macro row"
        in_band = self.south_top < y < self.north_bottom
        in_middle = self.middle[0] < x < self.middle[1]
        if in_band:
            near_row = y - self.south_top <= self.pin_reach or self.north_bottom - y <= self.pin_reach
            over_macro_column = any(box[0] <= x <= box[2] for box in self.south + self.north)
            if near_row and over_macro_column:
                return "beside a read port"
            return "central band"
        if in_middle:
            return "middle column"
        if y < self.south_bottom or y > self.north_top:
            return "channel to the core edge"
        return "channel beside a macro"


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(layout, edges, path, width):
    die_width, die_height = layout["die"][2], layout["die"][3]
    scale = width / die_width
    height = int(round(die_height * scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixels(box):
        left = int(box[0] * scale)
        right = max(left + 1, int(round(box[2] * scale)))
        bottom = height - int(round(box[3] * scale))
        top = max(bottom + 1, height - int(box[1] * scale))
        return max(bottom, 0), min(top, height), max(left, 0), min(right, width)

    # Shade the cell density in bins of two gcells
    bin_size = 2 * GCELL
    columns = int(np.ceil(die_width / bin_size))
    rows = int(np.ceil(die_height / bin_size))
    cells = np.array(layout["cells"])
    column = np.minimum(((cells[:, 0] + cells[:, 2]) / 2 // bin_size).astype(int), columns - 1)
    row = np.minimum(((cells[:, 1] + cells[:, 3]) / 2 // bin_size).astype(int), rows - 1)
    density = np.zeros((rows, columns))
    np.add.at(density, (row, column), (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1]))
    density = np.clip(density / (bin_size * bin_size), 0, 1)
    pixel_rows = np.minimum(((height - 0.5 - np.arange(height)) / scale // bin_size).astype(int), rows - 1)
    pixel_columns = np.minimum(((np.arange(width) + 0.5) / scale // bin_size).astype(int), columns - 1)
    shade = (255 - 160 * density[np.ix_(pixel_rows, pixel_columns)]).astype(np.uint8)
    image[:, :, :] = shade[:, :, None]

    # Fill the macros and outline the fences and the core
    for _, box in layout["macros"]:
        top, bottom, left, right = pixels(box)
        image[top:bottom, left:right] = (150, 175, 215)
    for box in layout["blockages"]:
        top, bottom, left, right = pixels(box)
        image[top:bottom, left:right] = (image[top:bottom, left:right] * 0.7 + np.array((255, 235, 120)) * 0.3).astype(np.uint8)
    for _, box in layout["regions"]:
        outline(image, pixels(box), (0, 140, 0))
    if "core" in layout:
        outline(image, pixels(layout["core"]), (0, 0, 0))

    # Mark each edge over its adjusted capacity in its layer's colour, two gcells wide to stay visible
    for edge in edges:
        box = edge["box"]
        grown = (box[0] - GCELL / 2, box[1] - GCELL / 2, box[2] + GCELL / 2, box[3] + GCELL / 2)
        top, bottom, left, right = pixels(grown)
        image[top:bottom, left:right] = LAYER_COLOURS.get(edge.get("layer"), (0, 0, 0))
    write_png(path, image)


def outline(image, area, colour):
    top, bottom, left, right = area
    image[top:bottom, left:min(left + 2, right)] = colour
    image[top:bottom, max(right - 2, left):right] = colour
    image[top:min(top + 2, bottom), left:right] = colour
    image[max(bottom - 2, top):bottom, left:right] = colour


def main():
    parser = argparse.ArgumentParser(description="Map the gcell edges of a global route that exceed their adjusted capacity.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes; repeat")
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--segments", help="global routes of write_global_route_segments, to find each edge's layer")
    parser.add_argument("--image", help="PNG to write")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--corner-reach", type=float, default=60.0, help="um from an inner macro corner")
    parser.add_argument("--pin-reach", type=float, default=30.0, help="um from a macro row into the band")
    parser.add_argument("--nets", type=int, default=15, help="nets to list")
    arguments = parser.parse_args()

    print(f"congestion_map: reading {arguments.def_file}")
    layout = read_def(arguments.def_file, read_sizes(arguments.lef))
    core_left = min(box[0] for box in layout["cells"])
    core_bottom = min(box[1] for box in layout["cells"])
    core_right = max(box[2] for box in layout["cells"])
    core_top = max(box[3] for box in layout["cells"])
    layout["core"] = (core_left, core_bottom, core_right, core_top)
    edges = read_report(arguments.report)
    print(f"congestion_map: {len(edges)} gcells over the adjusted capacity by {sum(e['overflow'] for e in edges)} tracks")

    if arguments.segments:
        print(f"congestion_map: reading {arguments.segments}")
        usage = read_segments(arguments.segments)
        for edge in edges:
            edge["layer"] = edge_layer(edge, usage)

    floorplan = Floorplan(layout, arguments.corner_reach, arguments.pin_reach)
    table = collections.defaultdict(lambda: [0, 0])
    layers = sorted({edge.get("layer", edge["direction"]) for edge in edges})
    for edge in edges:
        x = (edge["box"][0] + edge["box"][2]) / 2
        y = (edge["box"][1] + edge["box"][3]) / 2
        edge["region"] = floorplan.region(x, y)
        key = (edge["region"], edge.get("layer", edge["direction"]))
        table[key][0] += 1
        table[key][1] += edge["overflow"]

    # Print edges and tracks by region and layer
    regions = sorted({key[0] for key in table}, key=lambda name: -sum(table[(name, layer)][0] for layer in layers))
    print(f"{'region':30s}" + "".join(f"{layer:>14s}" for layer in layers) + f"{'total':>14s}")
    for name in regions:
        cells = [table[(name, layer)] for layer in layers]
        total = [sum(cell[0] for cell in cells), sum(cell[1] for cell in cells)]
        print(f"{name:30s}" + "".join(f"{cell[0]:>8d} ({cell[1]:>3d})" for cell in cells) + f"{total[0]:>8d} ({total[1]:>3d})")
    print("gcells (tracks over)")

    # Sum the cell area in each region against the region's own area
    columns = int(layout["die"][2] // GCELL)
    rows = int(layout["die"][3] // GCELL)
    grid = {}
    for column in range(columns):
        for row in range(rows):
            x, y = (column + 0.5) * GCELL, (row + 0.5) * GCELL
            core = layout["core"]
            if core[0] <= x <= core[2] and core[1] <= y <= core[3]:
                grid[(column, row)] = floorplan.region(x, y)
    area = collections.Counter(grid.values())
    filled = collections.Counter()
    for box in layout["cells"]:
        place = (int((box[0] + box[2]) / 2 // GCELL), int((box[1] + box[3]) / 2 // GCELL))
        if place in grid:
            filled[grid[place]] += (box[2] - box[0]) * (box[3] - box[1])
    print(f"{'region':30s}{'area um2':>12s}{'cells um2':>12s}{'density':>9s}")
    for name, count in area.most_common():
        region_area = count * GCELL * GCELL
        print(f"{name:30s}{region_area:>12.0f}{filled[name]:>12.0f}{filled[name] / region_area:>9.2f}")

    # Name the nets and units that cross the most of these edges
    nets = collections.Counter(net for edge in edges for net in edge["nets"])
    units = collections.Counter()
    for edge in edges:
        for net in edge["nets"]:
            unit = re.match(r"([^.\\]+)", net).group(1) if "." in net else "top level or generated"
            units[unit] += 1
    print("nets crossing the most edges: " + ", ".join(f"{net} {count}" for net, count in nets.most_common(arguments.nets)))
    print("crossings by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))

    if arguments.image:
        draw(layout, edges, arguments.image, arguments.width)
        print(f"congestion_map: wrote {arguments.image}")


if __name__ == "__main__":
    sys.exit(main())
