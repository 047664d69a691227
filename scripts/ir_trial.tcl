# Static drop of a routed grid with the delay buffers at trial powers

set skip_constraints 1
source flow/setup.tcl

set supply $::env(IR_VOLTAGE)
set out_dir $::env(IR_TRIAL_DIR)
file mkdir $out_dir
set report [open $out_dir/report.txt w]

# logic power of the signed-off layout
set logic_power [dict create]
set file [open $::env(IR_TRIAL_POWER)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set logic_power [lindex $fields 0] [lindex $fields end]
}
close $file

# bump sites of sign-off
proc read_sources {path net_name} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "sources.$net_name = \[" $text]
  set end [string first "\n\]" $text $start]
  set points {}
  foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} \
      [string range $text $start $end]] {
    lappend points $x $y
  }
  return $points
}

set source_size $::env(IR_TRIAL_SOURCE_SIZE)
foreach net {VDD VSS} volts [list $supply 0.0] {
  set points [read_sources $::env(IR_TRIAL_SOURCES) $net]
  set file [open $out_dir/$net.vsrc w]
  foreach {x y} $points {
    puts $file [format "%.3f, %.3f, %.2f, %.3f" $x $y $source_size $volts]
  }
  close $file
  puts $report [format "%s sources %d points on M9, %.2f um square" \
    $net [expr {[llength $points] / 2}] $source_size]
}
puts $report ""

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set db_cell $::env(IR_TRIAL_DB_CELL)
set eb_cell $::env(IR_TRIAL_EB_CELL)

# resistances of the session, to scale one level at a time
sta::redirect_string_begin
report_layer_rc
set table [sta::redirect_string_end]
set base_rc [dict create]
foreach line [split $table \n] {
  set fields [lsearch -all -inline -not [split [string map {| " "} $line]] {}]
  if {[regexp {^[MV][0-9]$} [lindex $fields 0]] && [string is double -strict [lindex $fields 1]]} {
    dict set base_rc [lindex $fields 0] [lrange $fields 1 end]
  }
}

# The solver takes each layer's set_layer_rc figure (per length) times the
# layer's minimum width as the sheet resistance of every strap on it.
set line "sheet resistance (ohm/sq), via (ohm/cut):"
dict for {level values} $base_rc {
  set ohms [expr {[lindex $values 0] * 1000.0}]
  if {[string match M* $level]} {
    set width [[[ord::get_db_tech] findLayer $level] getWidth]
    set ohms [expr {$ohms * $width / double($dbu)}]
  }
  append line [format " %s %.3g" $level $ohms]
}
puts $report $line
puts $report ""

proc set_level_rc {level scale} {
  set values [dict get $::base_rc $level]
  set resistance [expr {[lindex $values 0] * $scale}]
  if {[string match V* $level]} {
    set_layer_rc -via $level -resistance $resistance
  } else {
    set_layer_rc -layer $level -resistance $resistance -capacitance [lindex $values 1]
  }
}

# Worst pin of a voltage file, the worst pin of one cell, and the drop at
# given pins
proc read_voltages {path volts cell_name nodes} {
  set worst {}
  set worst_drop -1.0
  set cell_worst {}
  set cell_drop -1.0
  set node_drops [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} {
      continue
    }
    set drop [expr {abs($volts - $value)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst $fields
    }
    set name [lindex $fields 0]
    if {$drop > $cell_drop && [dict exists $::cells $name] && [dict get $::cells $name] eq $cell_name} {
      set cell_drop $drop
      set cell_worst $fields
    }
    set node [lrange $fields 0 1]
    if {$node in $nodes} {
      dict set node_drops $node $drop
    }
  }
  close $file
  return [list $worst $worst_drop $cell_worst $cell_drop $node_drops]
}

proc node_line {net label fields drop} {
  lassign $fields inst_name term layer x y
  set cell [dict get $::cells $inst_name]
  return [format "%s %s %s/%s (%s) at %.2f %.2f um, drop %.2f mV, %.3f %%" \
    $net $label $inst_name $term $cell $x $y [expr {$drop * 1000.0}] \
    [expr {$drop / $::supply * 100.0}]]
}

