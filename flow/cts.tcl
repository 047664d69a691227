# Clock trees, then setup and hold repair at both corners

source flow/corners.tcl

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

# Nets of a clock below a net, through the tree's buffers and inverters.
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every port that meets logic gets a buffer of its own. The AXI and reset
# ports still reach gates directly after placement. The buffers are kept out
# of later repairs, which otherwise took the one on rst_core_n away again.
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]

# macros off the trees
# The tree builder gives macro clock pins a tree of their own, which
# clocks them well before the registers around them. They are taken off
# here and hung on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# trees
set clock_ports {clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c}
set cts_options [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR) -repair_clock_nets]
tool_hook cts
clock_tree_synthesis {*}$cts_options

# A clock with only a few registers can be left without a tree, its port
# driving them directly. Such a clock gets one root buffer.
foreach port $clock_ports {
  set loads {}
  foreach iterm [register_loads [[$block findBTerm $port] getNet]] {
    lappend loads [get_pins [$iterm getName]]
  }
  if {[llength $loads]} {
    puts "cts: $port drives [llength $loads] registers directly, adding a root buffer"
    insert_buffer -load_pins $loads -buffer_cell $::env(CTS_ROOT_BUF) \
      -buffer_name ${port}_root -net_name ${port}_root
  }
}

# macros onto the nearest leaf of their clock
foreach {iterm root} $macro_clock_pins {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best ""
  foreach net [tree_nets $root] {
    if {![llength [register_loads $net]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best

  # A leaf that takes a macro's clock pin drives its wire too, so a small
  # leaf buffer is made larger where CTS_MACRO_LEAF_BUF names one.
  if {[info exists ::env(CTS_MACRO_LEAF_BUF)] && $::env(CTS_MACRO_LEAF_BUF) ne ""} {
    set leaf [[$best getFirstOutput] getInst]
    if {[[$leaf getMaster] getName] ne $::env(CTS_MACRO_LEAF_BUF)} {
      $leaf swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_LEAF_BUF)]
    }
  }
}

# Port budgets follow the tree from here on. The constraints are read once
# more, and every port delay then counts from a register near the mean.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# clk_cfg against clk_core
# Paths between the two domains are timed as synchronous, so the smaller
# configuration tree is delayed at its root, one buffer at a time and twelve
# at most, until its mean arrival is within CTS_BALANCE of the core's at the
# slow corner.
set slow [lindex $::env(CORNERS) 0]
set added 0
while {1} {
  set core_mean [mean_clock_arrival clk_core $slow]
  set cfg_mean [mean_clock_arrival clk_cfg $slow]
  puts [format "cts: mean arrival clk_core %.1f clk_cfg %.1f" $core_mean $cfg_mean]
  if {$core_mean - $cfg_mean <= $::env(CTS_BALANCE) || $added >= 12} {
    break
  }
  insert_buffer -net [[[$block findBTerm clk_cfg] getNet] getName] -buffer_cell $::env(CTS_BALANCE_BUF) \
    -buffer_name clk_cfg_balance -net_name clk_cfg_balance
  incr added
  estimate_parasitics -placement
}

report_corners cts_tree

# spare flip-flops, kept once on their tree
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# repair with propagated clocks
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement

estimate_parasitics -placement
report_corners cts
save_stage cts
