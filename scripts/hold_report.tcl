# Worst hold slacks of one mode at one corner, register to register apart
# from the port paths

set ::clock_tree_built 1
source flow/setup.tcl
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

set capture [all_registers -data_pins]
set macro_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
}

proc worst {label args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "%-24s none" $label]
    return
  }
  # one path comes back for each path group, so the worst is searched
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts [format "%-24s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "mode $::env(HOLD_MODE) corner $::env(HOLD_CORNER)"
worst "register to register" -from [all_registers -clock_pins] -to $capture
worst "register to macro" -from [all_registers -clock_pins] -to $macro_pins
worst "macro to register" -from $macro_pins -to $capture
worst "input ports" -from [all_inputs]
worst "output ports" -to [all_outputs]
worst "all" 
report_checks -path_delay min -from [all_registers -clock_pins] -to $capture -group_path_count 5 -format end
