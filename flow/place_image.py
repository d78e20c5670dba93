# Placement picture

import collections
import gzip
import math
import os
import re
import sys
import time

import numpy as np
import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [
    ("u_householder_engine", 0x1f77b4),
    ("u_rotation_pipeline", 0xff7f0e),
    ("u_qr_core", 0x2ca02c),
    ("u_phase_normalizer", 0xd62728),
    ("u_mdl_estimator", 0x9467bd),
    ("u_result_sender", 0x8c564b),
    ("u_eigen_sorter", 0xe377c2),
    ("u_rsqrt_unit", 0xbcbd22),
    ("u_cov_receiver", 0x17becf),
    ("u_matrix_queue", 0x000080),
    ("u_vector_store", 0x637939),
    ("u_job_sequencer", 0xffc000),
    ("u_feed_through", 0xff00ff),
    ("u_ring_node", 0x00e070),
]
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
POINT = re.compile(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)")
STATEMENT = re.compile(r"-\s+(\S+)([^;]*);")
SHAPE = re.compile(r"\b(RECT|POLYGON)((?:\s*\(\s*-?[\d.]+\s+-?[\d.]+\s*\))+)")
started = time.time()


def say(message):
    print(f"place_image: {message}", flush=True)


def fail(message):
    print(f"place_image: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_lef(path, masters):
    definitions = 0
    read = 0
    name = None
    with open(path, errors="replace") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": None, "kind": None, "size": None}
                read += 1
            elif name is None:
                if words[0] in ("LAYER", "SITE"):
                    definitions += 1
            elif words[0] == "CLASS" and len(words) > 1 and masters[name]["class"] is None:
                masters[name]["class"] = words[1].rstrip(";")
                masters[name]["kind"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if read == 0 and definitions == 0:
        fail(f"LEF {path} defines no MACRO, LAYER or SITE")
    say(f"read {path}: {read} masters, {definitions} layers and sites")


def section(text, name):
    header = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not header:
        return "", 0
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, header.end())
    if not end:
        fail(f"{name} has no END {name}")
    return text[header.end():end.start()], int(header.group(1))


def points(text, scale):
    return [(float(x) * scale, float(y) * scale) for x, y in POINT.findall(text)]


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as design:
        text = design.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"DEF {path} has no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))
    die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not die:
        fail(f"DEF {path} has no DIEAREA")
    layout = {"units": int(units.group(1)), "die": points(die.group(1), scale)}

    # Read the components
    body, declared = section(text, "COMPONENTS")
    if declared == 0:
        fail(f"DEF {path} has no COMPONENTS")
    names, masters, x_positions, y_positions, orientations = [], [], [], [], []
    unplaced = 0
    for match in COMPONENT.finditer(body):
        place = PLACEMENT.search(match.group(3))
        if not place:
            unplaced += 1
            continue
        names.append(match.group(1))
        masters.append(match.group(2))
        x_positions.append(float(place.group(2)) * scale)
        y_positions.append(float(place.group(3)) * scale)
        orientations.append(place.group(4))
    if not names:
        fail(f"DEF {path} has no placed COMPONENTS")
    if len(names) + unplaced != declared:
        fail(f"COMPONENTS declares {declared} components but {len(names) + unplaced} were read")
    layout.update(names=names, masters=masters, x=np.array(x_positions), y=np.array(y_positions),
                  orientations=orientations, unplaced=unplaced)

    # Read the regions
    body, declared = section(text, "REGIONS")
    regions = []
    for match in STATEMENT.finditer(body):
        corners = points(match.group(2), scale)
        if len(corners) < 2 or len(corners) % 2:
            fail(f"region {match.group(1)} has {len(corners)} corners")
        boxes = [corners[i] + corners[i + 1] for i in range(0, len(corners), 2)]
        regions.append({"name": match.group(1), "boxes": boxes})
    if len(regions) != declared:
        fail(f"REGIONS declares {declared} regions but {len(regions)} were read")
    layout["regions"] = regions

    # Read the blockages
    body, declared = section(text, "BLOCKAGES")
    blockages = []
    for match in STATEMENT.finditer(body):
        kind = "placement" if match.group(1) == "PLACEMENT" else "routing"
        shapes = []
        for shape in SHAPE.finditer(match.group(2)):
            corners = points(shape.group(2), scale)
            if shape.group(1) == "RECT" and len(corners) == 2:
                corners = [corners[0], (corners[1][0], corners[0][1]), corners[1], (corners[0][0], corners[1][1])]
            shapes.append(corners)
        if not shapes:
            fail(f"blockage '- {match.group(1)}{match.group(2)[:60]}' has no RECT or POLYGON")
        blockages.append({"kind": kind, "shapes": shapes})
    if len(blockages) != declared:
        fail(f"BLOCKAGES declares {declared} blockages but {len(blockages)} were read")
    layout["blockages"] = blockages
    return layout


def cell_boxes(layout, masters):
    missing = sorted(set(layout["masters"]) - {name for name, master in masters.items() if master["size"]})
    if missing:
        fail(f"{len(missing)} masters of the DEF have no SIZE in the LEFs, for example {', '.join(missing[:5])}")
    sizes = np.array([masters[name]["size"] for name in layout["masters"]])
    turned = np.array([orientation in ("E", "W", "FE", "FW") for orientation in layout["orientations"]])
    widths = np.where(turned, sizes[:, 1], sizes[:, 0])
    heights = np.where(turned, sizes[:, 0], sizes[:, 1])
    return np.stack([layout["x"], layout["y"], layout["x"] + widths, layout["y"] + heights], axis=1)


def density(boxes, left, bottom, size, columns, rows):
    # Spread each cell's area over the bins that it overlaps
    total = np.zeros(rows * columns)
    if len(boxes) == 0:
        return total.reshape(rows, columns)
    scaled = (boxes - [left, bottom, left, bottom]) / size
    first_column = np.floor(scaled[:, 0]).astype(int)
    first_row = np.floor(scaled[:, 1]).astype(int)
    column_span = int(np.max(np.ceil(scaled[:, 2]) - first_column))
    row_span = int(np.max(np.ceil(scaled[:, 3]) - first_row))
    for i in range(column_span):
        column = first_column + i
        overlap_x = np.clip(np.minimum(scaled[:, 2], column + 1) - np.maximum(scaled[:, 0], column), 0, None)
        for j in range(row_span):
            row = first_row + j
            overlap_y = np.clip(np.minimum(scaled[:, 3], row + 1) - np.maximum(scaled[:, 1], row), 0, None)
            weight = overlap_x * overlap_y
            inside = (weight > 0) & (column >= 0) & (column < columns) & (row >= 0) & (row < rows)
            total += np.bincount(row[inside] * columns + column[inside], weight[inside], rows * columns)
    return total.reshape(rows, columns)


def unit_of(names):
    pattern = re.compile("^(" + "|".join(re.escape(unit) for unit, _ in UNIT_COLOURS) + r")(?=[./\\\[]|$)")
    units = {unit: index for index, (unit, _) in enumerate(UNIT_COLOURS)}
    found = np.full(len(names), -1)
    for index, name in enumerate(names):
        match = pattern.match(name)
        if match:
            found[index] = units[match.group(1)]
    return found


def legend_text(label, x, y):
    text = db.DText(label, db.DTrans(db.DVector(x, y)))
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    return text


def add_layer(view, number, name, fill, frame, pattern, width=1, style=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    node.line_style = style
    view.insert_layer(view.end_layers(), node)


def main():
    def_path = globals().get("def")
    lef_paths = globals().get("lefs", "").split()
    image_path = globals().get("image")
    width = globals().get("width", "1200")
    if not def_path or not lef_paths or not image_path or not width.isdigit() or int(width) < 200:
        fail("give -rd def=PLACED.def -rd lefs=\"TECH.lef CELLS.lef ...\" -rd image=OUT.png "
             "[-rd width=PIXELS, 200 or more] [-rd bin=MICRONS]")
    width = int(width)
    bin_request = globals().get("bin")
    if bin_request is not None and (not re.fullmatch(r"\d+(\.\d*)?", bin_request) or float(bin_request) <= 0):
        fail(f"bin={bin_request} is not a size in microns")

    # Check the inputs before the long reads
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # Read the masters and the placement
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    say(f"reading {def_path}")
    layout = read_def(def_path)
    boxes = cell_boxes(layout, masters)
    cell_height = max((master["size"][1] for master in masters.values()
                       if master["class"] == "CORE" and master["size"]), default=0.0)

    # Sort out the macros by class and height
    # The kit's merged LEF gives a decap cell CLASS BLOCK, so a block no taller than a standard cell
    # is drawn as a cell.
    is_macro = np.array([masters[name]["class"] in MACRO_CLASSES and masters[name]["size"][1] > cell_height
                         for name in layout["masters"]], dtype=bool)
    macros = boxes[is_macro]
    cells = boxes[~is_macro]
    cell_names = [name for name, macro in zip(layout["names"], is_macro) if not macro]
    die = np.array(layout["die"])
    die_left, die_bottom = die.min(axis=0)
    die_right, die_top = die.max(axis=0)
    say(f"die {die_right - die_left:.1f} x {die_top - die_bottom:.1f} um, {len(cells)} standard cells, "
        f"{len(macros)} macros, {len(layout['regions'])} regions, {len(layout['blockages'])} blockages")
    kinds = collections.Counter(masters[name]["kind"] for name, macro in zip(layout["masters"], is_macro) if not macro)
    say("standard cells by LEF class: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    if layout["unplaced"]:
        say(f"warning: {layout['unplaced']} components are not placed and are left out")

    # Size the picture
    margin = 10
    pixel = (die_right - die_left) / (width - 2 * margin)
    bin_size = float(bin_request) if bin_request else max(1, round(4.0 / pixel)) * pixel
    columns = int(math.ceil((die_right - die_left) / bin_size))
    rows = int(math.ceil((die_top - die_bottom) / bin_size))

    # Shade the cell density
    fill = density(cells, die_left, die_bottom, bin_size, columns, rows)
    occupied = fill[fill > 0]
    say(f"density in {bin_size:.2f} um bins: mean {occupied.mean() if occupied.size else 0:.2f} where occupied, "
        f"peak {fill.max():.2f}")

    # Count the cells of each unit
    units = unit_of(cell_names)
    counts = np.bincount(units[units >= 0], minlength=len(UNIT_COLOURS))
    say("cells by unit: " + ", ".join(f"{unit} {count}" for (unit, _), count in zip(UNIT_COLOURS, counts)))
    say(f"{np.count_nonzero(units < 0)} cells belong to no listed unit and stay gray")

    # Build the drawing
    target = db.Layout()
    target.dbu = 1.0 / layout["units"]
    top = target.create_cell("placement")
    die_layer = target.layer(1, 0)
    macro_layer = target.layer(2, 0)
    region_layer = target.layer(3, 0)
    placement_blockage_layer = target.layer(4, 0)
    routing_blockage_layer = target.layer(5, 0)
    text_layer = target.layer(6, 0)
    unit_layers = [target.layer(100 + index, 0) for index in range(len(UNIT_COLOURS))]

    top.shapes(die_layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in layout["die"]]) if len(die) > 2
                                 else db.DBox(die_left, die_bottom, die_right, die_top))
    for left, bottom, right, upper in macros:
        top.shapes(macro_layer).insert(db.DBox(left, bottom, right, upper))
    for region in layout["regions"]:
        for left, bottom, right, upper in region["boxes"]:
            top.shapes(region_layer).insert(db.DBox(left, bottom, right, upper))
        first = region["boxes"][0]
        corner = db.DVector(min(first[0], first[2]), max(first[1], first[3]) + 2 * pixel)
        top.shapes(text_layer).insert(db.DText(region["name"], db.DTrans(corner)))
    for blockage in layout["blockages"]:
        layer = placement_blockage_layer if blockage["kind"] == "placement" else routing_blockage_layer
        for corners in blockage["shapes"]:
            top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in corners]))
    for index, layer in enumerate(unit_layers):
        shapes = top.shapes(layer)
        for left, bottom, right, upper in cells[units == index]:
            shapes.insert(db.DBox(left, bottom, right, upper))

    # Lay out the legend under the die
    line_pixels = 16
    entry_pixels = 290
    per_row = max(1, (width - 2 * margin) // entry_pixels)
    entries = [(f"{unit}  {count}", 100 + index) for index, ((unit, _), count) in enumerate(zip(UNIT_COLOURS, counts))]
    entries.append((f"macro  {len(macros)}", 2))
    if layout["regions"]:
        entries.append((f"region  {len(layout['regions'])}", 3))
    placement_blockages = sum(1 for blockage in layout["blockages"] if blockage["kind"] == "placement")
    routing_blockages = len(layout["blockages"]) - placement_blockages
    if placement_blockages:
        entries.append((f"placement blockage  {placement_blockages}", 4))
    if routing_blockages:
        entries.append((f"routing blockage  {routing_blockages}", 5))
    row_step = 1.5 * line_pixels * pixel
    swatch_width = 2 * line_pixels * pixel
    swatch_height = 0.75 * line_pixels * pixel
    legend_top = die_bottom - margin * pixel
    for index, (label, number) in enumerate(entries):
        x = die_left + (index % per_row) * entry_pixels * pixel
        y = legend_top - (index // per_row + 1) * row_step
        swatch = db.DBox(x, y - swatch_height / 2, x + swatch_width, y + swatch_height / 2)
        top.shapes(target.layer(number, 0)).insert(swatch)
        top.shapes(text_layer).insert(legend_text(label, x + swatch_width + line_pixels * pixel / 2, y))
    ramp_y = legend_top - ((len(entries) + per_row - 1) // per_row + 1) * row_step
    ramp_steps = 32
    ramp_width = 4 * swatch_width
    step = ramp_width / ramp_steps
    ramp_rows = max(1, int(round(swatch_height / step)))
    ramp_origin = db.DVector(die_left, ramp_y - ramp_rows * step / 2)
    label = f"standard cell density in {bin_size:.1f} um bins, 0 to 100 %"
    top.shapes(text_layer).insert(legend_text(label, die_left + ramp_width + line_pixels * pixel / 2, ramp_y))
    legend_bottom = ramp_y - row_step

    # Show the layout with the density under it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(target, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for index, (unit, colour) in enumerate(UNIT_COLOURS):
        add_layer(view, 100 + index, unit, colour, colour, 0)
    add_layer(view, 2, "macro", 0xdce6f2, 0x5b7db1, 0)
    add_layer(view, 1, "die", 0x000000, 0x000000, 1, 2)
    add_layer(view, 3, "region", 0x008000, 0x008000, 1, 2)
    add_layer(view, 4, "placement blockage", 0xc00000, 0xc00000, 1, 2)
    add_layer(view, 5, "routing blockage", 0x0050ff, 0x0050ff, 1, 2, 2)

    # Draw the texts in the configured text colour only, since the frame colour marks each text's origin
    add_layer(view, 6, "text", 0xffffff, 0xffffff, 1)
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    mapping.add_colormap_entry(0.0, 0xffffff)
    mapping.add_colormap_entry(1.0, 0x303030)
    shading = lay.Image(columns, rows, db.DCplxTrans(bin_size, 0, False, db.DVector(die_left, die_bottom)),
                        np.clip(fill, 0, 1).ravel().tolist())
    shading.min_value = 0.0
    shading.max_value = 1.0
    shading.data_mapping = mapping
    view.insert_image(shading)
    ramp = lay.Image(ramp_steps, ramp_rows, db.DCplxTrans(step, 0, False, ramp_origin),
                     list(np.tile(np.linspace(0, 1, ramp_steps), ramp_rows)))
    ramp.min_value = 0.0
    ramp.max_value = 1.0
    ramp.data_mapping = mapping
    view.insert_image(ramp)

    # Draw at the requested width
    if os.path.exists(image_path):
        os.remove(image_path)
    frame = db.DBox(die_left - margin * pixel, legend_bottom, die_right + margin * pixel, die_top + margin * pixel)
    height = int(round(frame.height() / pixel))
    view.save_image_with_options(image_path, width, height, 0, 1, 1.0, frame, False)
    if not os.path.isfile(image_path):
        fail(f"{image_path} was not written")
    say(f"wrote {image_path}, {width} x {height} pixels, in {time.time() - started:.1f} s")


main()
