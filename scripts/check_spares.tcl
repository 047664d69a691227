# Spare cell groups of a layout: presence, spacing, ties, open outputs, scan, clocks and used spares

source flow/setup.tcl

set faults {}
proc fault {group text} {
  lappend ::faults [list $group $text]
}

# settings
foreach name {SPARE_PREFIX SPARE_COLUMNS SPARE_ROWS SPARE_CELLS SPARE_CLOCK SPARE_TIE_LOW SPARE_TIE_HIGH
              SPARE_HIGH_PINS SPARE_TIE_LOAD SPARE_MAX_DISTANCE} {
  if {![info exists ::env($name)]} {
    error "spare check: $name is not set"
  }
}
set prefix $::env(SPARE_PREFIX)
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set tie_low $::env(SPARE_TIE_LOW)
set tie_high $::env(SPARE_TIE_HIGH)
set high_pins $::env(SPARE_HIGH_PINS)
set tie_load $::env(SPARE_TIE_LOAD)
if {$prefix eq "" || $columns < 1 || $rows < 1 || [llength $::env(SPARE_CELLS)] == 0} {
  error "spare check: no spare groups in these settings (prefix '$prefix', $columns x $rows)"
}
set kinds [dict create]
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] cell count
  if {[[ord::get_db] findMaster $cell] eq "NULL" || ![string is integer -strict $count]} {
    error "spare check: bad entry $entry in SPARE_CELLS"
  }
  dict set kinds $cell $count
}
puts "read $::env(STAGE_INPUT)"

if {[info exists ::env(SPARE_CHECK_FAULT)] && $::env(SPARE_CHECK_FAULT) ne ""} {
  puts "planted fault from $::env(SPARE_CHECK_FAULT)"
  source $::env(SPARE_CHECK_FAULT)
}

# Spares that a metal-only change has put to use, by instance name in the
# first column of SPARE_USED.
set used [dict create]
set used_file [expr {[info exists ::env(SPARE_USED)] ? [string trim $::env(SPARE_USED)] : ""}]
if {$used_file ne ""} {
  if {[catch {open $used_file} file]} {
    fault used "cannot read $used_file: $file"
  } else {
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      set line [string trim [regsub {#.*$} $line {}]]
      if {$line eq ""} {
        continue
      }
      if {![regexp {^([A-Za-z_][A-Za-z0-9_.$/\\\[\]]*)(\s|$)} $line -> name]} {
        fault used "$used_file:$number: unparsed line: [string range $line 0 79]"
      } elseif {[dict exists $used $name]} {
        fault used "$name is listed twice in $used_file"
      } else {
        dict set used $name $number
      }
    }
    close $file
    if {[dict size $used] == 0} {
      fault used "$used_file names no spare cells"
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend drivers [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers "port [$bterm getName]"
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {INPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend loads [pin_name $iterm]
    }
  }
  return $loads
}

# instance classes
set spares {}
set ties {}
set function_cells {}
set group_found [dict create]
set tie_group [dict create]
set group_used [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string first $prefix $name] == 0} {
    set rest [string range $name [string length $prefix] end]
    if {![regexp {^g(\d+)_(\d+)_(.+)$} $rest -> column row member] || $column >= $columns || $row >= $rows} {
      fault group "$name is outside the expected groups"
      continue
    }
    set group ${prefix}g${column}_${row}
    if {[regexp {^tie(lo|hi)_\d+$} $member -> level]} {
      set wanted [expr {$level eq "lo" ? $tie_low : $tie_high}]
      if {$cell ne $wanted} {
        fault group "$name is a $cell, expected $wanted"
      }
      lappend ties $inst
      dict set tie_group $inst $group
      dict lappend group_found $group tie$level
      continue
    }
    if {![dict exists $kinds $cell]} {
      fault group "$name is a $cell, which SPARE_CELLS does not list"
    } elseif {![regexp {^(.+)_\d+$} $member -> base] || $base ne [regsub {_ASAP7_75t_.*$} $cell {}]} {
      fault group "$name does not match its cell $cell"
    }
    lappend spares $inst
    dict lappend group_found $group $cell
    if {[dict exists $used $name]} {
      dict lappend group_used $group $cell
    }
    continue
  }
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  lappend function_cells $inst
}

# Used spares must be spare cells of this layout that keep the cell and the
# place they had in SPARE_REFERENCE_DEF.
set used_insts {}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault used "$name is not an instance of this layout"
  } elseif {[lsearch -exact $ties $inst] >= 0} {
    fault used "$name is a tie cell, not a spare cell"
  } elseif {[lsearch -exact $spares $inst] < 0} {
    fault used "$name is not a spare cell"
  } else {
    lappend used_insts $inst
  }
}
if {[llength $used_insts]} {
  set reference [expr {[info exists ::env(SPARE_REFERENCE_DEF)] ? $::env(SPARE_REFERENCE_DEF) : ""}]
  if {$reference eq "" || [catch {open $reference} file]} {
    fault used "no reference layout to compare the used spares with (SPARE_REFERENCE_DEF '$reference')"
  } else {
    # DEF orientations as the database names them
    set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set def_units 0
    set placed [dict create]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
        continue
      }
      if {[regexp {^\s*END COMPONENTS} $line]} {
        break
      }
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
            $line -> name cell x y orient] && [dict exists $used $name]} {
        dict set placed $name [list $cell $x $y $orient]
      }
    }
    close $file
    foreach inst $used_insts {
      set name [$inst getName]
      if {!$def_units || ![dict exists $placed $name]} {
        fault used "$name is not placed in $reference"
        continue
      }
      lassign [dict get $placed $name] cell x y orient
      set cell_now [[$inst getMaster] getName]
      lassign [$inst getLocation] x_now y_now
      set x_moved [expr {abs(double($x) / $def_units - double($x_now) / $dbu) > 1e-4}]
      set y_moved [expr {abs(double($y) / $def_units - double($y_now) / $dbu) > 1e-4}]
      set orient [expr {[dict exists $def_orient $orient] ? [dict get $def_orient $orient] : $orient}]
      if {$cell_now ne $cell} {
        fault used "$name is a $cell_now, $cell in $reference"
      }
      if {$x_moved || $y_moved || [$inst getOrient] ne $orient} {
        fault used [format "%s moved to %.3f %.3f %s from %.3f %.3f %s in %s" $name \
          [expr {double($x_now) / $dbu}] [expr {double($y_now) / $dbu}] [$inst getOrient] \
          [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] $orient $reference]
      }
    }
  }
}

