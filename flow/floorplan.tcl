# Floorplan: outline, macros, keep-outs, rows, taps and pins

source flow/setup.tcl

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline from the netlist. Each plain flip-flop counts at the size of the
# scan flip-flop that replaces it after the floorplan.
lassign $::env(SCAN_FLOP_SWAP) plain_family scan_family
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [regsub "^$plain_family" [$master getName] $scan_family]
  if {$scan_name ne [$master getName]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.270
set start_area [expr {$cell_area + $macro_area}]

# The outline is frozen in the settings. Without it, the core is sized for
# CORE_UTILIZATION at CORE_ASPECT_RATIO, which is how the frozen outline
# was found.
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
} else {
  set core_area [expr {$start_area * 100.0 / $::env(CORE_UTILIZATION)}]
  set core_height [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set margin $::env(CORE_MARGIN)
  set die_x0 0
  set die_y0 0
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$margin + $core_width}]
  set core_y1 [expr {$margin + $core_height}]
  set die_x1 [expr {$core_x1 + $margin}]
  set die_y1 [expr {$core_y1 + $margin}]
}
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height $utilization]
if {$utilization > $::env(FLOORPLAN_MAX_UTILIZATION)} {
  error [format "floorplan: the netlist needs %.1f %% of the core, above the %s %% that the outline allows" \
    $utilization $::env(FLOORPLAN_MAX_UTILIZATION)]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)
set_layers

# Macros are found by cell and lane, since flat names keep the lane in the
# instance path (u_eb_xi.u_ram and the like).
proc find_macro {cell lane} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp "_${lane}(\[^a-z0-9\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $cell for lane $lane, found [llength $found]"
  }
  return [lindex $found 0]
}

