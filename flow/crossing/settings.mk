# Release 1.6 layout settings: release 1.4's outline, pins and spare groups
# for the registered configuration crossing

include flow/spare/settings.mk

# constraints
# Only the router sees the clock pair's window. Sign-off and the hand-off
# views keep release 1.3's functional and view constraints.
export SDC_FILE         = constraints/crossing_flow.sdc
