# One mode's hand-off SDC read back on the final netlist at one corner

# The netlist is read from Verilog with the LEF, as a top reads the hand-off
# netlist, so no database is loaded.
unset -nocomplain ::env(STAGE_INPUT)
set ::clock_tree_built 1
set skip_constraints 1
source flow/setup.tcl

# The SDC goes in before the parasitics, so that nothing is timed before its
# loads are set. The markers let the comparison find any warning of the read.
puts "sdc_readback: reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "sdc_readback: done reading $::env(READBACK_SDC)"
read_spef $::env(READBACK_SPEF)

# router's own timing options, if any
if {[file exists tools/pnr_readback.tcl]} {
  source tools/pnr_readback.tcl
}

set table [open $::env(READBACK_OUT) w]
puts $table "# written by scripts/sdc_readback.tcl from $::env(READBACK_SDC) and $::env(READBACK_SPEF)"

# clocks
foreach clock [all_clocks] {
  puts $table [join [list clock [get_name $clock] [get_property $clock period]] "\t"]
}

# worst path of each path group
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    puts $table [join [list $check [$path path_group_name] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path arrival]] "\t"]
  }
}

# clock arrival at every register and macro
foreach pin [get_pins -of_objects [all_registers -cells] -filter is_clock] {
  puts $table [join [list arrival [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
}
close $table
puts "sdc_readback: wrote $::env(READBACK_OUT)"
