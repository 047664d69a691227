# Abstract and Liberty views of the block in an otherwise empty top

set abstract $::env(ABSTRACT_LEF)
set views $::env(ABSTRACT_LIBS)
set out $::env(ABSTRACT_DIR)
set cell $::env(DESIGN_NAME)
file mkdir $out

set failures {}
proc verdict {item ok detail} {
  puts [format "%-10s %-5s %s" $item [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    lappend ::failures $item
  }
}

read_lef $::env(TECH_LEF)
read_lef [lindex $::env(SC_LEF) 0]
read_lef $abstract
foreach view $views {
  read_liberty $view
}

set db [ord::get_db]
set master [$db findMaster $cell]
if {$master eq "NULL"} {
  puts "no macro $cell in $abstract"
  exit 1
}

# pins against each Liberty view
# Supplies are compared by name and use, the Liberty's pg_pin against the LEF's USE.
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getSigType]]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set direction_names {input input output output bidirect inout tristate output power power ground ground}

foreach library_cell [get_lib_cells */$cell] {
  set library [get_name [$library_cell liberty_library]]
  set lib_pins [dict create]
  set ports [$library_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [dict get $direction_names [get_property $port direction]]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [get_name $member] [dict get $direction_names [get_property $member direction]]
      }
      $members finish
    } else {
      dict set lib_pins [get_name $port] $direction
    }
  }
  $ports finish

  set faults {}
  dict for {pin direction} $lef_pins {
    if {![dict exists $lib_pins $pin]} {
      lappend faults "$pin not in the Liberty view"
    } elseif {[dict get $lib_pins $pin] ne $direction} {
      lappend faults "$pin is $direction in the LEF, [dict get $lib_pins $pin] in the Liberty view"
    }
  }
  dict for {pin direction} $lib_pins {
    if {![dict exists $lef_pins $pin]} {
      lappend faults "$pin not in the LEF"
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "  $library: $fault"
  }
  verdict pins [expr {[llength $faults] == 0}] \
    "$library: [dict size $lib_pins] Liberty pins, [dict size $lef_pins] LEF pins, [llength $faults] differ"
}
if {[llength [get_lib_cells */$cell]] != [llength $views]} {
  verdict pins 0 "[llength [get_lib_cells */$cell]] Liberty cells $cell in [llength $views] views"
}

# one signal pin on each edge
# The pin nearest the middle of each edge is taken, bits of a bus left out so
# that the top's netlist can name it alone.
set width [$master getWidth]
set height [$master getHeight]
set chosen [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || [string match {*\[*} $name]} {
    continue
  }
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  foreach {edge on_edge distance} [list \
      west [expr {[$box xMin] == 0}] [expr {abs($y - $height / 2)}] \
      east [expr {[$box xMax] == $width}] [expr {abs($y - $height / 2)}] \
      south [expr {[$box yMin] == 0}] [expr {abs($x - $width / 2)}] \
      north [expr {[$box yMax] == $height}] [expr {abs($x - $width / 2)}]] {
    if {$on_edge && (![dict exists $chosen $edge] || $distance < [lindex [dict get $chosen $edge] 1])} {
      dict set chosen $edge [list $name $distance $x $y $layer [string tolower [$mterm getIoType]]]
    }
  }
}
foreach edge {west east north south} {
  if {![dict exists $chosen $edge]} {
    puts "abstract check FAILED: no single-bit signal pin on the $edge edge"
    exit 1
  }
}

# top netlist
set verilog [open $out/abstract_top.v w]
puts $verilog "// written by scripts/check_abstract.tcl"
puts $verilog "module abstract_top ([join [lmap edge {west east north south} {set edge}] {, }]);"
foreach edge {west east north south} {
  puts $verilog "  [lindex [dict get $chosen $edge] 5] $edge;"
}
puts $verilog "  $cell u_block ("
puts $verilog [join [lmap edge {west east north south} {
  format "    .%s(%s)" [lindex [dict get $chosen $edge] 0] $edge
}] ",\n"]
puts $verilog "  );"
puts $verilog "endmodule"
close $verilog
read_verilog $out/abstract_top.v
link_design abstract_top

