# Planted fault for the spare check: the data input of one spare flip-flop
# is moved from its tie net to the scan enable net.

set inst [$block findInst $::env(SPARE_PREFIX)g6_2_DFFHQNx1_23]
set port [$block findBTerm scan_en]
if {$inst eq "NULL" || $port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no spare flip-flop or no scan enable net"
}
set pin [$inst findITerm D]
set tie_net [$pin getNet]
set scan_net [$port getNet]

# Pins of dont_touch objects cannot be moved, so the marks are cleared and
# put back.
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $scan_net
$inst setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "[$inst getName]/D moved from [$tie_net getName] to [$scan_net getName]"
