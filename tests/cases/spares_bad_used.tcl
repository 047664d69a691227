# Planted fault for the spare check with a list of used spares: one used
# flip-flop has moved 1 um east, and one listed name is no instance at all
# (the grid has no column 8). The list is written here and handed to the
# check in SPARE_USED, which the check reads after this file.

set used_list $::env(STAGE_DIR)/used.txt
set file [open $used_list w]
puts $file "# spares of a metal-only change"
puts $file "$::env(SPARE_PREFIX)g2_2_XOR2x1_14  u_fix.parity"
puts $file "$::env(SPARE_PREFIX)g5_1_DFFHQNx1_22  u_fix.parity_q"
puts $file "$::env(SPARE_PREFIX)g8_0_INVx2_0"
close $file
set ::env(SPARE_USED) $used_list

set inst [$block findInst $::env(SPARE_PREFIX)g5_1_DFFHQNx1_22]
if {$inst eq "NULL"} {
  error "no spare flip-flop to move"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $dbu}] $y
puts "[$inst getName] moved 1 um east, used list $used_list"
