import sys

import pya

# Arguments come as -rd NAME=VALUE: def_file, gds_file, layer_map, lef_files and
# cell_gds (space-separated lists).
lef_list = lef_files.split()
gds_list = cell_gds.split()

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
TOP_METAL2 = 134
DRAWING = 0
PIN = 2


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


# READ THE ROUTED DESIGN
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_list
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# CELL LAYOUTS
# Each abstract cell from the LEF views is emptied and refilled with the
# kit's own layout of that name.
used = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
filled = set()
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = used.get(cell.name)
        if target is None or cell.name in filled:
            continue
        target.clear()
        target.copy_tree(cell)
        filled.add(cell.name)
    print(f"{path}: {len([c for c in library.each_cell() if c.name in filled])} cells taken")

# Vias of the DEF are cells of their own and keep their drawn layers.
missing = sorted(name for name in used if name not in filled and not name.startswith("VIA"))
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# PIN SHAPES
# The router writes port shapes on the pin purpose alone. The decks take
# connectivity from the drawing purpose, so the pins are copied there.
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    pins = pya.Region(top.shapes(pin_layer))
    drawn = pya.Region(top.shapes(drawing_layer))
    added = pins - drawn
    top.shapes(drawing_layer).insert(added)
    print(f"{name}: {pins.count()} pin shapes, {added.count()} copied to the drawing purpose")

# TOPMETAL2 IS THE CHIP'S
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TOP_METAL2:
        shapes = top.begin_shapes_rec(index)
        if not shapes.at_end():
            fail(f"shapes on TopMetal2 ({layout.get_info(index)}), first in {shapes.cell().name}")

layout.write(gds_file)
print(f"wrote {gds_file}")
