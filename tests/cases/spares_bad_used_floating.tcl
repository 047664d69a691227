# Planted fault for the spare check with a list of used spares: two spare
# buffers each take over one load of a function net, and neither input is
# driven. One input has no net, the other is on a net that nothing drives.

set names [list $::env(SPARE_PREFIX)g1_1_BUFx2_4 $::env(SPARE_PREFIX)g1_1_BUFx2_5]
set buffers {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare buffer $name"
  }
  lappend buffers $inst
}

# The caller's used spares stay on the list, so that a released change
# adds no faults of its own.
set used_list $::env(STAGE_DIR)/used.txt
set file [open $used_list w]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set caller [open $::env(SPARE_USED)]
  puts $file [string trimright [read $caller]]
  close $caller
}
puts $file [join $names \n]
close $file
set ::env(SPARE_USED) $used_list

# nearest function net with three loads or more
lassign [[lindex $buffers 0] getLocation] x y
set best {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0 || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      set usable 0
      break
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend drivers $inst
    } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {SI SE}} {
      lappend loads $iterm
    }
  }
  if {!$usable || [llength $drivers] != 1 || [llength $loads] < 3} {
    continue
  }
  lassign [[lindex $drivers 0] getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $net $loads]
  }
}
if {$best eq ""} {
  error "no function net near [lindex $names 0]"
}
lassign $best distance net loads

# Pins of dont_touch objects cannot be moved, so the marks are cleared and
# put back.
foreach inst $buffers load [lrange $loads 0 1] {
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  set output_net [odb::dbNet_create $block planted_[$inst getName]_y]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $input disconnect
  $tie_net setDoNotTouch 1
  $load disconnect
  $load connect $output_net
  [$inst findITerm Y] connect $output_net
  $inst setDoNotTouch 1
  puts "[$inst getName]/Y drives [[$load getInst] getName]/[[$load getMTerm] getName], taken off [$net getName]"
}

set inst [lindex $buffers 1]
$inst setDoNotTouch 0
[$inst findITerm A] connect [odb::dbNet_create $block planted_[$inst getName]_a]
$inst setDoNotTouch 1
puts "[lindex $names 0]/A has no net, [lindex $names 1]/A is on an undriven net, used list $used_list"
