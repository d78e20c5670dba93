# Abstract against the routed layout

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]
TOP_LAYER = "met5"


def transform(x, y, orient):
    """Turn a pin shape's corner by a DEF orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def nm(microns):
    """Microns as whole nanometres, so that edges that meet compare equal."""
    return round(float(microns) * 1000)


def microns(rect):
    return tuple(value / 1000 for value in rect)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def read_spacings(path):
    """Smallest spacing of each routing layer of the technology LEF."""
    spacings = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            line = line.split("#")[0].strip()
            match = re.match(r"LAYER (\S+)$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"(?:SPACING|WIDTH 0) ([0-9.]+)", line)
            if layer and match and layer not in spacings:
                spacings[layer] = nm(match.group(1))
    return spacings


def read_lef(path):
    """Read the abstract: size, pins with direction, use and shapes, and obstructions."""
    macro = {"pins": {}, "obstructions": {}, "size": None, "class": None}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "CLASS" and section is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obs"):
                rect = box(*[nm(word) for word in words[1:5]])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif words[0] in ("POLYGON", "VIA"):
                raise SystemExit(f"views_abstract: {words[0]} in the abstract is not handled")
            elif words[0] == "END" and len(words) > 1 and section == "pin" and pin is not None:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    return macro


def read_vias(lines):
    """Top-layer rectangles of the generated vias, about the via's centre, in database units."""
    vias = {}
    for line in lines:
        match = re.match(r"\s*- (\S+) (.*);", line)
        if not match:
            continue
        name, rest = match.groups()
        fields = dict(re.findall(r"\+ (\w+) ([^+]+)", rest))
        layers = fields.get("LAYERS", "").split()
        if "ORIGIN" in fields or "OFFSET" in fields or "CUTSIZE" not in fields or len(layers) != 3:
            vias[name] = None
            continue
        cut_x, cut_y = [int(value) for value in fields["CUTSIZE"].split()]
        space_x, space_y = [int(value) for value in fields["CUTSPACING"].split()]
        _, _, top_x, top_y = [int(value) for value in fields["ENCLOSURE"].split()]
        rows, columns = [int(value) for value in fields.get("ROWCOL", "1 1").split()]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + top_x
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + top_y
        vias[name] = (layers[2], (-half_x, -half_y, half_x, half_y))
    return vias


