# Planted fault for the spare check: one spare flip-flop is taken off its clock tree.

set inst [$block findInst $::env(SPARE_PREFIX)g3_1_DFFHQNx1_22]
if {$inst eq "NULL"} {
  error "no spare flip-flop to take off the tree"
}
set pin [$inst findITerm CLK]
set net [$pin getNet]

# The clock net stays as it is, and the flip-flop keeps its dont_touch mark.
$inst setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
puts "[$inst getName]/CLK disconnected from [$net getName]"
