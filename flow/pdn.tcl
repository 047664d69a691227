# Power grid: rails on M1 and M2, straps on M5 to M9, macro grids

source flow/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Each rail gets an M9 strap every 8 um, VDD and VSS 4 um apart, so that both
# rails of the 40 um bump array (offset by half a pitch) land on straps of
# their own net.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 stripes across their width. M5 straps over
# each macro reach them, and an M7 pair over it joins the mesh above. The
# grids' halo stays inside the rows' own, or the rails next to a macro lose
# their vias up.
foreach cell [list $::env(EB_CELL) $::env(DB_CELL)] {
  set width [expr {double([[[ord::get_db] findMaster $cell] getWidth]) / $dbu}]
  set m7_pitch [expr {floor($width / 0.064) * 0.064}]
  set m7_spacing [expr {$m7_pitch / 2.0 - 0.544}]
  define_pdn_grid -name grid_$cell -macro -cells $cell -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid grid_$cell -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.6
  add_pdn_stripe -grid grid_$cell -layer M7 -width 0.544 -spacing $m7_spacing \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4.0 - 0.272}]
  add_pdn_connect -grid grid_$cell -layers {M4 M5}
  add_pdn_connect -grid grid_$cell -layers {M5 M6}
  add_pdn_connect -grid grid_$cell -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid grid_$cell -layers {M7 M8}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
