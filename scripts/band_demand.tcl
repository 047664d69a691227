# East-west routing demand through the column of the delay buffers, against
# the tracks of the band between the two pairs

source flow/setup.tcl

set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# column and band from the delay buffers
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DB_CELL)} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] != 4} {
  error "band_demand: expected four $::env(DB_CELL), found [llength $boxes]"
}
set column_x0 1e9
set column_x1 -1e9
set north_y0 1e9
set south_y1 -1e9
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0}]
foreach box $boxes {
  set column_x0 [expr {min($column_x0, [um [$box xMin]])}]
  set column_x1 [expr {max($column_x1, [um [$box xMax]])}]
  if {[$box yMin] > $middle} {
    set north_y0 [expr {min($north_y0, [um [$box yMin]])}]
  } else {
    set south_y1 [expr {max($south_y1, [um [$box yMax]])}]
  }
}
set band [expr {$north_y0 - $south_y1}]
puts [format "band: column %.2f to %.2f um, band %.2f to %.2f um, %.2f um tall" \
  $column_x0 $column_x1 $south_y1 $north_y0 $band]

# tracks across the band
foreach {layer pitch} {M2 0.036 M4 0.048 M6 0.064} {
  puts [format "band: %s tracks %d" $layer [expr {int($band / $pitch)}]]
}

# Nets with pins on both sides of the column must cross it, through the band
# or over the macros on M4 and M6, which the register files leave open.
set crossing 0
set in_band 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west 0
  set east 0
  set band_pin 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [um $x]
    set y [um $y]
    if {$x < $column_x0} { set west 1 }
    if {$x > $column_x1} { set east 1 }
    if {$y > $south_y1 && $y < $north_y0} { set band_pin 1 }
  }
  if {$west && $east} {
    incr crossing
    if {$band_pin} {
      incr in_band
    }
  }
}
puts "band: nets across the column $crossing, of which $in_band have a pin inside the band's rows"