# A used spare must have every input driven and every output loaded.
set used_pins 0
foreach inst $used_insts {
  foreach iterm [input_pins $inst] {
    incr used_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault used "[pin_name $iterm] floating (no net)"
    } elseif {[llength [net_drivers $net]] == 0} {
      fault used "[pin_name $iterm] floating on [$net getName], which has no driver"
    }
  }
  foreach iterm [output_pins $inst] {
    incr used_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault used "[pin_name $iterm] unloaded (no net)"
    } elseif {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      fault used "[pin_name $iterm] unloaded on [$net getName], which has no load and no port"
    }
  }
}

proc is_used {inst} {
  return [dict exists $::used [$inst getName]]
}

# groups present
set tied_low 0
set tied_high 0
dict for {cell count} $kinds {
  set master [[ord::get_db] findMaster $cell]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
      if {[$mterm getName] in $high_pins} {
        incr tied_high $count
      } else {
        incr tied_low $count
      }
    }
  }
}
set groups_present 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set group ${prefix}g${column}_${row}
    if {![dict exists $group_found $group]} {
      fault group "$group missing"
      continue
    }
    incr groups_present
    set members [dict get $group_found $group]
    set taken [expr {[dict exists $group_used $group] ? [dict get $group_used $group] : {}}]
    dict for {cell count} $kinds {
      set taken_here [llength [lsearch -all -exact $taken $cell]]
      set found [expr {[llength [lsearch -all -exact $members $cell]] - $taken_here}]
      set wanted [expr {$count - $taken_here}]
      if {$found != $wanted} {
        fault group [format "%s holds %d %s%s, expected %d%s" $group $found [expr {$taken_here ? "unused " : ""}] \
          $cell $wanted [expr {$taken_here ? " ($count less $taken_here used)" : ""}]]
      }
    }
    if {$tied_low && "tielo" ni $members} {
      fault group "$group has no tie-low cell"
    }
    if {$tied_high && "tiehi" ni $members} {
      fault group "$group has no tie-high cell"
    }
  }
}

