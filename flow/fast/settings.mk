# Release 1.3 layout settings: release 1.2's function and settings with the
# core and converter clocks at 1.2 GHz

include flow/power/settings.mk

# constraints
export SDC_FILE         = constraints/fast_flow.sdc
FUNC_SDC                = constraints/fast_func.sdc
VIEWS_SDC               = constraints/fast_views.sdc

# ECO on the routed database
# The register files' check tables end at 227 ps of data slew.
export MACRO_PIN_SLEW   = 200
