# Clock figures of the final layout for chip integration, one corner a session

set ::clock_tree_built 1
source flow/setup.tcl
read_spef $::env(INTEGRATION_SPEF)
set_propagated_clock [all_clocks]

set corner $::env(INTEGRATION_CORNER)
set clocks {clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c}
set out [open $::env(INTEGRATION_OUT) w]
puts $out "corner\t$corner"

# slack between clk_core and clk_cfg
# Taken with the constraints' derates and uncertainties, before the derates
# are removed below.
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $check path from $launch to $capture"
    }
    set path [lindex $paths 0]
    puts $out [join [list slack $check $launch $capture [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  }
}

# Insertion delay is the tree's own delay from the port, without the
# on-chip-variation derates, which the top applies on its own side.
unset_timing_derate

# macro clock pins by clock
# The timer lists only the read clock pins among the registers, so both are
# collected here from the database.
set macro_pins [dict create]
set macro_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_insts [$inst getName]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      foreach clock [get_property $pin clocks] {
        dict lappend macro_pins [get_name $clock] $pin
      }
    }
  }
}

foreach clock $clocks {
  set port_time [get_property [get_ports $clock] arrival_max_rise]
  set sinks [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {[dict exists $macro_pins $clock]} {
    foreach pin [dict get $macro_pins $clock] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  if {![dict size $sinks]} {
    error "no sinks on $clock"
  }

  set latencies {}
  set macros 0
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at $name"
    }
    lappend latencies [expr {$arrival - $port_time}]
    if {[get_full_name [get_property $pin instance]] in $macro_insts} {
      incr macros
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [join [list insertion $clock [llength $latencies] $macros \
    [format %.1f [tcl::mathfunc::min {*}$latencies]] [format %.1f $mean] \
    [format %.1f [tcl::mathfunc::max {*}$latencies]]] \t]
}

close $out
puts "clock figures at $corner written to $::env(INTEGRATION_OUT)"
