# FUNCTIONAL MODE OF THE 143.75 MHZ GRADE
# The block's functional constraints at the grade's period, uncertainty and crossing bound.
source [file join [file dirname [info script]] fast_grade.sdc]
source [file join [file dirname [info script]] func.sdc]
