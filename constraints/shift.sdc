# GRADE
# The bound on crossings is the block's unless a speed grade's constraints set it first and then read this file.
if {![info exists crossing_bound_ns]} { set crossing_bound_ns 8.0 }

# CLOCKS
# The tester drives every clock at 25 MHz in shift.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ingress -period 40.0 [get_ports clk_ingress]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# In shift every flop loads from its chain and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set outside {}
foreach clock {clk_core clk_ingress clk_reg} {
  dict set outside $clock [at_mean_arrival $clock]
}

# SCAN DATA
# Each chain stays in one domain, so each scan pin is timed against the clock of the flops that it meets. A pin that meets no flop yet is timed against clk_core.
set register_clock {}
foreach clock {clk_core clk_ingress clk_reg} {
  foreach cell [all_registers -clock $clock] {
    dict set register_clock [get_full_name $cell] $clock
  }
}

proc chain_clock {cells register_clock} {
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $register_clock $name]} {
      return [dict get $register_clock $name]
    }
  }
  return clk_core
}

foreach port [get_ports {scan_in[*]}] {
  set reference [dict get $outside [chain_clock [get_fanout -from $port -endpoints_only -flat -only_cells] $register_clock]]
  set_input_delay {*}$reference -max 16.0 $port
  set_input_delay {*}$reference -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set reference [dict get $outside [chain_clock [get_fanin -to $port -startpoints_only -flat -only_cells] $register_clock]]
  set_output_delay {*}$reference -max 16.0 $port
  set_output_delay {*}$reference -min 0.0 $port
}

# FUNCTIONAL PORTS
set ingress_in [get_ports {src*_valid src*_data[*] src*_bytes[*] src*_eop}]
set ingress_out [get_ports src*_ready]
set reference [dict get $outside clk_ingress]
set_input_delay {*}$reference -max 16.0 $ingress_in
set_input_delay {*}$reference -min 0.0 $ingress_in
set_output_delay {*}$reference -max 16.0 $ingress_out
set_output_delay {*}$reference -min 0.0 $ingress_out

set core_in [get_ports {tx_pull clcw_valid clcw_data[*]}]
set core_out [get_ports {tx_data[*] tx_valid tx_sof}]
set reference [dict get $outside clk_core]
set_input_delay {*}$reference -max 16.0 $core_in
set_input_delay {*}$reference -min 0.0 $core_in
set_output_delay {*}$reference -max 16.0 $core_out
set_output_delay {*}$reference -min 0.0 $core_out

set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set reference [dict get $outside clk_reg]
set_input_delay {*}$reference -max 16.0 $reg_in
set_input_delay {*}$reference -min 0.0 $reg_in
set_output_delay {*}$reference -max 16.0 $reg_out
set_output_delay {*}$reference -min 0.0 $reg_out

# RESETS
set resets [get_ports {rst_core_n rst_ingress_n rst_reg_n}]
# With test_mode set, each reset pin reaches the clears of its whole domain directly, so it is bounded rather than timed to a clock.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from $resets
# No hold check on an asynchronous pin.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# No chain crosses domains, so the functional crossings keep the bound that they have in func, with no hold check, rather than gaining hold repairs that shift does not need.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingress]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingress]
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
