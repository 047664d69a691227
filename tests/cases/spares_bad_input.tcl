# Planted fault for the spare check: one spare input is left floating.

set inst [$block findInst $::env(SPARE_PREFIX)g5_2_NAND2x1_6]
if {$inst eq "NULL"} {
  error "no spare NAND2 to disconnect"
}
set pin [$inst findITerm B]
set net [$pin getNet]

# Pins of dont_touch objects cannot be disconnected, so both marks are
# cleared and the instance's put back, to leave one fault only.
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "[$inst getName]/B disconnected"
