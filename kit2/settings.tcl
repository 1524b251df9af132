# UPDATED KIT
# The Liberty and layer RC that the kit-update generator derives, as the ECO reads them.
source eco/settings.tcl

# FLOORPLAN
# The frozen die stays. Cells after scan and the macros cover this share of
# its core; the specification derives it from the synthesized area.
set utilization 0.54

# CLOCK TREE
# The tree builder took its largest cells for the inverter pairs under each
# clock gate and for the upper levels, which cost 34,000 um2 and a tenth of
# the clock power for loads of eight registers. It builds from the rest. A
# leaf cluster of at most 8 sinks needs no 8-drive buffer either: around the
# spare islands the builder hung 558 of them against 476 here, for 0.44 mW of
# clock power. The trunks are built from them by the flow itself.
set clock_tree_dont_use {sg13g2_inv_16 sg13g2_buf_16 sg13g2_buf_8}

# REPAIR
# The flow reads more setup slack at global route than sign-off does at the
# slow corner, so setup repair keeps that offset in hand.
set setup_margin 0.35

# POWER RECOVERY
# Setup repair sizes cells up on paths that the extracted wires later leave
# with slack to spare; after the clock tree, that slack is given back. The
# layout of R43's RTL read 40.906 mW against the level's 39.804 mW with
# neither this nor the 8-drive leaf buffers kept out, 40.820 mW with this
# alone and 39.313 mW with both (clock power 10.94 to 9.39 mW).
set power_recovery 100
