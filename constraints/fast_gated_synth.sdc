# bagan_jc synthesis constraints of the clock-gated 1.2 GHz build (ps, fF)

set core_period 833.33
set cfg_period 1666.66
set adc_period 833.33
set periods [dict create clk_core $core_period clk_cfg $cfg_period \
    clk_adc_x $adc_period clk_adc_y $adc_period clk_adc_c $adc_period]

# test controls
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bagan_jc_common.sdc]

# asynchronous resets
# Synthesis leaves an enable on its multiplexer wherever a timing exception
# covers it, and the layout's exceptions on the reset ports reach every
# enable that reads a synchronous reset. Here the ports are timed as inputs
# of their own clocks instead, so those enables can move onto clock gates.
# Layout and sign-off keep the exceptions of the flow constraints.
foreach {port clock} {rst_core_n clk_core rst_cfg_n clk_cfg rst_adc_x_n clk_adc_x \
                      rst_adc_y_n clk_adc_y rst_adc_c_n clk_adc_c} {
    set_input_delay {*}[dict get $outside $clock] -max 0 [get_ports $port]
    set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports $port]
}
