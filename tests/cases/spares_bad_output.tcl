# Planted fault for the spare check: the output of one spare inverter is
# joined to the output net of the nearest function cell.

set inst [$block findInst $::env(SPARE_PREFIX)g4_1_INVx2_2]
if {$inst eq "NULL"} {
  error "no spare INVx2 to join"
}
lassign [$inst getLocation] x y

# nearest function cell with a driven signal net
set best {}
foreach other [$block getInsts] {
  if {[string first $::env(SPARE_PREFIX) [$other getName]] == 0 || [[$other getMaster] isBlock]} {
    continue
  }
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net [$other getName]]
      }
    }
  }
}
if {$best eq ""} {
  error "no function net near [$inst getName]"
}
lassign $best distance net driver

# The spare's dont_touch mark is cleared for the change and put back.
$inst setDoNotTouch 0
[$inst findITerm Y] connect $net
$inst setDoNotTouch 1
puts "[$inst getName]/Y joined to [$net getName], the output of $driver"
