# Farrow placement figures of one database: port slack, bus wire lengths, congestion

if {$::env(FIGURES_STAGE) eq "place"} {
  source flow/setup.tcl
} else {
  set ::clock_tree_built 1
  source flow/corners.tcl
}
estimate_parasitics -placement

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

# Nets reached from the outputs of the registers that match a pattern,
# forward through logic up to the next register.
proc forward_nets {pattern} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || ![is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_register $inst]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $seen
}

# Nets behind the D pins of the registers that match a pattern, or behind
# the ports that match it, backward through logic up to a register.
proc backward_nets {pattern} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register $inst]} {
      set iterm [$inst findITerm D]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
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
    if {$driver eq "NULL" || [is_register [$driver getInst]]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $seen
}

proc bus_length {from to} {
  set count 0
  set length 0.0
  dict for {net flag} [backward_nets $to] {
    if {[dict exists $from $net]} {
      incr count
      set length [expr {$length + [net_hpwl $net]}]
    }
  }
  return [list $count $length]
}

# buses by lane
foreach lane {xi xq yi yq} {
  set farrow_out [forward_nets "u_farrow_$lane.*"]
  set buses [list \
    delay [bus_length [forward_nets "u_delay_$lane.*"] "u_farrow_$lane.*"] \
    jitter [bus_length [forward_nets "u_tmf_$lane.*"] "u_farrow_$lane.*"] \
    out [bus_length $farrow_out "out_${lane}_*"]]
  foreach {bus figures} $buses {
    lassign $figures count length
    puts [format "figure %s_%s_nets %d" $bus $lane $count]
    puts [format "figure %s_%s_um %.1f" $bus $lane $length]
  }

  set paths [find_timing_paths -path_delay max -to [get_ports "out_${lane}_*"] -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts [format "figure out_%s_slack %.1f" $lane [get_property [lindex $paths 0] slack]]
  }
}
puts [format "figure session_wns %.1f" [worst_slack -max]]

# congestion from a global route of this session only
if {[info exists ::env(FIGURES_ROUTE)] && $::env(FIGURES_ROUTE)} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
  global_route -allow_congestion -verbose
}
