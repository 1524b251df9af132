read_db $::env(CASE_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(CASE_SPARE)]
if {$inst eq "NULL"} {
  error "no spare $::env(CASE_SPARE)"
}
set iterm [$inst findITerm $::env(CASE_PIN)]
puts "[$inst getName]/$::env(CASE_PIN) taken off [[$iterm getNet] getName]"
# The spare and its tie net are dont_touch, which the database enforces, so
# both are released for the cut and kept again.
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
write_db $::env(CASE_OUT_DB)