# Spacing counts the unused spares only, and a used spare now counts as a
# function cell.
set positions $::env(STAGE_DIR)/spare_positions.tsv
file mkdir $::env(STAGE_DIR)
set file [open $positions w]
foreach cell [dict keys $kinds] {
  puts $file "kind $cell"
}
foreach inst $spares {
  if {![is_used $inst]} {
    puts $file "spare [[$inst getMaster] getName] [join [centre $inst]] [$inst getName]"
  }
}
foreach inst [concat $function_cells $used_insts] {
  puts $file "cell [join [centre $inst]] [$inst getName]"
}
close $file
catch {exec python3 scripts/check_spares.py $positions --limit $::env(SPARE_MAX_DISTANCE) 2>@1} spacing_log
set spacing_done 0
foreach line [split $spacing_log \n] {
  if {[regexp {^FAIL spacing (.*)$} $line -> text]} {
    fault spacing $text
  } elseif {[regexp {^spacing checked} $line]} {
    set spacing_done 1
    puts $line
  } elseif {[regexp {^spacing } $line]} {
    puts $line
  } elseif {[string trim $line] ni {"" "child process exited abnormally"}} {
    fault spacing "unexpected output: $line"
  }
}
if {!$spacing_done} {
  fault spacing "the distance script did not finish"
}

# inputs tied, clock pins apart
foreach inst $spares {
  if {[is_used $inst]} {
    continue
  }
  foreach iterm [input_pins $inst] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set wanted [expr {[[$iterm getMTerm] getName] in $high_pins ? $tie_high : $tie_low}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault input "[pin_name $iterm] floating"
      continue
    }
    set drivers [net_drivers $net]
    set driver_inst [expr {[llength $drivers] == 1 ? [$block findInst [lindex [split [lindex $drivers 0] /] 0]] : "NULL"}]
    if {$driver_inst eq "NULL" || [lsearch -exact $ties $driver_inst] < 0 || [[$driver_inst getMaster] getName] ne $wanted} {
      fault input "[pin_name $iterm] on [$net getName] driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], expected one spare $wanted"
    }
  }
}

# tie nets
set tie_nets {}
set tie_nets_empty {}
foreach inst $ties {
  set outputs [output_pins $inst]
  set net [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
  if {$net eq "NULL"} {
    fault tie "[$inst getName] drives no net"
    continue
  }
  lappend tie_nets $net
  if {[$net getName] ne "[$inst getName]_net"} {
    fault tie "[$inst getName] drives [$net getName], expected [$inst getName]_net"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  # A tie cell whose loads have all been put to use is left as it is.
  if {[llength $loads] == 0} {
    set group [dict get $tie_group $inst]
    if {[dict exists $group_used $group]} {
      lappend tie_nets_empty [$net getName]
    } else {
      fault tie "[$net getName] has no loads"
    }
  }
  if {[llength $loads] > $tie_load} {
    fault tie "[$net getName] has [llength $loads] loads, limit $tie_load"
  }
  foreach iterm $loads {
    if {[lsearch -exact $spares [$iterm getInst]] < 0} {
      fault tie "[$net getName] drives [pin_name $iterm], which is not a spare"
    }
  }
  foreach bterm [$net getBTerms] {
    fault tie "[$net getName] reaches port [$bterm getName]"
  }
}
foreach net [$block getNets] {
  if {[string first $prefix [$net getName]] == 0 && [lsearch -exact $tie_nets $net] < 0} {
    fault tie "[$net getName] is not driven by a spare tie cell"
  }
}

# outputs open
foreach inst $spares {
  if {[is_used $inst]} {
    continue
  }
  foreach iterm [output_pins $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      fault output "[pin_name $iterm] drives [$net getName], which has other pins"
    }
  }
}

# Flip-flops sit on the tree of SPARE_CLOCK by their clock pin alone, and
# out of the scan chains.
set scan_nets {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    continue
  }
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set scan_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set scan_nets [[$bterm getNet] getName] 1
  }
}
if {[dict size $scan_nets] == 0} {
  fault scan "no scan nets found in the layout"
}
set flops {}
set used_flops {}
foreach inst $spares {
  set clock_pins {}
  foreach iterm [input_pins $inst] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] == 0} {
    continue
  }
  if {[is_used $inst]} {
    lappend used_flops $inst
    continue
  }
  lappend flops $inst
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [lsearch -exact $clock_pins $iterm] >= 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      fault clock "[pin_name $iterm] is on clock net [$net getName]"
    }
    set clocks [get_property [get_pins [pin_name $iterm]] clocks]
    if {[llength $clocks]} {
      fault clock "[pin_name $iterm] is reached by [join [lmap clock $clocks {get_name $clock}] {, }]"
    }
    if {$net ne "NULL" && [dict exists $scan_nets [$net getName]]} {
      fault scan "[pin_name $iterm] is on scan net [$net getName]"
    }
  }
  foreach iterm $clock_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault clock "[pin_name $iterm] floating"
      continue
    }
    set clocks [lmap clock [get_property [get_pins [pin_name $iterm]] clocks] {get_name $clock}]
    if {$clocks ne [list $::env(SPARE_CLOCK)]} {
      fault clock "[pin_name $iterm] on [$net getName] is reached by [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}], expected $::env(SPARE_CLOCK)"
    }
    if {[dict exists $scan_nets [$net getName]]} {
      fault scan "[pin_name $iterm] is on scan net [$net getName]"
    }
  }
}

