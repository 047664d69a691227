# bagan_jc_lr 1.1 layout settings: bagan_jc_lr 1.0's outline, pins and spare
# groups for the registered configuration crossing

include flow/long_reach/settings.mk

# constraints
# Only the router sees the clock pair's window. Sign-off and the hand-off
# views keep release 1.3's functional and view constraints.
export SDC_FILE         = constraints/crossing_flow.sdc

# floorplan
# bagan_jc_lr 1.0 drew its outline from its own netlist with PIN_RESPACE.
# Release 1.1 keeps that die, core and pins, frozen from 1.0's routed DEF
# (make lr-crossing-pins), and its larger netlist fills the same outline.
export DIE_AREA         = 0 0 179.496 92.340
export CORE_AREA        = 2.16 2.16 177.336 90.180
export PIN_PLACEMENT    = flow/long_reach_crossing/pins.tcl
export PIN_RESPACE      =

# ECO on the routed database
# bagan_jc_lr 1.0's clock ECO is not carried over, because the crossing's
# paths now run register to register.
export ECO_CLOCK_EARLY  =
export ECO_CLOCK_DELAY  =
