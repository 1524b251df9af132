# ECO
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set kit_update_dir [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "build/kit_update"}]
set frozen_db $layout_dir/6_final.odb

# UPDATED KIT
# Standard cells from the derived Liberty; the SRAM views are unchanged.
set slow_libs [lreplace $slow_libs 0 0 $kit_update_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ_libs [lreplace $typ_libs 0 0 $kit_update_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast_libs [lreplace $fast_libs 0 0 $kit_update_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set rc_script $kit_update_dir/setRC.tcl
set rcx_rules $kit_update_dir/rcx/IHP_rcx_patterns.rules

# REPLACEMENTS
# Each banned cell becomes allowed cells of the same function: its output
# pin, then one line a cell with its master, output net and input nets. "in:PIN"
# is the banned cell's input, "out" its output, other names are new nets.
set replacements {
  sg13g2_xor2_1 {X {
    {sg13g2_and2_1 both in:A in:B}
    {sg13g2_nor2_1 neither in:A in:B}
    {sg13g2_nor2_1 out both neither}
  }}
  sg13g2_xnor2_1 {Y {
    {sg13g2_or2_1 either in:A in:B}
    {sg13g2_nand2_1 notboth in:A in:B}
    {sg13g2_nand2_1 out either notboth}
  }}
  sg13g2_a21oi_1 {Y {
    {sg13g2_and2_1 product in:A1 in:A2}
    {sg13g2_nor2_1 out product in:B1}
  }}
  sg13g2_a21oi_2 {Y {
    {sg13g2_and2_1 product in:A1 in:A2}
    {sg13g2_nor2_2 out product in:B1}
  }}
  sg13g2_a22oi_1 {Y {
    {sg13g2_nand2_1 first in:A1 in:A2}
    {sg13g2_nand2_1 second in:B1 in:B2}
    {sg13g2_and2_1 out first second}
  }}
  sg13g2_o21ai_1 {Y {
    {sg13g2_or2_1 sum in:A1 in:A2}
    {sg13g2_nand2_1 out sum in:B1}
  }}
  sg13g2_mux4_1 {X {
    {sg13g2_mux2_2 low in:A0 in:A1 in:S0}
    {sg13g2_mux2_2 high in:A2 in:A3 in:S0}
    {sg13g2_mux2_2 out low high in:S1}
  }}
}
# Same pins, so a swap of the master does.
set resizes {
  sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_1
  sg13g2_dlygate4sd2_1 sg13g2_buf_1
  sg13g2_dlygate4sd3_1 sg13g2_buf_1
}
