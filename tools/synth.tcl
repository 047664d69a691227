# Slow-corner synthesis of one top (gatesyn script, options as name-value words)

set options [dict create \
    top bagan_jc \
    files rtl/files.f \
    sdc constraints/bagan_jc_func.sdc \
    out build/synth/bagan_jc.v \
    reports build/synth \
    threads 6 \
    parameters {} \
    vts {LVT RVT SLVT} \
    effort medium \
    clock_gate {} \
    clock_gate_bits 0 \
    hints {} \
    macros {fakeregfile_32x46 fakeregfile_64x64} \
    keep_registers 1 \
    after {}]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        error "synth.tcl: unknown option '$name'"
    }
    dict set options $name $value
}
set top [dict get $options top]
set reports [dict get $options reports]
file mkdir $reports [file dirname [dict get $options out]]

set_thread_count [dict get $options threads]

# libraries
# The cell libraries come first because the first one read sets the time
# unit (ps). The macros' own views are in ns and come last.
set platform $env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
foreach vt [dict get $options vts] {
    read_liberty \
        $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro [dict get $options macros] {
    read_liberty $library_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options vts] {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro [dict get $options macros] {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 and the falling-edge flops have no scan twin, so every register
# maps to DFFHQN and can be swapped for SDFH after the floorplan. The x1p and
# xp cells are barred by the platform. Clock gates are used only where a
# gate cell is named.
set clock_gate [dict get $options clock_gate]
if {$clock_gate eq ""} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
} else {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}
}

# registers
# Registers keep the names and the polarity of the RTL, so that the
# register-by-register checks of the netlist can pair them.
set_register_policy keep
if {[dict get $options keep_registers]} {
    set_keep_registers
}
set_design_rules -same_polarity

# design
set sources {}
set list_file [open [dict get $options files]]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file

set rtl_options [list -top $top]
foreach parameter [dict get $options parameters] {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# clock gating
# Each gate's test pin is tied low here and joined to scan_en in layout,
# when the scan flops are swapped in.
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits [dict get $options clock_gate_bits]
}

synthesize -effort [dict get $options effort] -stages $reports/stages
if {[dict get $options hints] ne ""} {
    write_hints [dict get $options hints]
}

# results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv

write_netlist [dict get $options out]

# cell summary
# Buffers and ties are counted apart, as the flow rebuilds them. The
# threshold shares are of all standard cells.
set counts [dict create cells 0 logic 0 registers 0 macros 0 LVT 0 RVT 0 SLVT 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeregfile_* $master]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + [get_property $cell area]}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + [get_property $cell area]}]
    dict incr counts cells
    if {![regexp {^(BUF|HB|TIEHI|TIELO)} $master]} { dict incr counts logic }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { dict incr counts registers }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
set summary [open $reports/summary.txt w]
puts $summary "top [dict get $options top]"
puts $summary "parameters [list [dict get $options parameters]]"
dict for {name value} $counts { puts $summary "$name $value" }
foreach vt {LVT RVT SLVT} {
    puts $summary [format "%s_share %.3f" $vt [expr {double([dict get $counts $vt]) / max(1, [dict get $counts cells])}]]
}
dict for {name value} $areas { puts $summary [format "area_%s_um2 %.1f" $name $value] }
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
close $summary

if {[dict get $options after] ne ""} {
    source [dict get $options after]
}
