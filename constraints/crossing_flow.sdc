# bagan_jc layout constraints of the registered configuration crossing (ps, fF)

source [file join [file dirname [info script]] fast_flow.sdc]

# clock pair
# The chip may deliver clk_cfg up to 40 ps later or earlier than clk_core at
# the pins. A late clk_cfg takes setup from the configuration-to-core paths
# and hold from the core-to-configuration paths, and an early one the
# reverse, so the layout is repaired with the window added to the pair's
# uncertainties in both directions. The two trees start at separate ports,
# so no OCV is credited back on these paths.
# A 5 ps cushion on top covers the router's timer reading a path more
# kindly than sign-off's parasitics do.
# Sign-off times the window itself, on the functional constraints with
# clk_cfg's source latency moved, so these figures stay in the layout flow.
set pair_window 40
set timer_cushion 5
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -setup [expr {45 + $pair_window + $timer_cushion}] \
        -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {8 + $pair_window + $timer_cushion}] \
        -from [get_clocks $launch] -to [get_clocks $capture]
}
