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

# Each round repairs on extracted wires, lets the global router follow the
# moved and new cells, and routes only what changed.
tool_hook eco
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ($buffered + $delayed > 0 && $round == 1 || [failing])} {incr round} {
  puts "eco: round $round"
  global_route -start_incremental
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
