# Copies a SPEF with only the first half of its nets, cut at a net boundary
# so that the copy still reads without a parse error.
lassign $argv good truncated

set input [open $good]
set nets 0
while {[gets $input line] >= 0} {
  if {[string match "\\*D_NET *" $line]} {
    incr nets
  }
}
close $input
if {$nets < 2} {
  error "$good holds $nets nets, too few to cut"
}

set keep [expr {$nets / 2}]
set input [open $good]
set output [open $truncated w]
set seen 0
while {[gets $input line] >= 0} {
  if {[string match "\\*D_NET *" $line] && [incr seen] > $keep} {
    break
  }
  puts $output $line
}
close $input
close $output
puts "kept $keep of $nets nets of $good in $truncated"
