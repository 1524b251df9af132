source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner $::env(CHECK_CORNER)
set mode_sdc $::env(CHECK_SDC)
set skew_limit_ps 300.0                 ;# own limit at the flops of each clock, 3.6% of the core period

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

if {![file exists $def_file]} {
  puts "FAIL clocks/$corner: not built yet, no database with a clock tree at $def_file"
  exit 1
}

# CORNER VIEWS
# The kit has its fast SRAM views at -55 C only, beside the cells' -40 C.
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "FAIL clocks: unknown corner $corner"
  exit 1
}
lassign [dict get $views $corner] cell_corner sram_corner
set cell_lib_dir [expr {[info exists ::env(CHECK_LIB_DIR)] ? $::env(CHECK_LIB_DIR) : "$platform_dir/lib"}]
set libs [list \
  $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib \
  $sram_dir/lib/${sram_2p}_$sram_corner.lib \
  $sram_dir/lib/${sram_1p}_$sram_corner.lib]

# READ LAYOUT
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $libs {
  if {![file exists $lib]} {
    puts "FAIL clocks/$corner: no Liberty view $lib"
    exit 1
  }
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database without the flow's SPEF is extracted with the platform's
# rules. A database without signal wires can only be estimated, which is noted.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne "" && [file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted with the platform's nominal rules"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "placement estimate, no wires in the database"
}

# ARRIVALS AT THE REGISTERS
# Skew is the spread of the late clock arrival over the flop clock pins of
# each clock. Every pin carries the same late derate of the SDC, so the early
# and late difference does not count as skew. Insertion is the mean of those
# arrivals. SRAM clock pins are shown beside it, unjudged.
sta::find_timing 1
puts "clock arrivals at $corner ($cell_corner cells, $sram_corner SRAMs), func, $parasitics"
puts [format "%-12s %6s %9s %9s %9s %9s" clock flops min_ns mean_ns max_ns skew_ps]
foreach clock {clk_core clk_ingress clk_reg} {
  set flop_arrivals {}
  set sram_arrivals {}
  set untimed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      lappend untimed [get_full_name $pin]
    } elseif {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flop_arrivals [sta::time_sta_ui [$path arrival]]
    } elseif {[get_full_name [lindex [$path pins] end]] eq $clock} {
      # A two-port SRAM lists both of its clock pins under each clock, so the path's source picks one.
      lappend sram_arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  if {[llength $untimed]} {
    fail "clocks/$corner/$clock: [llength $untimed] clock pins without an arrival, such as [lindex $untimed 0]"
  }
  if {![llength $flop_arrivals]} {
    fail "clocks/$corner/$clock: no flop clocked"
    continue
  }
  set low [tcl::mathfunc::min {*}$flop_arrivals]
  set high [tcl::mathfunc::max {*}$flop_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set skew_ps [expr {1000.0 * ($high - $low)}]
  puts [format "%-12s %6d %9.3f %9.3f %9.3f %9.1f" $clock [llength $flop_arrivals] $low $mean $high $skew_ps]
  if {[llength $sram_arrivals]} {
    puts [format "%-12s %6d %9.3f %9s %9.3f   SRAM clock pins" "" [llength $sram_arrivals] \
      [tcl::mathfunc::min {*}$sram_arrivals] "" [tcl::mathfunc::max {*}$sram_arrivals]]
  }
  if {$skew_ps > $skew_limit_ps} {
    fail [format "clocks/%s/%s: skew %.1f ps over %.0f ps" $corner $clock $skew_ps $skew_limit_ps]
  } else {
    puts [format "PASS clocks/%s/%s: skew %.1f ps, insertion %.3f ns" $corner $clock $skew_ps $mean]
  }
}

if {$failures} {
  puts "clock check of $def_file at $corner: $failures failures"
  exit 1
}
puts "clock check of $def_file at $corner: passed"
