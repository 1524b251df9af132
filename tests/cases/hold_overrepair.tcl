source flow/settings.tcl
set_thread_count 4

read_db $::env(GOOD_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_script
estimate_parasitics -placement

# A hold margin of over a nanosecond buffers most register-to-register paths,
# which takes the hold cells far past their share of the cell area.
repair_timing -hold -hold_margin 1.5 -max_buffer_percent 100 -max_passes 3

write_def $::env(DOCTORED_DEF)
