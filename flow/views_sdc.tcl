set_thread_count $::env(VIEW_THREADS)

read_db $::env(VIEW_DB)
if {[info exists ::env(VIEW_SDC_CORNERS)] && [string trim $::env(VIEW_SDC_CORNERS)] ne ""} {
  set corners [lmap {corner libs spef} $::env(VIEW_SDC_CORNERS) {set corner}]
  define_corners {*}$corners
  foreach {corner libs spef} $::env(VIEW_SDC_CORNERS) {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  foreach {corner libs spef} $::env(VIEW_SDC_CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(VIEW_SPEF)
}

# MODE CONSTRAINTS
# The mode's SDC places each port budget at the register nearest the mean
# clock arrival. Read on the routed design, it names that register as the
# reference pin, and write_sdc keeps the pin, so the file needs no script
# and stays right at every corner.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

set written $::env(VIEW_SDC).raw
write_sdc $written

# The writer names the slow library in every driving cell and lists the
# session's libraries. Both are dropped, so that the driver is taken from
# whichever corner the reader has loaded.
set input [open $written]
set text [read $input]
close $input
set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
set text [join $lines \n]

if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival| -library } $text]} {
  error "the written SDC still depends on a script or a library name"
}
if {![regexp -- {-reference_pin} $text]} {
  error "the written SDC has no reference pin: the clock tree was not seen"
}

set output [open $::env(VIEW_SDC) w]
puts $output $text
close $output
file delete $written
