# Planted fault for the spare check: every spare XOR2 of the west column of
# groups is moved 30 um east, which leaves the cells along the west edge
# farther than the limit from any XOR2. One missing group would not do,
# because its neighbours still cover its area.

set moved 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)g0_*_XOR2x1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 30 * $dbu}] $y
    incr moved
  }
}
if {$moved == 0} {
  error "no spare XOR2 in the west column"
}
puts "$moved spare XOR2 cells of column 0 moved 30 um east"
