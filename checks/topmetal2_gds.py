import os
import sys

import klayout.db as kdb

# TopMetal2 and the via below it, every datatype (drawing, pin, label, fill and so on).
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

# The block's own straps and supply pins are on TopMetal1, so a GDS without
# them was written with another layer map and proves nothing.
GRID_LAYER = (126, 0)

gds = sys.argv[1]
if not os.path.exists(gds):
    print(f"FAIL topmetal2: not built yet, no GDS at {gds}")
    sys.exit(1)

layout = kdb.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL topmetal2: {gds} has {len(tops)} top cells, not one")
    sys.exit(1)
top = tops[0]

grid = layout.find_layer(*GRID_LAYER)
if grid is None or top.begin_shapes_rec(grid).at_end():
    print(f"FAIL topmetal2: {gds} has no shape on TopMetal1 {GRID_LAYER[0]}/{GRID_LAYER[1]}, so its layers cannot be trusted")
    sys.exit(1)

# COUNT SHAPES
# Shapes are counted through the whole hierarchy, so a macro or cell that
# brings TopMetal2 along counts as well.
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in CHIP_LAYERS:
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    first = None
    while not shapes.at_end():
        if first is None:
            box = shapes.shape().bbox().transformed(shapes.trans())
            first = f"{shapes.cell().name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um"
        count += 1
        shapes.next()
    if count:
        found.append(f"{count} on {CHIP_LAYERS[info.layer]} {info.layer}/{info.datatype}, first in {first}")

if found:
    print(f"FAIL topmetal2: {gds} ({top.name}): " + "; ".join(found))
    sys.exit(1)
print(f"PASS topmetal2: no shape on TopMetal2 or TopVia2 in {gds} ({top.name})")
