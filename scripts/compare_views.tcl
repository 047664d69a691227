# Port timing of one corner, from the routed netlist or from its Liberty view

set side $::env(COMPARE_SIDE)
set out $::env(COMPARE_DIR)
set corner $::env(COMPARE_CORNER)
set slew $::env(COMPARE_SLEW)
set load $::env(COMPARE_LOAD)
set cell $::env(DESIGN_NAME)
file mkdir $out

# compared ports, each with the clock it is timed against
set inputs {
  {rx_xi_data[0]} clk_adc_x  rx_xq_valid clk_adc_x  {rx_yi_data[17]} clk_adc_y
  {rx_yq_data[31]} clk_adc_y  {rx_ck_data[5]} clk_adc_c  rx_ck_valid clk_adc_c
  terr_valid clk_core  {terr_xi[0]} clk_core  {terr_yq[7]} clk_core
  s_axi_awvalid clk_cfg  {s_axi_wdata[7]} clk_cfg  {s_axi_araddr[5]} clk_cfg  s_axi_rready clk_cfg
  {scan_in[0]} clk_core  {scan_in[4]} clk_cfg  {scan_in[5]} clk_adc_x  scan_en clk_core
}
set outputs {
  out_xi_valid clk_core  {out_xq_data[0]} clk_core  {out_yq_data[39]} clk_core
  s_axi_bvalid clk_cfg  s_axi_awready clk_cfg  {s_axi_rdata[3]} clk_cfg
  {scan_out[0]} clk_core  {scan_out[7]} clk_adc_c
}

if {$side eq "flat"} {
  # The block as the view writer saw it: the views' SDC on the final
  # database, with the final SPEF.
  set ::clock_tree_built 1
  source flow/setup.tcl
  read_spef $::env(COMPARE_SPEF)
  set_propagated_clock [all_clocks]

  # The top times the view with the block's clocks, uncertainties and
  # derates, taken from what the timer holds here.
  write_sdc $out/flat_$corner.sdc
  set written [open $out/flat_$corner.sdc]
  set clocks [open $out/clocks_$corner.sdc w]
  puts $clocks "# written by scripts/compare_views.tcl from the flat session at $corner"
  foreach line [split [read $written] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]
        || ([regexp {^set_timing_derate } $line] && ![string match {*\[get_*} $line])} {
      puts $clocks $line
    }
  }
  close $written
  close $clocks
} else {
  # The view as a top sees it: one instance in a wrapper, with the clocks,
  # uncertainties and derates of the block at its pins.
  read_liberty $::env(COMPARE_VIEW)
  set library_cell [lindex [get_lib_cells */$cell] 0]
  if {$library_cell eq ""} {
    puts "no cell $cell in $::env(COMPARE_VIEW)"
    exit 1
  }
  # The port iterator gives a bus and its bits alike, so both are gathered
  # by name.
  set directions [dict create]
  set bits [dict create]
  set ports [$library_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set iterator [$port member_iterator]
      while {[$iterator has_next]} {
        lappend members [$iterator next]
      }
      $iterator finish
    }
    foreach member $members {
      if {[regexp {^(.*)\[(\d+)\]$} [get_name $member] match bus index]} {
        dict set directions $bus $direction
        dict lappend bits $bus $index
      } else {
        dict set directions [get_name $member] $direction
      }
    }
  }
  $ports finish
  set names [dict keys $directions]
  set declarations {}
  foreach name $names {
    if {[dict exists $bits $name]} {
      set indices [dict get $bits $name]
      lappend declarations "  [dict get $directions $name]\
        \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    } else {
      lappend declarations "  [dict get $directions $name] $name;"
    }
  }
  set verilog [open $out/view_top_$corner.v w]
  puts $verilog "// written by scripts/compare_views.tcl"
  puts $verilog "module view_top ([join $names {, }]);"
  puts $verilog [join $declarations "\n"]
  puts $verilog "  $cell u_block ("
  puts $verilog [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
  puts $verilog "  );"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $out/view_top_$corner.v
  link_design view_top
  source $out/clocks_$corner.sdc
}

# boundary conditions
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

# Every compared port is constrained before the first query, so the
# timer updates once.
foreach {pin clock} $inputs {
  set port [get_ports $pin]
  if {[llength $port] != 1} {
    puts "no port $pin"
    exit 1
  }
  set_input_delay 0 -clock $clock $port
}
foreach {pin clock} $outputs {
  set port [get_ports $pin]
  if {[llength $port] != 1} {
    puts "no port $pin"
    exit 1
  }
  set_output_delay 0 -clock $clock $port
}

set table [open $out/${side}_$corner.csv w]
puts $table "port,clock,figure,ps"
foreach {pin clock} $inputs {
  set port [get_ports $pin]
  set period [get_property [get_clocks $clock] period]
  foreach {figure delay} {setup max hold min} {
    set path [worst -from [get_clocks $clock] -through $port -to [get_clocks $clock] -path_delay $delay]
    if {$path eq ""} {
      puts $table "$pin,$clock,$figure,none"
    } elseif {$figure eq "setup"} {
      puts $table [format "%s,%s,setup,%.2f" $pin $clock [expr {$period - [get_property $path slack]}]]
    } else {
      puts $table [format "%s,%s,hold,%.2f" $pin $clock [expr {-[get_property $path slack]}]]
    }
  }
}
foreach {pin clock} $outputs {
  set port [get_ports $pin]
  foreach {figure delay} {late max early min} {
    set path [worst -from [get_clocks $clock] -to $port -path_delay $delay]
    if {$path eq ""} {
      puts $table "$pin,$clock,$figure,none"
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $table [format "%s,%s,%s,%.2f" $pin $clock $figure $arrival]
  }
}
close $table
puts "wrote $out/${side}_$corner.csv"
