# bagan_jc_lr layout settings: release 1.4's settings with the 128-entry
# delay buffers, on an outline of its own

include flow/spare/settings.mk

export DESIGN_NAME      = bagan_jc_lr
export DB_CELL          = fakeregfile_128x64
# Set here in full, because a parent make exports bagan_jc's list and the
# base settings take the environment's value first.
export MACRO_LIB_FILES  = $(foreach cell,$(EB_CELL) $(DB_CELL),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

# floorplan
# The outline is sized from the derivative's own netlist, 53 % at 2:1, and
# its pins are placed by the floorplan's rules on the same edges in the same
# order as bagan_jc's.
export DIE_AREA         =
export CORE_AREA        =
export PIN_PLACEMENT    =

# IR estimate on the floorplan grid
export IR_LOGIC_POWER_MW = 24.0
export IR_MACRO_POWER_MW = fakeregfile_128x64 6.5 fakeregfile_32x46 2.5
