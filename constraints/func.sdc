# GRADE
# The block's core period, its setup uncertainty and the bound on crossings. A speed grade's constraints set these three first and then read this file.
if {![info exists core_period_ns]} { set core_period_ns 8.421 }
if {![info exists core_setup_uncertainty_ns]} { set core_setup_uncertainty_ns 0.253 }
if {![info exists crossing_bound_ns]} { set crossing_bound_ns 8.0 }

# CLOCKS
create_clock -name clk_core -period $core_period_ns [get_ports clk_core]
create_clock -name clk_ingress -period 10.0 [get_ports clk_ingress]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup $core_setup_uncertainty_ns [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ingress]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode holds scan shift off and keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS
set ingress_in [get_ports {src*_valid src*_data[*] src*_bytes[*] src*_eop}]
set ingress_out [get_ports src*_ready]
set outside [at_mean_arrival clk_ingress]
set_input_delay {*}$outside -max 4.0 $ingress_in
set_input_delay {*}$outside -min 0.0 $ingress_in
set_output_delay {*}$outside -max 4.0 $ingress_out
set_output_delay {*}$outside -min 0.0 $ingress_out

# FRAME OUTPUT AND CLCW
set tx_in [get_ports tx_pull]
set tx_out [get_ports {tx_data[*] tx_valid tx_sof}]
set clcw_in [get_ports {clcw_valid clcw_data[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.4 $tx_in
set_input_delay {*}$outside -min 0.0 $tx_in
set_output_delay {*}$outside -max 3.4 $tx_out
set_output_delay {*}$outside -min 0.0 $tx_out
set_input_delay {*}$outside -max 4.6 $clcw_in
set_input_delay {*}$outside -min 0.0 $clcw_in

# REGISTER PORT
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 16.0 $reg_in
set_input_delay {*}$outside -min 0.0 $reg_in
set_output_delay {*}$outside -max 16.0 $reg_out
set_output_delay {*}$outside -min 0.0 $reg_out

# RESETS
set resets [get_ports {rst_core_n rst_ingress_n rst_reg_n}]
# Each reset asserts at any time and is released through a synchronizer in its own domain, so the pin is bounded rather than timed to a clock.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from $resets
# No hold check on an asynchronous pin.
set_false_path -hold -from $resets

# SCAN DATA
# The chip holds the scan inputs low outside test, and the flops ignore them while scan_en is low.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The last flop of each chain still drives its scan output, which nothing samples outside shift and whose chain may lie in any domain, so it is bounded like an asynchronous pin.
set_max_delay $crossing_bound_ns -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check on an idle scan output.
set_false_path -hold -to [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# Gray pointers, end-FIFO words and reset states into the core domain end in vcm_sync stages or in words read under one, so the delay is bounded to keep their bits within a core period.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_ingress] -to [get_clocks clk_core]
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ingress] -to [get_clocks clk_core]
# Read pointers, flush flags and reset states back to the ingress domain, bounded the same way.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingress]
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingress]
# Register request with its held address and data, bounded the same way.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge with its held read data, bounded the same way.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