# Lower left corners go on the 0.048 um grid of M4 and M5, so the M4 pins sit
# on tracks, and x also on the site grid (0.432 um is the common step).
proc place_lane_macro {inst x y} {
  set x [snap_down $x 0.432]
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

# elastic buffers at the west edge
set eb_cell fakeregfile_32x46
set eb_master [[ord::get_db] findMaster $eb_cell]
set eb_height [microns [$eb_master getHeight]]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set stagger_x [expr {$core_x0 + $::env(EB_STAGGER)}]

set eb_y(xi) [expr {$core_y1 - $eb_height}]
set eb_y(ck) [expr {$core_middle - $eb_height / 2.0}]
set eb_y(yq) $core_y0
set eb_y(xq) [expr {($eb_y(xi) + $eb_y(ck) + $eb_height) / 2.0 - $eb_height / 2.0}]
set eb_y(yi) [expr {($eb_y(ck) + $eb_y(yq) + $eb_height) / 2.0 - $eb_height / 2.0}]
set eb_x(xi) $core_x0
set eb_x(ck) $core_x0
set eb_x(yq) $core_x0
set eb_x(xq) $stagger_x
set eb_x(yi) $stagger_x

foreach lane {xi xq ck yi yq} {
  set inst [find_macro $eb_cell $lane]
  set eb_inst($lane) $inst
  lassign [place_lane_macro $inst $eb_x($lane) $eb_y($lane)] eb_x($lane) eb_y($lane)
}

# delay buffers, north pair and south pair
set db_cell $::env(DB_CELL)
set db_master [[ord::get_db] findMaster $db_cell]
set db_width [microns [$db_master getWidth]]
set db_height [microns [$db_master getHeight]]
set channel $::env(DB_CHANNEL)
set pair_center [expr {$core_x0 + $::env(DB_POSITION) * $core_width}]
set db_west [expr {$pair_center - $db_width - $channel / 2.0}]
set db_east [expr {$db_west + $db_width + $channel}]

set db_x(xi) $db_west
set db_x(xq) $db_east
set db_x(yi) $db_west
set db_x(yq) $db_east
set db_y(xi) [expr {$core_y1 - $db_height}]
set db_y(xq) [expr {$core_y1 - $db_height}]
set db_y(yi) $core_y0
set db_y(yq) $core_y0

foreach lane {xi xq yi yq} {
  set inst [find_macro $db_cell $lane]
  set db_inst($lane) $inst
  lassign [place_lane_macro $inst $db_x($lane) $db_y($lane)] db_x($lane) db_y($lane)
}

# halos and channels
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macros {}
foreach lane {xi xq ck yi yq} {
  lappend macros $eb_inst($lane)
}
foreach lane {xi xq yi yq} {
  lappend macros $db_inst($lane)
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [microns [$box xMin]] - $halo_x)}]
  set y0 [expr {max($core_y0, [microns [$box yMin]] - $halo_y)}]
  set x1 [expr {min($core_x1, [microns [$box xMax]] + $halo_x)}]
  set y1 [expr {min($core_y1, [microns [$box yMax]] + $halo_y)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Channels between the delay buffers of a pair carry the west macro's pins
# and stay free of cells, to keep its pin access open.
foreach {west east} {xi xq yi yq} {
  set x0 [expr {$db_x($west) + $db_width}]
  set y0 $db_y($west)
  create_blockage -region [list $x0 $y0 $db_x($east) [expr {$y0 + $db_height}]]
}

# Rows are cut a little wider than the halos, so no endcap lands under a
# blockage. Row pieces too short to hold a tap of their own are dropped.
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -row_min_width $::env(ROW_MIN_WIDTH) \
  -tapcell_master $::env(TAP_CELL_NAME) -tap_prefix TAP_ \
  -endcap_master $::env(TAP_CELL_NAME) -endcap_prefix ENDCAP_ \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# pins
# The frozen pin file holds every pin at its signed-off position. Without
# it, the pins are placed by the rules below.
if {[info exists ::env(PIN_RESPACE)] && $::env(PIN_RESPACE) ne ""} {
  # Another outline's frozen pins, spread over this one: each pin keeps its
  # edge, layer and track offset, and its place along the edge scales with
  # the edge's length, so the order stays that of the frozen file.
  lassign $::env(PIN_RESPACE) pin_file old_width old_height
  set scale_x [expr {$die_x1 / $old_width}]
  set scale_y [expr {$die_y1 / $old_height}]
  set pitch 0.048
  proc respace {value scale pitch} {
    set offset [expr {fmod($value, $pitch)}]
    return [expr {$offset + round(($value * $scale - $offset) / $pitch) * $pitch}]
  }
  set file [open $pin_file]
  set count 0
  while {[gets $file line] >= 0} {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
          $line -> name layer x y width height]} {
      continue
    }
    if {$x < 1.0} {
      set y [respace $y $scale_y $pitch]
    } elseif {$x > $old_width - 1.0} {
      set x [expr {$die_x1 - ($old_width - $x)}]
      set y [respace $y $scale_y $pitch]
    } elseif {$y > $old_height - 1.0} {
      set y [expr {$die_y1 - ($old_height - $y)}]
      set x [respace $x $scale_x $pitch]
    } else {
      set x [respace $x $scale_x $pitch]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr count
  }
  close $file
  puts "floorplan: $count pins of $pin_file spread by [format %.4f $scale_x] x [format %.4f $scale_y]"
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "floorplan: port [$bterm getName] has no position in $pin_file"
    }
  }
} elseif {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "floorplan: port [$bterm getName] has no position in $::env(PIN_PLACEMENT)"
    }
  }
} else {
  set pin_h $::env(IO_PLACER_H)
  set pin_v $::env(IO_PLACER_V)

  # West pins of each lane face its elastic buffer. The x and y converter
  # clocks and resets sit between the two lanes that they serve, and those of
  # ck at the middle of its lane.
  foreach lane {xi xq ck yi yq} {
    set y0 [expr {$eb_y($lane) + 0.5}]
    set y1 [expr {$eb_y($lane) + $eb_height - 0.5}]
    set_io_pin_constraint -pin_names [get_ports "rx_${lane}_*"] -region left:$y0-$y1
  }
  set converter_y(x) [expr {($eb_y(xi) + $eb_y(xq) + $eb_height) / 2.0}]
  set converter_y(y) [expr {($eb_y(yi) + $eb_y(yq) + $eb_height) / 2.0}]
  set converter_y(c) [expr {$eb_y(ck) + $eb_height / 2.0}]
  foreach converter {x y c} {
    set y [snap_down $converter_y($converter) 0.048]
    place_pin -pin_name clk_adc_$converter -layer $pin_h -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name rst_adc_${converter}_n -layer $pin_h \
      -location [list 0 [expr {$y - 0.48}]] -force_to_die_boundary
  }

  # East pins in the order of the lanes' Farrow stages, north to south, with the
  # timing-error return at the middle.
  set east_bands {
    out_xi_* 0.75 1.00
    out_xq_* 0.55 0.75
    terr_*   0.45 0.55
    out_yi_* 0.25 0.45
    out_yq_* 0.00 0.25
  }
  foreach {pattern low high} $east_bands {
    set y0 [expr {$core_y0 + $low * $core_height + 0.5}]
    set y1 [expr {$core_y0 + $high * $core_height - 0.5}]
    set_io_pin_constraint -pin_names [get_ports $pattern] -region right:$y0-$y1
  }

  # Core and configuration clocks at the middle of the north edge, so the core
  # tree reaches either end in half the width.
  set middle [snap_down [expr {$die_x1 / 2.0}] 0.048]
  set north_pins {rst_core_n -1.44 clk_core -0.48 clk_cfg 0.48 rst_cfg_n 1.44}
  foreach {port offset} $north_pins {
    place_pin -pin_name $port -layer $pin_v \
      -location [list [expr {$middle + $offset}] $die_y1] -force_to_die_boundary
  }
  set x0 [expr {$middle - 0.25 * $core_width}]
  set x1 [expr {$middle + 0.25 * $core_width}]
  set_io_pin_constraint -pin_names [get_ports s_axi_*] -region top:$x0-$x1

  # test ports
  set x0 [expr {$core_x0 + 0.45 * $core_width}]
  set x1 [expr {$core_x0 + 0.55 * $core_width}]
  set_io_pin_constraint -pin_names [get_ports {scan_en test_mode}] -region bottom:$x0-$x1
  set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region bottom:*

  # No pins under the macros that sit on the north and south edges.
  set exclusions {}
  foreach lane {xi xq yi yq} edge {top top bottom bottom} {
    set x0 [expr {$db_x($lane) - $halo_x}]
    set x1 [expr {$db_x($lane) + $db_width + $halo_x}]
    lappend exclusions -exclude $edge:$x0-$x1
  }
  place_pins -hor_layers $pin_h -ver_layers $pin_v -corner_avoidance 2.0 {*}$exclusions
}

