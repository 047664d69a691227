# Worst slack of each lane's LMS update paths, into its taps, at one corner

set ::clock_tree_built 1
source flow/setup.tcl
read_spef $::env(LMS_SPEF)
set_propagated_clock [all_clocks]

set delay [dict get {setup max hold min} $::env(LMS_CHECK)]
set data_pins [all_registers -data_pins]
foreach lane {xi xq yi yq} {
  set pins {}
  foreach pin $data_pins {
    if {[string match "u_tmf_${lane}.tap\\\[*/D" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "lms_slack: no tap register of lane $lane"
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "lms_slack: no path into the taps of lane $lane"
  }
  puts [format "lms %s %s %s %d %.1f %s %s" $::env(LMS_CHECK) $::env(LMS_CORNER) $lane [llength $pins] \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