# floorplan
# The block sits 17.28 um from each die edge, a whole number of every
# layer's track pitch and of the row height, so its pins stay on the top's tracks.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 17.28
set die_width [expr {$width / double($dbu) + 2 * $margin}]
set die_height [expr {$height / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setPlacementStatus FIRM

# Each top port is on the die edge beside its pin, on the same layer, and
# 8.64 um along the edge from it, so that every route needs a jog and vias.
foreach edge {west east north south} {
  lassign [dict get $chosen $edge] name distance x y layer
  set x [expr {$x / double($dbu) + $margin}]
  set y [expr {$y / double($dbu) + $margin}]
  switch $edge {
    west {set x 0; set y [expr {$y + 8.64}]}
    east {set x $die_width; set y [expr {$y - 8.64}]}
    south {set y 0; set x [expr {$x + 8.64}]}
    north {set y $die_height; set x [expr {$x - 8.64}]}
  }
  place_pin -pin_name $edge -layer $layer -location [list $x $y] -force_to_die_boundary
  puts "$edge: port on $layer to u_block/$name"
}

# supply
# The top's Pad straps cross the block, and the block's own grid joins them
# to its M9 straps with vias alone.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins Pad -starts_with POWER
add_pdn_stripe -grid top -layer Pad -width 1.6 -spacing 2.4 -pitch 8.0 -offset 4.0
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# Every supply strap of the block must take vias of its own net from the top,
# none of the other net, and no top metal may touch the block's blockage.
proc offset_box {box dx dy} {
  list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
lassign [$instance getOrigin] origin_x origin_y

set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend straps [list [$mterm getName] [[$box getTechLayer] getName] \
        [offset_box $box $origin_x $origin_y]]
    }
  }
}
set blockages {}
foreach box [$master getObstructions] {
  lappend blockages [list [[$box getTechLayer] getName] [offset_box $box $origin_x $origin_y]]
}

set top_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          lappend top_shapes [list $net_name [[$box getTechLayer] getName] \
            [offset_box $box $via_x $via_y]]
        }
      } else {
        lappend top_shapes [list $net_name [[$sbox getTechLayer] getName] \
          [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
    }
  }
}

set fed 0
set shorts 0
foreach strap $straps {
  lassign $strap strap_net strap_layer strap_box
  set own 0
  foreach shape $top_shapes {
    lassign $shape net layer box
    if {$layer eq $strap_layer && [overlap $box $strap_box]} {
      if {$net eq $strap_net} {
        incr own
      } else {
        incr shorts
        puts "  $net on $layer over the block's $strap_net strap at $strap_box"
      }
    }
  }
  if {$own} {
    incr fed
  } else {
    puts "  $strap_net strap at $strap_box gets no via from the top"
  }
}
set blocked 0
foreach shape $top_shapes {
  lassign $shape net layer box
  foreach blockage $blockages {
    if {[lindex $blockage 0] eq $layer && [overlap $box [lindex $blockage 1]]} {
      incr blocked
      puts "  $net on $layer inside the block's blockage at $box"
      break
    }
  }
}
verdict supply [expr {[llength $straps] > 0 && $fed == [llength $straps] && !$shorts && !$blocked}] \
  "$fed of [llength $straps] straps joined, $shorts shorts, $blocked shapes in the blockage"

# routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

if {![file exists $out/drc.rpt]} {
  verdict drc 0 "no violation report $out/drc.rpt"
} else {
  set report [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  set counted [drt::detailed_route_num_drvs]
  verdict drc [expr {$markers == 0 && $counted == 0}] "$counted violations counted, $markers in $out/drc.rpt"
}

# Opens are found from the routed metal alone: every shape of a net, and the
# pin shapes of its port and of the block, must form one connected piece.
proc net_pieces {net} {
  set shapes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [list [[$box getTechLayer] getName]] [offset_box $box 0 0] port]
      }
    }
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getOrigin] dx dy
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [list [[$box getTechLayer] getName]] [offset_box $box $dx $dy] pin]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $layers} {
            lappend shapes [list $layers [offset_box $box $via_x $via_y] wire]
          }
        }
      } else {
        set box [$shape getBox]
        lappend shapes [list [list [[$shape getTechLayer] getName]] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] wire]
      }
    }
  }

  # join shapes that touch on a common layer
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layers_i box_i
    lassign $box_i ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] layers_j box_j
      lassign $box_j bx0 by0 bx1 by1
      if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} {
        continue
      }
      set common 0
      foreach layer $layers_i {
        if {$layer in $layers_j} {
          set common 1
        }
      }
      if {!$common} {
        continue
      }
      set root_i $i
      while {$parent($root_i) != $root_i} {set root_i $parent($root_i)}
      set root_j $j
      while {$parent($root_j) != $root_j} {set root_j $parent($root_j)}
      set parent($root_i) $root_j
    }
  }
  set roots {}
  set wires 0
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} {set root $parent($root)}
    lappend roots $root
    if {[lindex $shapes $i 2] eq "wire"} {
      incr wires
    }
  }
  list [llength [lsort -unique $roots]] $wires
}

foreach edge {west east north south} {
  set net [$block findNet $edge]
  lassign [net_pieces $net] pieces wires
  verdict "open $edge" [expr {$wires > 0 && $pieces == 1}] \
    "u_block/[lindex [dict get $chosen $edge] 0]: $wires wire shapes, $pieces connected pieces"
}

write_def $out/abstract_top.def

if {[llength $failures]} {
  puts "abstract check FAILED: [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "abstract check passed"
