source flow/settings.tcl

# The check must refuse a 20 um keep-out and an unflipped south row.
set macro_halo 20.0
set south_orient R0
