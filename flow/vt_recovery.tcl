# Threshold recovery on the routed database, sourced by flow/eco.tcl
#
# Cells with setup slack to spare at the slow corner move to a higher
# threshold (SLVT to RVT or LVT, LVT to RVT). The flavors share their layout,
# so no wire changes. A swap stays only if every pin of the cell keeps
# POWER_SETUP_MARGIN of setup slack at the slow corner and its hold slack at
# the fast corner does not fall below HOLD_SLACK_MARGIN or its value before.
# A larger input pin slows the cell's drivers, so their slack may not fall
# below the margin either. Flip-flops keep their flavor, because their clock
# pins load the tree and would move every arrival on their leaf. The clock
# network, clock gates, macros and the port buffers are left alone.

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]
# Slacks are read in the constraints' unit (ps).
set setup_margin $::env(POWER_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# worst setup slack at the outputs that drive the cell's inputs
proc driver_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set value [get_property $driver slack_max]
      if {$value ne "" && $value ne "INF" && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc pin_slacks {inst_name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value ne "INF" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# candidates, most slack first
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor]} {
    continue
  }
  if {[regexp {^(ICG|TAP|FILL|DECAP|TIE)} $master]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    continue
  }
  set name [$inst getName]
  lassign [pin_slacks $name] setup hold
  if {$setup > $setup_margin} {
    lappend candidates [list $setup $name $base $flavor]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt recovery: [llength $candidates] candidates above $setup_margin ps"

set start_setup [sta::worst_slack_cmd max]
set original [dict create]
set swapped [dict create SL_R 0 SL_L 0 L_R 0]
set kept 0
foreach candidate $candidates {
  lassign $candidate -> name base flavor
  set cell [get_cells $name]
  lassign [pin_slacks $name] -> hold_before
  set hold_floor [expr {min($hold_before, $hold_margin)}]
  set driver_floor [expr {min([driver_slack $name], $setup_margin)}]
  set done 0
  foreach target [expr {$flavor eq "SL" ? {R L} : {R}}] {
    set lib_cell [lindex [get_lib_cells */${base}$target] 0]
    if {$lib_cell eq ""} {
      continue
    }
    replace_cell $cell $lib_cell
    lassign [pin_slacks $name] setup hold
    if {$setup >= $setup_margin && $hold >= $hold_floor && [driver_slack $name] >= $driver_floor} {
      dict incr swapped ${flavor}_$target
      dict set original $name ${base}$flavor
      set done 1
      break
    }
    replace_cell $cell [lindex [get_lib_cells */${base}$flavor] 0]
  }
  if {!$done} {
    incr kept
  }
}
puts "vt recovery: swapped [dict get $swapped SL_R] SLVT to RVT, [dict get $swapped SL_L] SLVT to LVT,\
 [dict get $swapped L_R] LVT to RVT; $kept kept"

# Slews that move behind a swapped cell can still take a path below the
# margin; the swapped cells on such paths go back.
set floor [expr {min($setup_margin, $start_setup)}]
for {set pass 1} {$pass <= 20 && [sta::worst_slack_cmd max] < $floor} {incr pass} {
  set reverted 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $floor] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
      if {[dict exists $original $name]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $original $name]] 0]
        dict unset original $name
        incr reverted
      }
    }
  }
  puts "vt recovery: pass $pass took back $reverted swaps"
  if {!$reverted} {
    break
  }
}
