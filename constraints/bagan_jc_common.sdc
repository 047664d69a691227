# bagan_jc clocks, ports and crossings shared by both modes (ps, fF)

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg
# clk_cfg is divided 2:1 from clk_core in the chip clock unit, and its rising
# edges fall on every other core edge. We create it on its own port with the
# core's phase, so paths between the two domains are timed as synchronous.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]

# converter clocks
foreach clock {clk_adc_x clk_adc_y clk_adc_c} {
    create_clock -name $clock -period $adc_period [get_ports $clock]
}

# uncertainty
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_adc_x clk_adc_y clk_adc_c}]
set_clock_uncertainty -setup 45 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -setup 45 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 8 -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macros have a typical view only, so their delays get 10%
# each way to stand in for the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# port drivers and loads
# Data inputs are driven by a small buffer in the neighbouring block and the
# clocks by a stronger one. Each output sees about 20 um of wire and one
# buffer input outside the block, about 4 fF.
# The timing views leave the drivers out (port_drivers 0), because the
# timing model can count the clock driver's delay into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set clock_ports [get_ports {clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [dict create]
foreach clock {clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c} {
    dict set outside $clock [at_mean_arrival $clock]
}

# converter lanes, each against its own converter clock
foreach {clock lanes} {clk_adc_x {xi xq} clk_adc_y {yi yq} clk_adc_c {ck}} {
    foreach lane $lanes {
        set_input_delay {*}[dict get $outside $clock] -max 400 [get_ports rx_${lane}_*]
        set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports rx_${lane}_*]
    }
}

# timing error return
set_input_delay {*}[dict get $outside clk_core] -max 445 [get_ports terr_*]
set_input_delay {*}[dict get $outside clk_core] -min 0 [get_ports terr_*]

# corrected data
set_output_delay {*}[dict get $outside clk_core] -max 355 [get_ports out_*]
set_output_delay {*}[dict get $outside clk_core] -min 0 [get_ports out_*]

# AXI4-Lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}[dict get $outside clk_cfg] -max 890 $axi_inputs
set_input_delay {*}[dict get $outside clk_cfg] -min 0 $axi_inputs
set_output_delay {*}[dict get $outside clk_cfg] -max 890 $axi_outputs
set_output_delay {*}[dict get $outside clk_cfg] -min 0 $axi_outputs

# scan chains
# The tester's timing is not known yet, so each scan port takes a fifth of
# its chain's clock period outside the block.
set chain_clocks {clk_core clk_core clk_core clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set budget [expr {0.2 * [dict get $periods $clock]}]
    set_input_delay {*}[dict get $outside $clock] -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[dict get $outside $clock] -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan enable, against every clock
set delay_option {}
foreach clock {clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c} {
    set budget [expr {0.2 * [dict get $periods $clock]}]
    set_input_delay {*}[dict get $outside $clock] -max $budget {*}$delay_option [get_ports scan_en]
    set_input_delay {*}[dict get $outside $clock] -min 0 {*}$delay_option [get_ports scan_en]
    set delay_option -add_delay
}

# clock-domain crossings
# Every signal between asynchronous clocks enters the first stage of a
# synchronizer (stage1_q of jc_sync): the Gray pointers, the overflow flags
# and the parity-injection strobes.
# The bounds end on the D pin, so the scan enable and scan input of a first
# stage keep their own budgets.
proc first_stages {clock} {
    set found {}
    foreach register [all_registers -clock $clock -cells] {
        if {[string match *.stage1_q* [get_full_name $register]]} {
            lappend found {*}[get_pins -of_objects $register -filter "lib_pin_name == D"]
        }
    }
    return $found
}

# Gray write pointers and overflow flags, converter to core
set core_first_stages [first_stages clk_core]
# Launch to first stage is bounded without clock latency, which also keeps
# the bits of each Gray bus together.
set_max_delay 500 -ignore_clock_latency -from [get_clocks {clk_adc_x clk_adc_y clk_adc_c}] -to $core_first_stages
# Hold between unrelated edges has no meaning, because the synchronizer
# takes whatever arrives.
set_false_path -hold -from [get_clocks {clk_adc_x clk_adc_y clk_adc_c}] -to $core_first_stages

# Gray read pointers and parity-injection strobes, into each converter domain
foreach clock {clk_adc_x clk_adc_y clk_adc_c} {
    set converter_first_stages [first_stages $clock]
    # Bounded like the write pointers above, without clock latency.
    set_max_delay 500 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to $converter_first_stages
    # The synchronizer takes whatever arrives, so hold is not checked.
    set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to $converter_first_stages
}
