include = "signoff/dabke_vcm_eco.limits.toml"
design = "design.json"

# The synthesized netlist is the frozen one with the ECO's replacements
# (eco/synth_swap.tcl), since the frozen one holds banned cells.
[files]
synth = "build/eco/synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# UPDATED KIT
# Liberty without the banned cells, and the kit's extraction rules with 12%
# more capacitance on Metal2 to Metal5, both written by eco/kit_update.py.
# The rules keep the kit's file name, so the corners' capacitance spread
# applies on top of the raise. Cell layouts and LEF are unchanged.
[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit_update/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit_update/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit_update/rcx/IHP_rcx_patterns.rules"

# FROZEN DATABASE
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = """The ECO replaces every banned instance by allowed cells of the same function, so the logic and netlist kinds \
cannot be kept: an XOR, AOI or OAI cell becomes two or three cells, which is more than a resize, buffer or pin swap. \
Placement cannot be kept because the banned instances are removed and their replacements, repair buffers and hold \
buffers take free sites. Base layers cannot be kept because cells and fill change. The ports, pins, pin order, outline \
and clock tree are untouched."""

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["clcw_data[8]", "clcw_data[9]", "clcw_data[10]", "clcw_data[14]", "clcw_data[15]", "clcw_data[16]", "clcw_data[17]",
         "clcw_data[26]", "clcw_data[27]", "clcw_data[28]", "clcw_data[29]", "clcw_data[30]"]
reason = "CLCW fields that the interface specification marks as ignored: version, status, spares, no RF, no bit lock and the FARM-B counter"

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# CROSSINGS IN SHIFT
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_ingress_n", "rst_reg_n"]
reason = "test_mode bypasses the reset synchronizers, so in shift each reset pin reaches the clears of its domain directly from the tester"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_vc*.wptr_gray_xs", "u_vc*.rel_gray_xs", "u_vc*.u_end_fifo.wr_gray_xs", "u_vc*.u_end_fifo.rd_gray_xs"]
stages = 4
reason = "Gray-coded buffer and end-FIFO pointers through four-stage vcm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_vc*.flush_xs", "u_vc*.ack_xs", "u_reg_port.req_xs", "u_reg_port.done_xs", "u_regs.ack_xs"]
reason = "flush and register-port handshake flags through two-stage vcm_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ingress_n", "rst_reg_n"]
to = ["u_rst_core.stage", "u_rst_ingress.stage", "u_rst_reg.stage"]
reason = "each reset pin reaches only the vcm_reset_sync of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_ingress.stage[1]"]
reason = "the ingress reset state reaches the core only through u_ingress_run_sync"

[[crossing]]
scheme = "qualified"
from = ["u_vc*.u_end_fifo.g_entry[*].entry_xs"]
reason = "end-FIFO entries are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_xs", "u_reg_port.we_xs", "u_reg_port.wdata_xs"]
reason = "address, write enable and data are held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_xs"]
reason = "read data is held while the synchronized acknowledge is high"

# ECO TARGETS
# Removed: at most the banned instances that are not resized in place.
# Added: their replacements (two or three cells each) and at most 2,000
# repair and hold buffers. Resized: the banned cells that keep their pins,
# and at most 1,000 in all with the repair's sizing. The frozen netlist of
# the mended RTL holds 8,350 banned instances, of which 146 are resized in
# place and 8,204 replaced by 22,242 cells (eco/kit_update.py and
# eco/swap.tcl, R43); the frozen netlist of R12 held 7,660, of which 58 were
# resized and 7,602 replaced by 20,663 cells.
[[goal]]
figure = "cells_removed"
max = 8204

[[goal]]
figure = "cells_added"
max = 24242

[[goal]]
figure = "cells_resized"
max = 1000
