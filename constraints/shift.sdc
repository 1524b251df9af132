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

# SCAN DATA
# Chains of every domain are timed against clk_core, which runs in phase with the other two in this mode.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 16.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 16.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# FUNCTIONAL PORTS
set ingress_in [get_ports {src*_valid src*_data[*] src*_bytes[*] src*_eop}]
set ingress_out [get_ports src*_ready]
set outside [at_mean_arrival clk_ingress]
set_input_delay {*}$outside -max 16.0 $ingress_in
set_input_delay {*}$outside -min 0.0 $ingress_in
set_output_delay {*}$outside -max 16.0 $ingress_out
set_output_delay {*}$outside -min 0.0 $ingress_out

set core_in [get_ports {tx_pull clcw_valid clcw_data[*]}]
set core_out [get_ports {tx_data[*] tx_valid tx_sof}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 16.0 $core_in
set_input_delay {*}$outside -min 0.0 $core_in
set_output_delay {*}$outside -max 16.0 $core_out
set_output_delay {*}$outside -min 0.0 $core_out

set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 16.0 $reg_in
set_input_delay {*}$outside -min 0.0 $reg_in
set_output_delay {*}$outside -max 16.0 $reg_out
set_output_delay {*}$outside -min 0.0 $reg_out

# RESETS
set resets [get_ports {rst_core_n rst_ingress_n rst_reg_n}]
# With test_mode set, each reset pin reaches the clears of its whole domain directly, so it is bounded rather than timed to a clock.
set_max_delay 8.0 -ignore_clock_latency -from $resets
# No hold check on an asynchronous pin.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# The two-port SRAMs are clocked by both domains, so they are left out of the lists to keep their own write and read paths timed.
proc domain_registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    if {![llength [get_pins -quiet [get_full_name $cell]/B_CLK]]} {
      lappend found $cell
    }
  }
  return $found
}

set core_regs [domain_registers clk_core]
set ingress_regs [domain_registers clk_ingress]
set reg_regs [domain_registers clk_reg]
# Chains never cross domains, so the functional crossings keep the bound they have in func, with no hold check, rather than gaining hold repairs that shift does not need.
set_max_delay 8.0 -ignore_clock_latency -from $ingress_regs -to $core_regs
set_false_path -hold -from $ingress_regs -to $core_regs
set_max_delay 8.0 -ignore_clock_latency -from $core_regs -to $ingress_regs
set_false_path -hold -from $core_regs -to $ingress_regs
set_max_delay 8.0 -ignore_clock_latency -from $reg_regs -to $core_regs
set_false_path -hold -from $reg_regs -to $core_regs
set_max_delay 8.0 -ignore_clock_latency -from $core_regs -to $reg_regs
set_false_path -hold -from $core_regs -to $reg_regs
