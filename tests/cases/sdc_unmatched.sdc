source constraints/func.sdc
# A port that the design lacks.
set_false_path -from [get_ports src4_valid]
