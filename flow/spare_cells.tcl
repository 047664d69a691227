# Spare cell groups on a grid over the core, after global placement

proc spare_microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc spare_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Obstacles: macros with their halos and the placement blockages
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
    [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
      [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
  }
}

set core [$block getCoreArea]
set core_x0 [spare_microns [$core xMin]]
set core_y0 [spare_microns [$core yMin]]
set core_x1 [spare_microns [$core xMax]]
set core_y1 [spare_microns [$core yMax]]

# A group needs about SPARE_GROUP_SIZE um square of free rows around its
# point, so a point is free only that far from every obstacle.
set clearance [expr {$::env(SPARE_GROUP_SIZE) / 2.0}]
proc spare_point_free {x y} {
  global obstacles clearance core_x0 core_y0 core_x1 core_y1
  if {$x - $clearance < $core_x0 || $x + $clearance > $core_x1 ||
      $y - $clearance < $core_y0 || $y + $clearance > $core_y1} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x + $clearance > $x0 && $x - $clearance < $x1 && $y + $clearance > $y0 && $y - $clearance < $y1} {
      return 0
    }
  }
  return 1
}

# A grid point under an obstacle moves to the nearest free point, searched
# outward in steps of one micron.
proc spare_nearest_free {x y} {
  if {[spare_point_free $x $y]} {
    return [list $x $y]
  }
  for {set radius 1} {$radius <= 40} {incr radius} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        if {[spare_point_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          lappend best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
    if {[llength $best] > 0} {
      return [lindex [lsort -real -index 0 $best] 0]
    }
  }
  error "spare cells: no free point within 40 um of $x $y"
}

# cells of one group, and the pins tied high
set group_cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] cell count
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cells: no cell $cell"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells $master
  }
}
set tie_low [[ord::get_db] findMaster $::env(SPARE_TIE_LOW)]
set tie_high [[ord::get_db] findMaster $::env(SPARE_TIE_HIGH)]
set high_pins $::env(SPARE_HIGH_PINS)
set tie_load $::env(SPARE_TIE_LOAD)

# Sign-off wants every register clocked, so the spare flip-flops hang on
# the root net of SPARE_CLOCK and the tree builder balances them with its
# other sinks.
set spare_clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_rows 3

set pitch_x [expr {($core_x1 - $core_x0) / $::env(SPARE_COLUMNS)}]
set pitch_y [expr {($core_y1 - $core_y0) / $::env(SPARE_ROWS)}]
set prefix $::env(SPARE_PREFIX)
set spare_count 0
set moved 0

for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
  for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
    set grid_x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    lassign [spare_nearest_free $grid_x $grid_y] x y
    if {$x != $grid_x || $y != $grid_y} {
      incr moved
    }
    set group ${prefix}g${column}_${row}

    # The group's cells start in three rows around its point and are
    # legalized with the rest.
    set widths 0
    foreach master $group_cells {
      incr widths [$master getWidth]
    }
    set row_width [expr {$widths / $group_rows}]
    set start_x [expr {[spare_dbu $x] - $row_width / 2}]
    set start_y [expr {[spare_dbu $y] - $row_height * $group_rows / 2}]
    set offset 0
    set lane 0
    set index 0
    set loads {}
    set high_loads {}
    foreach master $group_cells {
      set name ${group}_[regsub {_ASAP7_75t_.*$} [$master getName] {}]_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$start_x + $offset}] [expr {$start_y + $lane * $row_height}]
      $inst setPlacementStatus PLACED
      incr offset [$master getWidth]
      if {$offset >= $row_width && $lane < $group_rows - 1} {
        set offset 0
        incr lane
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          [$inst findITerm [$mterm getName]] connect $spare_clock
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[lsearch -exact $high_pins [$mterm getName]] >= 0} {
          lappend high_loads [$inst findITerm [$mterm getName]]
        } else {
          lappend loads [$inst findITerm [$mterm getName]]
        }
      }
      incr index
    }

    # Inputs tied in groups of at most SPARE_TIE_LOAD, each group to a tie
    # cell of its own beside the spares.
    set ties 0
    foreach {kind master pins} [list lo $tie_low $loads hi $tie_high $high_loads] {
      for {set first 0} {$first < [llength $pins]} {incr first $tie_load} {
        set name ${group}_tie${kind}_$ties
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$start_x + $row_width + $ties * [$master getWidth]}] $start_y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm [expr {$kind eq "lo" ? "L" : "H"}]] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_load - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        incr ties
      }
    }
    incr spare_count [llength $group_cells]
  }
}

# Supplies, and no optimization may touch or remove a spare. The
# flip-flops stay free until their tree is built, because the tree builder
# stops on a dont_touch sink.
global_connect
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spare cells: %d groups of %d cells, %d moved off an obstacle, pitch %.2f x %.2f um" \
  [expr {$::env(SPARE_COLUMNS) * $::env(SPARE_ROWS)}] [llength $group_cells] $moved $pitch_x $pitch_y]
