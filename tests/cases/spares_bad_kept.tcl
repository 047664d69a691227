# Planted fault for the spare check: one spare cell and one tie net lose
# their dont_touch marks.

set inst [$block findInst $::env(SPARE_PREFIX)g1_2_XOR2x1_16]
set net [$block findNet $::env(SPARE_PREFIX)g6_0_tielo_1_net]
if {$inst eq "NULL" || $net eq "NULL"} {
  error "no spare XOR2 or no tie net to clear"
}
$inst setDoNotTouch 0
$net setDoNotTouch 0
puts "dont_touch cleared on [$inst getName] and [$net getName]"
