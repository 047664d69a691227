# Layout with a planted fault for the cell check: cells are swapped for
# their SLVT twins, every LVT cell first and then RVT cells, until SLVT
# holds most of the cells, well over the check's limit on any netlist.

set skip_constraints 1
source flow/setup.tcl

set target_pct 60.0

# cells as the check counts them
set cells 0
set slvt 0
set candidates [dict create L {} R {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavor]} {
    continue
  }
  if {$flavor eq "SL"} {
    incr slvt
    continue
  }
  # Spare cells are dont_touch, and the database refuses to swap them.
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && ![$inst isDoNotTouch]} {
    dict lappend candidates $flavor [list $inst $twin]
  }
}
if {$cells == 0} {
  error "no cells in $::env(STAGE_INPUT)"
}

# swaps
set swapped [dict create L 0 R 0]
foreach flavor {L R} {
  foreach pair [dict get $candidates $flavor] {
    if {100.0 * $slvt / $cells >= $target_pct} {
      break
    }
    lassign $pair inst twin
    $inst swapMaster $twin
    incr slvt
    dict incr swapped $flavor
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "%d LVT and %d RVT cells swapped to SLVT, SLVT share %.1f %% of %d cells" \
  [dict get $swapped L] [dict get $swapped R] $share $cells]
if {$share < $target_pct} {
  error [format "the SLVT share reached only %.1f %%, short of %.0f %%" $share $target_pct]
}

save_stage $::env(STAGE_NAME)