# kept
foreach inst [concat $spares $ties] {
  if {![$inst isDoNotTouch]} {
    fault kept "[$inst getName] is not dont_touch"
  }
}
foreach net $tie_nets {
  if {![$net isDoNotTouch]} {
    fault kept "[$net getName] is not dont_touch"
  }
}

# A section with nothing to look at fails.
if {[llength $spares] == 0} {
  foreach section {input output kept} {
    fault $section "no spare cells to check"
  }
}
if {[llength $ties] == 0} {
  fault tie "no tie cells to check"
}
set clocked_kinds 0
foreach cell [dict keys $kinds] {
  if {[[[ord::get_db] findMaster $cell] findMTerm CLK] ne "NULL"} {
    incr clocked_kinds
  }
}
if {$clocked_kinds && [llength $flops] == 0} {
  fault clock "no spare flip-flops to check"
}

# counts
puts [format "groups %d of %d (%sg<column>_<row>_*)" $groups_present [expr {$columns * $rows}] $prefix]
puts [format "spare cells %d, of which %d flip-flops (%s*, tie cells apart)" [llength $spares] \
  [expr {[llength $flops] + [llength $used_flops]}] $prefix]
puts [format "tie cells %d (%sg<column>_<row>_tielo_* and _tiehi_*)" [llength $ties] $prefix]
puts [format "function cells %d (placed standard cells not named %s*, without taps, endcaps, fill and decap)" \
  [llength $function_cells] $prefix]
puts [format "spacing limit %s um to the nearest spare of each kind, scan nets %d" \
  $::env(SPARE_MAX_DISTANCE) [dict size $scan_nets]]

# spares left
if {$used_file ne ""} {
  puts "used spares [llength $used_insts] from $used_file, exempt from the input, output, clock and scan tests"
  puts "used spare pins $used_pins, each input driven and each output loaded or on a port"
  foreach inst $used_insts {
    puts "  [$inst getName] [[$inst getMaster] getName]"
  }
  foreach name $tie_nets_empty {
    puts "tie net $name has no loads left beside the used spares of its group, reported only, not a fault"
  }
}
puts "spares left"
puts [format "  %-24s %6s %6s %6s" kind placed used left]
set placed_all 0
set taken_all 0
foreach cell [dict keys $kinds] {
  set placed 0
  set taken 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] eq $cell} {
      incr placed
      incr taken [is_used $inst]
    }
  }
  puts [format "  %-24s %6d %6d %6d" $cell $placed $taken [expr {$placed - $taken}]]
  incr placed_all $placed
  incr taken_all $taken
}
puts [format "  %-24s %6d %6d %6d" all $placed_all $taken_all [expr {$placed_all - $taken_all}]]

# summary
set sections {used group spacing input tie output clock scan kept}
puts [format "%-8s %6s  %s" section faults result]
foreach section $sections {
  set found [lsearch -all -index 0 -exact $faults $section]
  if {$section eq "used" && $used_file eq ""} {
    puts [format "%-8s %6s  %s" $section - "no list"]
    continue
  }
  puts [format "%-8s %6d  %s" $section [llength $found] [expr {[llength $found] ? "FAIL" : "pass"}]]
}
foreach section $sections {
  set found [lsearch -all -inline -index 0 -exact $faults $section]
  foreach item $found {
    puts "FAIL $section [lindex $item 1]"
  }
}
if {[llength $faults]} {
  puts "spare check FAILED: [llength $faults] faults"
  exit 1
}
puts "spare check passed"
