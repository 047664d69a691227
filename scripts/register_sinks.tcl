# Where a group of registers and the endpoints of their worst paths are
# placed, with the slack at SS, on a routed layout with sign-off's parasitics

set ::clock_tree_built 1
set skip_constraints 1
source flow/setup.tcl

read_sdc $::env(SINKS_SDC)
read_spef $::env(SINKS_SPEF)
if {[file exists tools/pnr_readback.tcl]} {
  source tools/pnr_readback.tcl
}

proc location {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "register sinks: no instance $name"
  }
  set box [$inst getBBox]
  return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set registers [get_cells $::env(SINKS_REGISTERS)]
if {[llength $registers] == 0} {
  error "register sinks: nothing matches $::env(SINKS_REGISTERS)"
}
puts [format "%-44s %-12s %8s  %-44s %-12s" register "at (um)" "slack" "endpoint" "at (um)"]
foreach register $registers {
  set name [get_full_name $register]
  set paths [find_timing_paths -from $register -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-44s %-12s %8s" $name [location $name] "none"]
    continue
  }
  set path [lindex [lsort -real -index 0 [lmap candidate $paths {list [get_property $candidate slack] $candidate}]] 0 1]
  set endpoint [get_property [get_property $path endpoint] full_name]
  set sink [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  puts [format "%-44s %-12s %8.1f  %-44s %-12s" $name [location $name] [get_property $path slack] \
    $endpoint [location $sink]]
}
