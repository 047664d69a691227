# Slew at every cell pin and load on every driven net of a routed layout at one corner

set ::clock_tree_built 1
set skip_constraints 1
source flow/setup.tcl

read_sdc $::env(TABLE_RANGE_SDC)
read_spef $::env(TABLE_RANGE_SPEF)
# router's own timing options, if any, as the SDC read-back uses them
if {[file exists tools/pnr_readback.tcl]} {
  source tools/pnr_readback.tcl
}

set table [open $::env(TABLE_RANGE_OUT) w]
puts $table "# written by scripts/table_range.tcl from $::env(STAGE_INPUT), $::env(TABLE_RANGE_SDC) and $::env(TABLE_RANGE_SPEF)"
puts $table "# units: time [sta::unit_scale time] capacitance [sta::unit_scale capacitance]"
puts $table [join {instance cell pin direction logic slew_max_rise slew_max_fall slew_min_rise slew_min_fall net load} "\t"]

# The logic column holds the pin's constant value (0 or 1) from case analysis
# and tie cells, or X. The timer disables every arc into or out of a constant
# pin, so the comparison skips those. An output without a net gets an empty
# net and load.
set written 0
set without_liberty 0
foreach instance [get_cells -hierarchical *] {
  # A cell without a Liberty view reads back as NULL. Fill, tap and end cells
  # have no signal pins, and any other such cell is listed for the comparison
  # to fail on.
  set cell [get_property $instance liberty_cell]
  if {$cell in {"" NULL}} {
    incr without_liberty
    if {[llength [get_pins -of_objects $instance]]} {
      puts $table "# no Liberty cell: [get_full_name $instance] [get_property $instance ref_name]"
    }
    continue
  }
  set cell_name [get_name $cell]
  set instance_name [get_full_name $instance]
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin liberty_port] in {"" NULL}} {
      continue
    }
    set direction [get_property $pin direction]
    # An open pin (a spare cell's output) can come back as an object
    # without a name, which counts as no net.
    set net [get_nets -quiet -of_objects $pin]
    set net_name ""
    set load ""
    if {$net ne "" && ![catch {get_full_name $net} name]} {
      set net_name $name
      if {$direction ne "input"} {
        set load [format %.4f [get_property $net capacitance]]
      }
    }
    set slews {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend slews [format %.3f [get_property $pin $property]]
    }
    puts $table [join [list $instance_name $cell_name [get_property $pin lib_pin_name] $direction \
      [sta::pin_sim_logic_value $pin] {*}$slews $net_name $load] "\t"]
    incr written
  }
}
close $table
puts "table_range: $written pins written to $::env(TABLE_RANGE_OUT), $without_liberty instances without a Liberty cell"
