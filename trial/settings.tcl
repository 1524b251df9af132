# The spare level's settings, then the metal-only trial on its routed database.
source spare/settings.tcl

# METAL TRIAL
set trial_start_dir [expr {[info exists ::env(TRIAL_START_DIR)] ? $::env(TRIAL_START_DIR) : "build/spare"}]
set trial_island spare_i06
# Bit 11 of the fill timer of channel 3, 37 um from the island. Its clock
# gate is 64 um away, so the decode inputs are short too.
set trial_register {u_regs.g_vc_config\[3\].fill_value\[11\]$_DFF_PP0_}
# The island's cells that the new bit takes: flop, hold mux, decode gate.
set trial_flop dff0
set trial_mux mux0
set trial_decode and0
set trial_diodes {diode0 diode1 diode2 diode3}
set trial_fanout_limit 8                 ;# the kit's; a free net must have fewer loads
