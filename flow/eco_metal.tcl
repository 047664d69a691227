# Metal-only change on a routed database: spare cells rewired from a list

set ::clock_tree_built 1
source flow/corners.tcl

set dir $::env(STAGE_DIR)/reports
file mkdir $dir
set prefix $::env(SPARE_PREFIX)

# state before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# rewiring list
# spare LABEL KIND NEAR      the nearest unused spare of KIND to instance NEAR
# input LABEL/PIN INST/PIN   the spare's input leaves its tie net for the net on INST/PIN
# output INST/PIN LABEL/PIN  INST/PIN leaves its net for the net the spare's output drives
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spares [dict create]
set used {}
proc nearest_spare {kind near} {
  lassign [centre [find_inst $near]] x y
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match ${::prefix}* $name] || $name in $::used
        || ![string match ${kind}_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "metal eco: no unused spare $kind left"
  }
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

proc pin_of {text} {
  lassign [split $text /] owner pin
  if {[dict exists $::spares $owner]} {
    set inst [dict get $::spares $owner]
  } else {
    set inst [find_inst $owner]
  }
  return [find_iterm $inst $pin]
}

# The incremental route takes each cut net's branch to its old pin off and
# keeps the rest of its wires, and adds the branches to new pins.
set touched [dict create]
proc touch {net role} {
  if {$net eq "NULL"} {
    return
  }
  set name [$net getName]
  if {![dict exists $::touched $name] || $role eq "cut"} {
    dict set ::touched $name $role
  }
}

# The database refuses to move pins of a dont_touch cell or net, so the
# marks are lifted for each edit and set again after it.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch]]
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      lappend marks $other [$other isDoNotTouch]
    }
  }
  foreach {object mark} $marks {
    $object setDoNotTouch 0
  }
  touch $old cut
  touch $net joined
  $iterm disconnect
  $iterm connect $net
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
}

proc output_net {iterm label} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $::block $::env(ECO_NET_PREFIX)_$label]
  move_pin $iterm $net
  return $net
}

global_route -start_incremental

set list_file [open $::env(ECO_REWIRING)]
set resolved [open $::env(STAGE_DIR)/used_spares.txt w]
puts $resolved "# spare instance, cell, label, distance (um) to the instance it serves"
set number 0
set edits 0
while {[gets $list_file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    spare {
      if {[llength $fields] != 4} {
        error "metal eco: line $number: expected spare LABEL KIND NEAR"
      }
      lassign $fields - label kind near
      lassign [nearest_spare $kind $near] inst distance
      dict set spares $label $inst
      lappend used [$inst getName]
      puts $resolved [format "%s %s %s %.1f" [$inst getName] [[$inst getMaster] getName] $label $distance]
    }
    input {
      lassign $fields - target source
      set iterm [pin_of $target]
      set net [[pin_of $source] getNet]
      if {$net eq "NULL"} {
        error "metal eco: line $number: $source is on no net"
      }
      move_pin $iterm $net
      incr edits
    }
    output {
      lassign $fields - load source
      set net [output_net [pin_of $source] [lindex [split $source /] 0]]
      move_pin [pin_of $load] $net
      incr edits
    }
    default {
      error "metal eco: line $number: unparsed: $line"
    }
  }
}
close $list_file
close $resolved
if {$edits == 0} {
  error "metal eco: the list $::env(ECO_REWIRING) holds no edit"
}
puts "metal eco: [llength $used] spares used, $edits pins moved, [dict size $touched] nets touched"

# The router leaves dont_touch nets alone, so the tie nets that lost a
# load are opened to it for this route.
set report [open $dir/touched_nets.txt w]
set kept_marks {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set role [dict get $touched $name]
  puts $report "$name $role [llength [$net getITerms]] pins"
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_marks $net
  }
}
close $report

# New wires stay on the change's own layers.
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -end_incremental
detailed_route -output_drc $dir/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
foreach net $kept_marks {
  $net setDoNotTouch 1
}
if {[file size $dir/eco_drc.rpt] > 0} {
  error "metal eco: the route left violations, see $dir/eco_drc.rpt"
}

# No cell may have moved, changed or appeared.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal eco: cell $name changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal eco: $changed cells changed, [llength [$block getInsts]] cells against [dict size $start_cells]"
}

save_stage eco
extract_for_timing eco
report_corners eco