def read_def(path):
    """Read the die, the pins, the supply nets' top-layer shapes and any other top-layer shape."""
    layout = {"pins": {}, "supply_top": {}, "stray_top": []}
    section = None
    entry = []
    via_lines = []
    vias = {}
    net = None
    scale = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3]) / 1000
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) != 2:
                        raise SystemExit("views_abstract: the die is not a rectangle")
                    layout["die"] = box(*[round(value / scale) for value in points[0] + points[1]])
                elif words[0] in ("VIAS", "PINS", "SPECIALNETS", "NETS", "FILLS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "VIAS":
                    vias = read_vias(via_lines)
                section = None
                continue
            if section == "VIAS":
                via_lines.append(line)
            elif section == "PINS":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name, pin = read_pin(" ".join(entry), scale)
                    layout["pins"][name] = pin
                    entry = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                read_special(line, net, vias, scale, layout)
            elif section in ("NETS", "FILLS") and TOP_LAYER in words:
                layout["stray_top"].append(f"{section}: {line.strip()[:80]}")
    return layout


def read_pin(text, scale):
    """One pin of the DEF's PINS section."""
    tokens = text.replace(";", " ").split()
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    name = tokens[1]
    ports = [[]]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
        elif token == "USE":
            pin["use"] = tokens[position + 1]
        elif token == "PORT":
            if ports[-1]:
                ports.append([])
        elif token == "LAYER":
            layer = tokens[position + 1]
            start = tokens.index("(", position)
            x0, y0 = int(tokens[start + 1]), int(tokens[start + 2])
            x1, y1 = int(tokens[start + 5]), int(tokens[start + 6])
            ports[-1].append([layer, (x0, y0, x1, y1), None])
            position = start + 7
            continue
        elif token == "POLYGON":
            raise SystemExit(f"views_abstract: pin {name} has a polygon, which is not handled")
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
            for shape in ports[-1]:
                if shape[2] is None:
                    shape[2] = (x, y, orient)
            position += 6
            continue
        position += 1
    for port in ports:
        for layer, (x0, y0, x1, y1), placement in port:
            if placement is None:
                raise SystemExit(f"views_abstract: pin {name} is not placed")
            x, y, orient = placement
            ax, ay = transform(x0, y0, orient)
            bx, by = transform(x1, y1, orient)
            pin["shapes"].append((layer, box(*[round(value / scale) for value in (ax + x, ay + y, bx + x, by + y)])))
    return name, pin


def read_special(line, net, vias, scale, layout):
    """Keep the top-layer rectangles of a supply net's wiring."""
    match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)(.*)", line)
    if not match:
        if TOP_LAYER in line.split():
            layout["stray_top"].append(f"SPECIALNETS: {line.strip()[:80]}")
        return
    layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
    points = [(x, y) for x, y in POINT.findall(rest)]
    via = re.search(r"\)\s*(\S+)\s*$", rest.rstrip(" ;"))
    shapes = []
    if via and via.group(1) not in vias and layer in ("met4", TOP_LAYER):
        raise SystemExit(f"views_abstract: via {via.group(1)} of {net} is not defined in the DEF")
    if via and via.group(1) in vias:
        if vias[via.group(1)] is None:
            raise SystemExit(f"views_abstract: via {via.group(1)} is not handled")
        top, (x0, y0, x1, y1) = vias[via.group(1)]
        x, y = int(points[-1][0]), int(points[-1][1])
        if top == TOP_LAYER:
            shapes.append(box(*[round(value / scale) for value in (x + x0, y + y0, x + x1, y + y1)]))
    elif layer == TOP_LAYER and len(points) == 2:
        (ax, ay), (bx, by) = points
        ax, ay = int(ax), int(ay)
        bx = ax if bx == "*" else int(bx)
        by = ay if by == "*" else int(by)
        half = width / 2
        if ay == by:
            shapes.append(box(*[round(value / scale) for value in (ax, ay - half, bx, by + half)]))
        else:
            shapes.append(box(*[round(value / scale) for value in (ax - half, ay, bx + half, by)]))
    elif layer == TOP_LAYER:
        raise SystemExit(f"views_abstract: {TOP_LAYER} wiring of {net} is not handled: {line.strip()[:80]}")
    layout["supply_top"].setdefault(net, []).extend(shapes)


def side(rect, die):
    """The die edges that a pin shape touches."""
    edges = []
    if rect[0] == die[0]:
        edges.append("west")
    if rect[2] == die[2]:
        edges.append("east")
    if rect[1] == die[1]:
        edges.append("south")
    if rect[3] == die[3]:
        edges.append("north")
    return edges


