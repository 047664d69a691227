# Planted fault for the spare check with a list of used spares: two spare
# buffers take their input from a function net, and neither output has a
# load. One output has no net, the other drives a net with nothing on it.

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

# nearest driven function net
lassign [[lindex $buffers 0] getLocation] x y
set best {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0 || [[$inst getMaster] isBlock]} {
      set usable 0
      break
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers $inst
    }
  }
  if {!$usable || [llength $drivers] != 1} {
    continue
  }
  lassign [[lindex $drivers 0] getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $net]
  }
}
if {$best eq ""} {
  error "no function net near [lindex $names 0]"
}
lassign $best distance net

# Pins of dont_touch objects cannot be moved, so the marks are cleared and
# put back.
foreach inst $buffers {
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $input disconnect
  $tie_net setDoNotTouch 1
  $input connect $net
  $inst setDoNotTouch 1
}

set inst [lindex $buffers 1]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [odb::dbNet_create $block planted_[$inst getName]_y]
$inst setDoNotTouch 1
puts "[lindex $names 0] and [lindex $names 1] take A from [$net getName], [lindex $names 0]/Y has no net,\
  [lindex $names 1]/Y drives an empty net, used list $used_list"
