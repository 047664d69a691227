# ECO on the routed database: timing and limits left after detailed routing

set ::clock_tree_built 1
source flow/corners.tcl

set dir $::env(STAGE_DIR)/reports
file mkdir $dir
extract_for_timing eco_start
report_corners eco_start

proc failing {} {
  set count 0
  foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
      incr count
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Power recovery: cells with setup slack to spare move to a higher
# threshold, down to POWER_SETUP_MARGIN. The flavors share their layout, so
# nothing is routed again.
if {$::env(POWER_RECOVERY) > 0} {
  puts "eco: power recovery"
  source flow/vt_recovery.tcl
  report_corners eco_power
}

# Register-file input pins
# The register files' check tables end at 227 ps of data slew. A pin that is
# driven slower than MACRO_PIN_SLEW (ps) gets a buffer of its own, so that no
# timer extrapolates its checks.
set buffered 0
if {$::env(MACRO_PIN_SLEW) > 0} {
  set macros [get_cells -filter "ref_name =~ fakeregfile*"]
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(MACRO_PIN_SLEW)} {
      puts "eco: [get_full_name $pin] slew [format %.1f $slew] ps, buffered"
      insert_buffer -buffer_cell $::env(MACRO_PIN_BUFFER) -load_pins $pin -buffer_name macro_pin_buf \
        -net_name macro_pin_net
      incr buffered
    }
  }
  puts "eco: $buffered register-file pins buffered"
}

# Late clock at named registers
# A register matching ECO_CLOCK_DELAY whose own paths out keep
# ECO_CLOCK_DELAY_ROOM (ps) gets its clock through one more buffer, which
# moves its capture edge later. One buffer on each clock net drives all of
# that net's chosen registers.
set delayed 0
if {[info exists ::env(ECO_CLOCK_DELAY)] && [llength $::env(ECO_CLOCK_DELAY)] > 0} {
  set loads [dict create]
  set cells {}
  foreach pattern $::env(ECO_CLOCK_DELAY) {
    set found [get_cells $pattern]
    if {[llength $found] == 0} {
      error "eco: no register matches $pattern"
    }
    lappend cells {*}$found
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    set paths [find_timing_paths -from $cell -path_delay max -group_path_count 1]
    set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    if {$room < $::env(ECO_CLOCK_DELAY_ROOM)} {
      puts "eco: $name keeps [format %.1f $room] ps on its own paths out, clock not delayed"
      continue
    }
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    puts "eco: $name keeps [format %.1f $room] ps on its own paths out, clock delayed"
  }
  dict for {net pins} $loads {
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_BUFFER) -load_pins $pins -buffer_name eco_clock_delay \
      -net_name eco_clock_delay_net
    incr delayed
  }
  puts "eco: $delayed clock nets with a delay buffer"
}

# Early clock at named registers
# Registers matching ECO_CLOCK_EARLY leave their leaf net for a buffer on
# the tree's net ECO_CLOCK_EARLY_LEVELS levels up, one buffer for each leaf
# net that they leave, which moves their launch edge earlier by all but one
# of those levels. It runs inside the first round,
# so the incremental router takes the moved pins.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_early {} {
  set groups [dict create]
  foreach pattern $::env(ECO_CLOCK_EARLY) {
    set found [get_cells $pattern]
    if {[llength $found] == 0} {
      error "eco: no register matches $pattern"
    }
    foreach cell $found {
      set inst [$::block findInst [get_full_name $cell]]
      set iterm [$inst findITerm CLK]
      set net [$iterm getNet]
      set up $net
      for {set level 1} {$level <= $::env(ECO_CLOCK_EARLY_LEVELS)} {incr level} {
        set driver [net_driver $up]
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
          error "eco: no clock buffer $level levels above [get_full_name $cell]"
        }
        set up [input_net $driver]
      }
      dict lappend groups [$net getName] [list [$up getName] $iterm]
    }
  }
  set master [[ord::get_db] findMaster $::env(ECO_CLOCK_EARLY_BUFFER)]
  set index 0
  dict for {leaf_name members} $groups {
    set up_name [lindex $members 0 0]
    set up [$::block findNet $up_name]
    set iterms {}
    foreach member $members {
      lappend iterms [lindex $member 1]
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      set old [$iterm getNet]
      if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
      }
      $iterm disconnect
    }
    set buffer [odb::dbInst_create $::block $master eco_clock_early_$index]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block eco_clock_early_net_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $up
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$up getWire] ne "NULL"} {
      odb::dbWire_destroy [$up getWire]
    }
    puts "eco: [llength $iterms] registers of $leaf_name on $up_name through eco_clock_early_$index"
    incr index
  }
  global_connect
  return $index
}

set early 0
set early_wanted [expr {[info exists ::env(ECO_CLOCK_EARLY)] && [llength $::env(ECO_CLOCK_EARLY)] > 0}]

# Each round repairs on extracted wires, lets the global router follow the
# moved and new cells, and routes only what changed.
tool_hook eco
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ($buffered + $delayed + $early_wanted > 0 && $round == 1 || [failing])} {incr round} {
  puts "eco: round $round"
  global_route -start_incremental
  if {$round == 1 && $early_wanted} {
    set early [clock_early]
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $dir/eco_drc_$round.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
  extract_for_timing eco_$round
  report_corners eco_$round
}

save_stage eco
