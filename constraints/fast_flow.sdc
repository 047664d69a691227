# bagan_jc constraints for the layout flow of the 1.2 GHz speed grade (ps, fF)

# The core and the three converter clocks run at 1.2 GHz, and the
# configuration clock, still divided 2:1 from the core, at 600 MHz. The
# periods are written to 0.01 ps so that the configuration period is exactly
# twice the core's, as the clock unit divides it. Everything below is the
# layout constraints of the 1.125 GHz releases.
set core_period 833.33
set cfg_period 1666.66
set adc_period 833.33
set periods [dict create clk_core $core_period clk_cfg $cfg_period \
    clk_adc_x $adc_period clk_adc_y $adc_period clk_adc_c $adc_period]

# test controls
# Test mode is held low, so the reset chains stay in the reset paths. The
# scan paths do not depend on it. Scan enable is left free so that the flow
# builds its buffer tree and repairs hold on the scan paths, which sign-off
# checks in the shift mode.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bagan_jc_common.sdc]

# asynchronous resets
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_adc_x_n rst_adc_y_n rst_adc_c_n}]
# The reset ports are asynchronous to every clock and reach only the
# asynchronous pins of the reset chains and converter-reset flags, so they
# are bounded like the crossings.
set_max_delay 500 -ignore_clock_latency -from $reset_ports
# Release is taken up by the two flip-flops of each chain, so hold is not
# checked.
set_false_path -hold -from $reset_ports
# With test_mode low the bypass mux of each chain passes only the chain, so
# no path from a reset port to a register's data pin is real. Synthesis
# builds the mux glitch-free, with a term the timer cannot see is blocked.
set_false_path -from $reset_ports -to [all_registers -data_pins]
