import os
import sys

import klayout.db as kdb

# Writes the good layout as GDS, and a copy with one 10 x 10 um rectangle on
# TopMetal2 drawing (134/0) in the middle of the top cell. A DEF is streamed
# with the platform's layer map, its cells as their LEF abstracts.
good, base, doctored = sys.argv[1], sys.argv[2], sys.argv[3]

options = kdb.LoadLayoutOptions()
if good.endswith(".def"):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
        os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    ]
    options.lefdef_config = config

layout = kdb.Layout()
layout.read(good, options)
layout.write(base)

top = layout.top_cells()[0]
middle = top.bbox().center()
half = int(5.0 / layout.dbu)
top.shapes(layout.layer(134, 0)).insert(kdb.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half))
layout.write(doctored)
