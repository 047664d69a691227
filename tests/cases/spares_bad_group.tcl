# Planted fault for the spare check: every cell of one group is removed.

# The database refuses to destroy a dont_touch instance or to take pins off
# a dont_touch net, so the group's marks are cleared first.
set group $::env(SPARE_PREFIX)g2_1
foreach net [$block getNets] {
  if {[string match ${group}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no group $group to remove"
}
puts "$removed cells of group $group removed"
