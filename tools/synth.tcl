lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# Cells come from the flow platform's views, which layout and sign-off read too,
# unless a level names other views of the same cells (SYNTH_CELLS).
set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists env(SYNTH_CELLS)] && $env(SYNTH_CELLS) ne ""} {
  set cells $env(SYNTH_CELLS)
}
read_liberty $cells
# A level with other macros names their views (SYNTH_MACRO_LIBS).
set macro_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
if {[info exists env(SYNTH_MACRO_LIBS)] && $env(SYNTH_MACRO_LIBS) ne ""} {
  set macro_libs $env(SYNTH_MACRO_LIBS)
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# The vcm_clock_gate wrapper places this cell on purpose, and the kit marks it dont_use only to keep it out of mapping.
unset_dont_use sg13g2_slgcp_1

# SETTINGS
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top dabke_vcm {*}$sources
read_sdc -read_dir /opt/signoff $sdc
# A level may aim below the period with constraints of its own (SYNTH_AIM).
if {[info exists env(SYNTH_AIM)] && $env(SYNTH_AIM) ne ""} {
  read_sdc $env(SYNTH_AIM)
}

# BUILD
# A level may put a weight on power (SYNTH_POWER), with no clock gates beyond the RTL's own.
set build_options {}
if {[info exists env(SYNTH_POWER)] && $env(SYNTH_POWER) ne ""} {
  set_clock_gating -off
  lappend build_options -power $env(SYNTH_POWER)
}
synthesize -stages $out_dir/stages {*}$build_options

# RESULTS
write_netlist $out_dir/dabke_vcm.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/worst_paths.txt
report_checks -path_count 5 > $out_dir/worst_paths_full.txt
write_register_record $out_dir/registers.tsv