# masters by instance name as the voltage file spells it
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

# register files
puts $report "register files (um)"
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq $db_cell || $cell eq $eb_cell} {
    set box [$inst getBBox]
    puts $report [format "  %-28s %-18s %7.2f %6.2f %7.2f %6.2f" [$inst getName] $cell \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
puts $report ""

set step $::env(IR_TRIAL_STEP)
puts $report [format "split by level: shares R dV/dR at the pin, central difference at +-%.0f %%" \
  [expr {$step * 100.0}]]
puts $report ""
set halo $::env(IR_TRIAL_HALO)
set window $::env(IR_TRIAL_WINDOW)
set split_levels $::env(IR_TRIAL_SPLIT_LEVELS)

foreach db_mw $::env(IR_TRIAL_DB_MW) {
  set case_dir $out_dir/db_$db_mw
  file mkdir $case_dir

  # instance powers
  # Each register file counts at its locked figure on top of its view's own
  # leakage and pin switching, as in the release's power figure.
  set total 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set power 0.0
    if {[dict exists $logic_power $plain]} {
      set power [dict get $logic_power $plain]
    }
    set cell [[$inst getMaster] getName]
    if {$cell eq $db_cell} {
      set power [expr {$power + $db_mw / 1000.0}]
    } elseif {$cell eq $eb_cell} {
      set power [expr {$power + $::env(IR_TRIAL_EB_MW) / 1000.0}]
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
  }
  puts $report [format "case %s at %.1f mW, %s at %.1f mW, total %.2f mW, supply %.3f V" \
    $db_cell $db_mw $eb_cell $::env(IR_TRIAL_EB_MW) [expr {$total * 1000.0}] $supply]

  foreach net {VDD VSS} volts [list $supply 0.0] {
    set voltages $case_dir/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltages \
      -enable_em -em_outfile $case_dir/$net.current.csv
    lassign [read_voltages $voltages $volts $db_cell {}] worst worst_drop db_worst db_drop
    puts $report [node_line $net "worst pin" $worst $worst_drop]
    puts $report [node_line $net "worst delay buffer" $db_worst $db_drop]
    set nodes [list [lrange $worst 0 1] [lrange $db_worst 0 1]]
    set drops [list $worst_drop $db_drop]

    # split by level at both pins
    # The drop is homogeneous of first degree in the resistances, so the
    # shares R dV/dR of all levels add up to the drop itself. Each share is
    # a central difference of two more solves, with that level's resistance
    # raised and lowered by the step, read at the same pins.
    puts $report [format "  %-5s %20s %20s" level "worst pin mV (%)" "delay buffer mV (%)"]
    set sums {0.0 0.0}
    foreach level $split_levels {
      set node_drops {}
      foreach sign {1 -1} {
        set_level_rc $level [expr {1.0 + $sign * $step}]
        set trial $case_dir/$net.$level.voltage.csv
        analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $trial
        lappend node_drops [lindex [read_voltages $trial $volts {} $nodes] 4]
        file delete $trial
      }
      set_level_rc $level 1.0
      set line [format "  %-5s" $level]
      foreach node $nodes drop $drops index {0 1} {
        set share [expr {([dict get [lindex $node_drops 0] $node] \
          - [dict get [lindex $node_drops 1] $node]) / (2.0 * $step)}]
        lset sums $index [expr {[lindex $sums $index] + $share}]
        append line [format " %12.3f (%5.1f)" [expr {$share * 1000.0}] [expr {$share / $drop * 100.0}]]
      }
      puts $report $line
    }
    set line [format "  %-5s" sum]
    foreach sum $sums drop $drops {
      append line [format " %12.3f (%5.1f)" [expr {$sum * 1000.0}] [expr {$sum / $drop * 100.0}]]
    }
    puts $report $line
    flush $report
  }
  puts $report ""
}
# local widening near the delay buffers
# Shapes are added to the session's grid alone, at the last power figure, to
# estimate the gain of each proposal; nothing is saved. Each layer's straps
# are widened on both sides, within each macro (less its halo) or within the
# window around each pair.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $db_cell} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] \
      [expr {[$box yMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}] \
      [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
set pair_boxes {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set joined 0
  foreach index [lsearch -all $pair_boxes *] {
    lassign [lindex $pair_boxes $index] px0 py0 px1 py1
    if {$y0 < $py1 && $y1 > $py0} {
      lset pair_boxes $index [list [expr {min($x0, $px0)}] [expr {min($y0, $py0)}] \
        [expr {max($x1, $px1)}] [expr {max($y1, $py1)}]]
      set joined 1
    }
  }
  if {!$joined} {
    lappend pair_boxes $box
  }
}
set pair_windows {}
foreach box $pair_boxes {
  lassign $box x0 y0 x1 y1
  lappend pair_windows [list [expr {$x0 - $window}] [expr {$y0 - $window}] \
    [expr {$x1 + $window}] [expr {$y1 + $window}]]
}
foreach box $pair_windows {
  puts $report [format "pair window %.2f %.2f %.2f %.2f um" {*}$box]
}

proc widen {net_name layer_name width areas} {
  set net [$::block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set added {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set rect [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
      lassign $rect x0 y0 x1 y1
      set grow [expr {($width - ($vertical ? $x1 - $x0 : $y1 - $y0)) / 2.0}]
      if {$grow <= 0.0} {
        continue
      }
      # only straps whose middle line runs through the area, cut to its length
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$vertical} {
          set middle [expr {($x0 + $x1) / 2.0}]
          set rect [list [expr {$x0 - $grow}] [expr {max($y0, $ay0)}] \
            [expr {$x1 + $grow}] [expr {min($y1, $ay1)}]]
          set inside [expr {$middle > $ax0 && $middle < $ax1}]
        } else {
          set middle [expr {($y0 + $y1) / 2.0}]
          set rect [list [expr {max($x0, $ax0)}] [expr {$y0 - $grow}] \
            [expr {min($x1, $ax1)}] [expr {$y1 + $grow}]]
          set inside [expr {$middle > $ay0 && $middle < $ay1}]
        }
        lassign $rect cx0 cy0 cx1 cy1
        if {$inside && $cx1 > $cx0 && $cy1 > $cy0} {
          lappend added $rect
        }
      }
    }
  }
  set extra [odb::dbSWire_create $net ROUTED]
  foreach rect $added {
    lassign $rect x0 y0 x1 y1
    odb::dbSBox_create $extra $layer [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] STRIPE
  }
  return [list $extra [llength $added]]
}

puts $report ""
puts $report [format "local widening at %s %.1f mW" $db_cell [lindex $::env(IR_TRIAL_DB_MW) end]]
puts $report [format "  %-34s %-4s %9s %9s %14s" proposal net "shapes" "worst mV" "delay buf. mV"]
foreach net {VDD VSS} volts [list $supply 0.0] {
  lassign [read_voltages $case_dir/$net.voltage.csv $volts $db_cell {}] worst worst_drop db_worst db_drop
  puts $report [format "  %-34s %-4s %9d %9.2f %14.2f" "as laid out" $net 0 \
    [expr {$worst_drop * 1000.0}] [expr {$db_drop * 1000.0}]]
}
foreach {label changes} $::env(IR_TRIAL_WIDEN) {
  foreach net {VDD VSS} volts [list $supply 0.0] {
    set wires {}
    set count 0
    foreach {layer width where} $changes {
      set areas [expr {$where eq "macro" ? $macro_boxes : $pair_windows}]
      lassign [widen $net $layer $width $areas] wire added
      lappend wires $wire
      incr count $added
    }
    set trial $case_dir/$net.widen.voltage.csv
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $trial
    foreach wire $wires {
      odb::dbSWire_destroy $wire
    }
    lassign [read_voltages $trial $volts $db_cell {}] worst worst_drop db_worst db_drop
    file delete $trial
    puts $report [format "  %-34s %-4s %9d %9.2f %14.2f" $label $net $count \
      [expr {$worst_drop * 1000.0}] [expr {$db_drop * 1000.0}]]
  }
}
close $report

set file [open $out_dir/report.txt]
puts [read $file]
close $file
