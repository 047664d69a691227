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
# bagan_jc's frozen pins are spread over it, so each keeps its edge and its
# order (the second and third words are bagan_jc's die).
export DIE_AREA         =
export CORE_AREA        =
export PIN_PLACEMENT    =
export PIN_RESPACE      = flow/pins.tcl 175.338 89.910

# IR estimate on the floorplan grid
export IR_LOGIC_POWER_MW = 24.0
export IR_MACRO_POWER_MW = fakeregfile_128x64 6.5 fakeregfile_32x46 2.5

# ECO on the routed database
# The configuration-to-core paths from tone_inc_q into the unwrap's m
# register missed by 3.0 ps at SS (run r28): clk_cfg reaches tone_inc_q
# 30 ps after clk_core reaches m. tone_inc_q takes its clock two levels up
# the configuration tree, and m takes its own through one more buffer,
# which the unwrap's paths out of m can afford (60 ps or more).
export ECO_CLOCK_EARLY  = u_regs.tone_inc_q*
export ECO_CLOCK_DELAY  = u_phase.u_unwrap.m[*
export ECO_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
