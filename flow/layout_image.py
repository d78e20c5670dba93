# Layout picture

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, properties, True)
print("layout_image: read", gds)

# Show the cells' outlines and the signal metals, without met5 straps, fill, pins and labels
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

# Mark each group of cells that a marks file lists, by name prefix, with its place in microns
view.max_hier_levels = 10
view.zoom_fit()
markers = []
if "marks" in globals():
    groups = {}
    with open(marks) as listed:
        for line in listed:
            words = line.split()
            if len(words) == 4 and words[1].startswith("sky130_"):
                x, y = float(words[2]), float(words[3])
                group = "_".join(words[0].split("_")[:2])
                left, bottom, right, top = groups.get(group, (x, y, x, y))
                groups[group] = (min(left, x), min(bottom, y), max(right, x), max(top, y))
    for left, bottom, right, top in groups.values():
        marker = lay.Marker(view)
        marker.set(db.DBox(left - 12, bottom - 12, right + 24, top + 15))
        marker.color = 0xe00000
        marker.frame_color = 0xe00000
        marker.line_width = 3
        marker.dither_pattern = 1
        markers.append(marker)
    print("layout_image: marked", len(groups), "groups of", marks)

# Draw the die at a fixed width
box = view.active_cellview().layout().top_cell().bbox()
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
print("layout_image: wrote", image)
