# Layers that a metal-only change must leave

import sys

import klayout.db as db

# Layers that may change: met1 to met4 with their pins, labels and fill (36, 41, 34 and 51 in datatype 28), and mcon
# to via3
CHANGEABLE = {67: {44}, 68: None, 69: None, 70: None, 71: None, 36: {28}, 41: {28}, 34: {28}, 51: {28}}


def changeable(layer, datatype):
    if layer not in CHANGEABLE:
        return False
    allowed = CHANGEABLE[layer]
    return allowed is None or datatype in allowed


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"layer_xor: {path} has {len(tops)} top cells")
    print(f"layer_xor: read {path}, top cell {tops[0].name}")
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    before, before_top = read(start)
    after, after_top = read(final)
    before_layers = layers_of(before)
    after_layers = layers_of(after)
    store = db.DeepShapeStore()
    store.threads = int(threads) if "threads" in globals() else 4

    # Compare every layer outside the changeable set
    failures = 0
    compared = 0
    for key in sorted(set(before_layers) | set(after_layers)):
        if changeable(*key):
            continue
        region_before = db.Region(before_top.begin_shapes_rec(before_layers[key]), store) if key in before_layers else db.Region()
        region_after = db.Region(after_top.begin_shapes_rec(after_layers[key]), store) if key in after_layers else db.Region()
        difference = region_before ^ region_after
        compared += 1
        if difference.is_empty():
            print(f"layer_xor: PASS {key[0]}/{key[1]}")
        else:
            failures += 1
            box = difference.bbox()
            print(f"layer_xor: FAIL {key[0]}/{key[1]}: {difference.count()} shapes differ, area "
                  f"{difference.area() * before.dbu * before.dbu:.3f} um2, within {box.to_dtype(before.dbu)}")
    if compared == 0:
        print("layer_xor: FAIL no layer was compared")
        return 1
    print(f"layer_xor: {compared - failures} of {compared} fixed layers unchanged")
    return 1 if failures else 0


sys.exit(main())
