# Fill into the top cell

import klayout.db as db

layout = db.Layout()
layout.read(gds)
fills = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_DEF_FILL")]
top = [cell for cell in layout.top_cells() if cell.cell_index() not in fills][0]

# Flatten the stream's fill cell into the top cell, which is where sign-off reads fill
moved = 0
for instance in list(top.each_inst()):
    if instance.cell_index in fills:
        instance.flatten()
        moved += 1
for fill in fills:
    layout.delete_cell(fill)

# Write without timestamps, so that a layout always streams to the same bytes and a release's GDS can be checked
# against its digest
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("flatten_fill: %d fill instances flattened into %s" % (moved, top.name))
