# Scan stitch by location, one clock domain per chain

# Walk back from a clock pin through buffers, inverters and clock gates to
# the port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if {[regexp {^ICG} [[[$driver getInst] getMaster] getName]] && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a set of flip-flops up the west half and down the east half of their
# area, serpentine in bands of five rows, so that a chain leaves and comes
# back to its ports on the south edge.
proc serpentine {insts} {
  set band [expr {round(5 * 0.27 * $::dbu)}]
  set points {}
  foreach inst $insts {
    lappend points [concat [inst_point $inst] [list $inst]]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set keyed {}
    foreach point $part {
      lassign $point x y inst
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# scan flip-flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {[lsearch -exact $::env(SCAN_CHAINS) $clock] < 0} {
    error "scan: [$inst getName] is clocked by '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

# chains of each domain, split by x so that each chain owns a strip
set chain_lists {}
foreach clock [lsort -unique $::env(SCAN_CHAINS)] {
  set count [llength [lsearch -all -exact $::env(SCAN_CHAINS) $clock]]
  set members {}
  foreach inst [dict get $domains $clock] {
    lappend members [list [lindex [inst_point $inst] 0] $inst]
  }
  set members [lsort -integer -index 0 $members]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  set indices [lsearch -all -exact $::env(SCAN_CHAINS) $clock]
  for {set part 0} {$part < $count} {incr part} {
    set strip {}
    foreach member [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lappend strip [lindex $member 1]
    }
    dict set chain_lists [lindex $indices $part] [serpentine $strip]
  }
}

# A chain must not end on a synchronizer's first stage: the last flip-flop
# that is not one changes places with the tail.
dict for {index chain} $chain_lists {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![string match $::env(SCAN_SYNC_FIRST) [[lindex $chain $position] getName]]} {
      break
    }
  }
  if {$position < 0} {
    error "scan: chain $index holds only synchronizer first stages"
  }
  if {$position != $last} {
    set tail [lindex $chain $last]
    lset chain $last [lindex $chain $position]
    lset chain $position $tail
    dict set chain_lists $index $chain
  }
}

# The RTL ties each scan_out low, through a tie cell and possibly buffers.
# Once the port is taken off, the tie and buffers that drive nothing else
# are removed.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set terms [$net getITerms]
    if {[llength $terms] != 1 || ![[lindex $terms 0] isOutputSignal]} {
      return
    }
    set driver [[lindex $terms 0] getInst]
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] > 1} {
      return
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

dict for {index chain} $chain_lists {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_term [$block findBTerm "scan_out\[$index\]"]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    remove_dangling $tied
  }
  $out_term connect $previous
  puts "scan: chain $index on [lindex $::env(SCAN_CHAINS) $index], [llength $chain] flip-flops"
}
