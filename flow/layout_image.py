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

# Draw the die at a fixed width
view.max_hier_levels = 10
view.zoom_fit()
box = view.active_cellview().layout().top_cell().bbox()
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
print("layout_image: wrote", image)
