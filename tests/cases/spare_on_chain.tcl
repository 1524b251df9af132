read_db $::env(CASE_DB)
set block [ord::get_db_block]
set spare [$block findInst $::env(CASE_SPARE)]
if {$spare eq "NULL"} {
  error "no spare $::env(CASE_SPARE)"
}

set target ""
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  error "no chain flop"
}
set chain_net [[$target findITerm SCD] getNet]

# The spare and its tie net are dont_touch, which the database enforces, so
# both are released for the change and kept again.
set tie_net [[$spare findITerm SCD] getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $chain_net
set joined [odb::dbNet_create $block spare_chain_joined]
[$spare findITerm Q] connect $joined
[$target findITerm SCD] disconnect
[$target findITerm SCD] connect $joined
$tie_net setDoNotTouch 1
$spare setDoNotTouch 1
puts "[$spare getName] between [$chain_net getName] and [$target getName]/SCD"

if {[info exists ::env(CASE_OUT_DB)]} {
  write_db $::env(CASE_OUT_DB)
}
if {[info exists ::env(CASE_OUT_DEF)]} {
  write_def $::env(CASE_OUT_DEF)
}
