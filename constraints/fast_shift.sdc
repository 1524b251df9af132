# SHIFT MODE OF THE 143.75 MHZ GRADE
# The block's shift constraints with the grade's crossing bound on the reset pins, scan outputs and crossings.
source [file join [file dirname [info script]] fast_grade.sdc]
source [file join [file dirname [info script]] shift.sdc]
