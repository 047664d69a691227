# Setup slack at the endpoints that a metal-only change would touch, by
# group, on a routed layout with sign-off's parasitics

set ::clock_tree_built 1
set skip_constraints 1
source flow/setup.tcl

read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)
# router's own timing options, if any, as the SDC read-back uses them
if {[file exists tools/pnr_readback.tcl]} {
  source tools/pnr_readback.tcl
}

set groups {
  configuration {^u_regs\.}
  status        {^u_status\.}
  farrow_output {^u_farrow_[a-z]+\.out_}
  other         {.}
}
set budget $::env(BUDGET_PS)
foreach {group pattern} $groups {
  set worst($group) ""
  set count($group) 0
  set below($group) 0
}

# data pins of the registers, each counted in its first matching group
foreach cell [get_cells -filter "is_sequential == 1"] {
  set name [get_full_name $cell]
  if {[string match $::env(SPARE_PREFIX)* $name] && $::env(SPARE_PREFIX) ne ""} {
    continue
  }
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      break
    }
  }
  foreach pin [get_pins -quiet $name/D] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    incr count($group)
    if {$slack < $budget} {
      incr below($group)
    }
    if {$worst($group) eq "" || $slack < $worst($group)} {
      set worst($group) $slack
    }
  }
}

puts [format "%-14s %9s %11s %s" group endpoints "worst (ps)" "below $budget ps"]
foreach {group pattern} $groups {
  if {$count($group) == 0} {
    error "spare budget: no timed endpoint in group $group"
  }
  puts [format "%-14s %9d %11.1f %d" $group $count($group) $worst($group) $below($group)]
}
