source constraints/func.sdc
# The frame-valid output loses its budget.
unset_output_delay -clock clk_core [get_ports tx_valid]
