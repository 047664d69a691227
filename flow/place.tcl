# Placement: scan stitch, timing-driven global placement, repair, legalization

source flow/setup.tcl
source flow/reports.tcl

# one tie cell per load
set tie_pins {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $cell -> kind]} {
    dict set tie_pins $cell [expr {$kind eq "HI" ? "H" : "L"}]
  }
}
dict for {cell pin} $tie_pins {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# first placement, for the scan order only
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

# timing-driven placement
set placement_options [list -density $::env(PLACE_DENSITY) -skip_initial_place]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Spare cells go in once the function's cells have their places.
if {$::env(SPARE_COLUMNS) > 0} {
  source flow/spare_cells.tcl
}

# Repair also builds the buffer tree of scan_en, which the layout
# constraints leave free for that reason.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# setup repair on the placed netlist
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage placed
save_stage placed