# Farrow regions
# Each lane's Farrow registers are held between its delay buffer and its
# out_* pins, in the band of core height that the lane's east pins take.
# The placer keeps every other cell out of a region, inclusive or not, so a
# region's area is lost to the rest of the core and must stay small. The
# scan swap puts each rebuilt register back into its group.
if {[info exists ::env(FARROW_REGIONS)] && $::env(FARROW_REGIONS)} {
  set region_x0 [expr {$core_x0 + $::env(FARROW_REGION_WEST) * $core_width}]
  set farrow_bands {xi 0.75 1.00 xq 0.55 0.75 yi 0.25 0.45 yq 0.00 0.25}
  foreach {lane low high} $farrow_bands {
    set region [odb::dbRegion_create $block farrow_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] \
      [expr {round(($core_y0 + $low * $core_height) * $dbu)}] \
      [expr {round($core_x1 * $dbu)}] [expr {round(($core_y0 + $high * $core_height) * $dbu)}]
    set group [odb::dbGroup_create $region farrow_$lane]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match "u_farrow_$lane.*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "floorplan: no cells of u_farrow_$lane for its region"
    }

    # With FARROW_REGION_LOGIC at 1, the logic behind the registers' D pins
    # joins them, up to the next register.
    if {$::env(FARROW_REGION_LOGIC)} {
      set nets {}
      foreach inst [$group getInsts] {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      set seen [dict create]
      for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} {
          continue
        }
        $group addInst $inst
        incr members
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    puts "floorplan: region farrow_$lane holds $members cells"
  }
}

save_stage floorplan
