# Slack of the paths through the spares that a metal-only change uses, at one
# corner, with sign-off's parasitics and the change's own wires

set ::clock_tree_built 1
set skip_constraints 1
source flow/setup.tcl

read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
if {$::env(TIMING_CHANGE_SPEF) ne ""} {
  read_spef $::env(TIMING_CHANGE_SPEF)
}
if {[file exists tools/pnr_readback.tcl]} {
  source tools/pnr_readback.tcl
}
set_propagated_clock [all_clocks]

set check $::env(TIMING_CHECK)
set delay [dict get {setup max hold min} $check]
set corner $::env(TIMING_CORNER)

set spares {}
set file [open $::env(TIMING_SPARES)]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $fields] >= 3} {
    lappend spares [lindex $fields 0] [lindex $fields 2]
  }
}
close $file
if {[llength $spares] == 0} {
  error "align timing: no spares in $::env(TIMING_SPARES)"
}

# worst path into and out of each spare
foreach {inst label} $spares {
  set inputs {}
  foreach pin [get_pins $inst/* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK SETN RESETN}} {
      lappend inputs $pin
    }
  }
  foreach {side pins} [list into $inputs \
                             from [get_pins $inst/* -filter "direction == output"]] {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "align timing: no timed path $side $inst"
    }
    puts [format "align %-6s %-3s %-12s %-5s %8.1f ps  %s -> %s" $check $corner $label $side \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    report_checks -path_delay $delay -through $pins -digits 1 -fields {cap slew}
  }
}

# whole block
puts [format "block  %-6s %-3s worst %8.1f ps" $check $corner [worst_slack -$delay]]