def uncovered(die, rects):
    """Cells of the grid of all rectangle edges that no rectangle covers; returns their count and one of them."""
    xs = sorted({die[0], die[2], *[value for rect in rects for value in (rect[0], rect[2]) if die[0] < value < die[2]]})
    ys = sorted({die[1], die[3], *[value for rect in rects for value in (rect[1], rect[3]) if die[1] < value < die[3]]})
    count = 0
    example = None
    by_x = sorted(rects)
    for x0, x1 in zip(xs, xs[1:]):
        middle_x = (x0 + x1) / 2
        column = [rect for rect in by_x if rect[0] <= middle_x <= rect[2]]
        for y0, y1 in zip(ys, ys[1:]):
            middle_y = (y0 + y1) / 2
            if not any(rect[1] <= middle_y <= rect[3] for rect in column):
                count += 1
                example = example or (x0, y0, x1, y1)
    return count, example


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    failures = []
    spacings = read_spacings(args.tech_lef)
    macro = read_lef(args.lef)
    print(f"views_abstract: read {len(macro['pins'])} pins and {len(macro['obstructions'])} obstructed layers of {args.lef}")
    layout = read_def(args.def_file)
    die = layout["die"]
    print(f"views_abstract: read {len(layout['pins'])} pins of {args.def_file}")

    # Size and origin
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"views_abstract: macro {macro['size'] and microns(macro['size'])}, die {microns((width, height))} um")
    if macro["size"] != (width, height):
        failures.append(f"the macro is {macro['size'] and microns(macro['size'])} and the die {microns((width, height))} um")
    if macro.get("origin", (0, 0)) != (0, 0) or die[:2] != (0, 0):
        failures.append(f"the macro's origin {macro.get('origin')} or the die's corner {die[:2]} is not 0 0")
    if macro["class"] != "BLOCK":
        failures.append(f"the macro's class is {macro['class']}")

    # Pins: name, direction, use, layer, position and size
    names = set(macro["pins"]) | set(layout["pins"])
    sides = {}
    for name in sorted(names):
        if name not in macro["pins"] or name not in layout["pins"]:
            failures.append(f"pin {name} is only in the {'abstract' if name in macro['pins'] else 'layout'}")
            continue
        lef_pin, def_pin = macro["pins"][name], layout["pins"][name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                failures.append(f"pin {name}: {key} {lef_pin[key]} in the abstract, {def_pin[key]} in the layout")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes:
            shown = [[(layer, microns(rect)) for layer, rect in shapes[:2]] for shapes in (lef_shapes, def_shapes)]
            failures.append(f"pin {name}: {shown[0]} in the abstract, {shown[1]} in the layout")
        if lef_pin["use"] == "SIGNAL":
            for layer, rect in lef_pin["shapes"]:
                edges = side(rect, die)
                if len(edges) != 1:
                    failures.append(f"pin {name} on {layer} touches the edges {edges or 'none'}")
                else:
                    sides[edges[0]] = sides.get(edges[0], 0) + 1
                if layer not in BLOCKED_LAYERS:
                    failures.append(f"pin {name} is on {layer}")
        elif any(layer != TOP_LAYER for layer, rect in lef_pin["shapes"]):
            failures.append(f"supply pin {name} has shapes below {TOP_LAYER}")
    print("views_abstract: signal pin shapes by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))

    # Top layer: supply straps alone
    for net, shapes in sorted(layout["supply_top"].items()):
        pins = [rect for layer, rect in macro["pins"].get(net, {"shapes": []})["shapes"] if layer == TOP_LAYER]
        outside = [shape for shape in shapes if not any(inside(shape, pin) for pin in pins)]
        print(f"views_abstract: {net}: {len(shapes)} {TOP_LAYER} shapes in the layout, {len(pins)} pin shapes in the abstract")
        if outside:
            failures.append(f"{len(outside)} {TOP_LAYER} shapes of {net} lie outside its pins, such as {microns(outside[0])}")
    failures.extend(f"{TOP_LAYER} shape that no pin shows: {stray}" for stray in layout["stray_top"][:5])
    if TOP_LAYER in macro["obstructions"]:
        failures.append(f"{TOP_LAYER} is obstructed by {len(macro['obstructions'][TOP_LAYER])} rectangles")

    # Lower layers: obstructed over the die, apart from each pin and its spacing
    for layer in BLOCKED_LAYERS:
        obstructions = macro["obstructions"].get(layer, [])
        gap = spacings[layer]
        clearances = []
        for name, pin in macro["pins"].items():
            for pin_layer, rect in pin["shapes"]:
                if pin_layer != layer:
                    continue
                grown = (rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap)
                clearances.append((max(grown[0], die[0]), max(grown[1], die[1]), min(grown[2], die[2]), min(grown[3], die[3])))
                close = [obstruction for obstruction in obstructions if overlaps(obstruction, grown)]
                if close:
                    failures.append(f"{layer} obstruction {microns(close[0])} lies within {gap / 1000} um of pin {name}")
        count, example = uncovered(die, obstructions + clearances)
        print(f"views_abstract: {layer}: {len(obstructions)} obstruction rectangles, {len(clearances)} pin clearances, {count} open cells")
        if count:
            failures.append(f"{layer} is open at {count} places away from the pins, such as {microns(example)}")

    with open(args.summary, "w") as summary:
        summary.write(f"pins {len(macro['pins'])}\n")
        summary.write("".join(f"edge_{edge} {count}\n" for edge, count in sorted(sides.items())))
        summary.write(f"failures {len(failures)}\n")
    for failure in failures[:20]:
        print(f"views_abstract: FAIL {failure}")
    if failures:
        print(f"views_abstract: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("views_abstract: PASS")


if __name__ == "__main__":
    main()
