# Functional ECO on a routed database: the patch of scripts/eco_cones.py,
# placed with every other cell locked, repaired, and routed incrementally

set ::clock_tree_built 1
source flow/corners.tcl

set dir $::env(STAGE_DIR)/reports
file mkdir $dir
set prefix $::env(ECO_PREFIX)

# state before the change
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# netlist edits
set touched_nets [dict create]
set new_insts {}
set new_registers {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched_nets $name 1
  return $net
}

proc eco_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

proc eco_add_cell {name master_name connections} {
  set inst [eco_inst $name $master_name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
}

proc eco_add_register {name master_name clock output connections} {
  set inst [eco_inst $name $master_name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  [$inst findITerm QN] connect [eco_net $output]
  lappend ::new_registers [list $inst $clock]
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

# A pin of an old register's output tree that the new register takes, or
# that goes back to the old register's output (through one shared inverter
# where the tree inverts).
proc eco_rewire {inst_name pin side polarity old_net new_net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  if {$side eq "new"} {
    set target [eco_net $new_net]
  } elseif {$polarity == 0} {
    set target [eco_net $old_net]
  } else {
    set name ${::prefix}_keep_[regsub -all {\W} $old_net _]
    if {[$::block findInst $name] eq "NULL"} {
      set inverter [eco_inst $name $::env(ECO_INVERTER)]
      [$inverter findITerm A] connect [eco_net $old_net]
      [$inverter findITerm Y] connect [eco_net ${name}_n]
    }
    set target [eco_net ${name}_n]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
  }
  $iterm disconnect
  $iterm connect $target
}

set removed 0
proc eco_remove_cell {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

source $::env(ECO_PATCH)
set patch_nets $touched_nets

global_connect

# nets left without a pin go
set emptied 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr emptied
  }
}
puts "eco: [llength $new_insts] cells added ([llength $new_registers] registers), $removed removed, $emptied nets emptied"

# Each new cell starts at the mean of the placed pins it connects to, a few
# passes so that chains of new cells follow their placed ends.
proc connected_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $placed [$peer getName]]} {
        lappend points [dict get $placed [$peer getName]]
      }
    }
  }
  return $points
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set core [$block getCoreArea]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set points [connected_points $inst $placed]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    dict set placed [$inst getName] [list $x $y]
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {max([$core xMin], $x)}] [expr {max([$core yMin], $y)}]
  $inst setPlacementStatus PLACED
}

# Only new cells move: every start cell is locked until the stage ends, since
# repair legalises its buffers too.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement

# New registers take the clock leaf and scan enable of the nearest
# register of their clock, and follow it in its scan chain.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

set scan_file [open $dir/eco_scan.rpt w]
foreach item $new_registers {
  lassign $item inst clock
  lassign [$inst getLocation] x y
  set candidates {}
  foreach other [$block getInsts] {
    if {![dict exists $start_insts [$other getName]] || [$other findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set chosen NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    if {[clock_port [$other findITerm CLK]] ne $clock || [scan_successor $other] eq "NULL"} {
      continue
    }
    if {[string match $::env(SCAN_SYNC_FIRST) [[[scan_successor $other] getInst] getName]]} {
      continue
    }
    set chosen $other
    break
  }
  if {$chosen eq "NULL"} {
    error "eco: no register of $clock to follow for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$chosen findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
  set successor [scan_successor $chosen]
  set chain_net [[$chosen findITerm QN] getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  foreach net [list [[$chosen findITerm CLK] getNet] [[$chosen findITerm SE] getNet] $chain_net \
                 [[$inst findITerm QN] getNet]] {
    dict set touched_nets [$net getName] 1
  }
  puts $scan_file "[$inst getName] $clock after [$chosen getName] before [[$successor getInst] getName]"
}
close $scan_file

# Repair touches only the new cells: every start cell keeps its size, and
# new buffers may go on any net.
proc repair_new {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  # only nets that reach a new cell or that the patch rewired may take
  # buffers
  set kept_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $::patch_nets [$net getName]]} {
      continue
    }
    set reaches 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::start_insts [[$iterm getInst] getName]]} {
        set reaches 1
        break
      }
    }
    if {!$reaches} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  detailed_placement
  check_placement
}

# cells that are new or changed since the last snapshot, and their nets
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc mark_changed {before} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched_nets [$net getName] 1
      }
    }
  }
}

# Nets whose pins changed or moved lose their wires and are routed again.
proc route_touched {round} {
  set count 0
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  dict set ::rerouted $round $count
  puts "eco: round $round, wires of $count nets removed"
  set ::touched_nets [dict create]
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc_$round.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
  extract_for_timing eco_$round
  report_corners eco_$round
}

proc failing {} {
  set count 0
  foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
      incr count
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set rerouted [dict create]
estimate_parasitics -placement
report_corners eco_placed
repair_new
mark_changed $start_insts
route_touched 0

# Later rounds repair on the extracted wires of the round before.
for {set round 1} {$round <= $::env(ECO_FUNCTIONAL_ROUNDS) && [failing]} {incr round} {
  set before [snapshot]
  global_route -start_incremental
  repair_new
  mark_changed $before
  route_touched $round
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
save_stage eco
