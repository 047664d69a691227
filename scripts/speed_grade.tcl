# A routed layout timed at other clock periods: the worst path to every
# setup endpoint at or below a slack, with its stages split into cell and
# wire delay, for the speed-grade plan

set ::clock_tree_built 1
set skip_constraints 1
source flow/setup.tcl

read_sdc $::env(GRADE_SDC)
read_spef $::env(GRADE_SPEF)
# router's own timing options, if any, as the SDC read-back uses them
if {[file exists tools/pnr_readback.tcl]} {
  source tools/pnr_readback.tcl
}

set table [open $::env(GRADE_OUT) w]
puts $table "# written by scripts/speed_grade.tcl from $::env(STAGE_INPUT), $::env(GRADE_SDC) and $::env(GRADE_SPEF)"
puts $table [join {group slack startpoint endpoint arrival data_start cells cell_ps wire_ps masters} "\t"]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(GRADE_SLACK_MAX)]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set masters {}
  set previous ""
  # The points begin at the startpoint's output or port, so the stages
  # after it are split; its own clock-to-output is left out.
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set previous $arrival
      set data_start $arrival
      continue
    }
    set delta [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
      set cell_delay [expr {$cell_delay + $delta}]
      lappend masters [get_full_name [get_property [get_property $pin instance] liberty_cell]]
    } else {
      set wire_delay [expr {$wire_delay + $delta}]
    }
  }
  puts $table [join [list [$path path_group_name] [format %.1f [get_property $path slack]] $start \
    [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path arrival]] \
    [format %.1f $data_start] $cells [format %.1f $cell_delay] [format %.1f $wire_delay] [join $masters ,]] "\t"]
}
close $table
puts "speed_grade: [llength $paths] endpoints written to $::env(GRADE_OUT)"
