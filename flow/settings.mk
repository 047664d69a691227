# Layout settings of bagan_jc, by stage

# design and kit
export DESIGN_NAME      = bagan_jc
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT    ?= RVT LVT SLVT

export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF           = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
export EB_CELL          = fakeregfile_32x46
export DB_CELL          = fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach cell,$(EB_CELL) $(DB_CELL),$(PLATFORM_DIR)/lef/$(cell).lef)

# Slow corner only: placement is judged at SS, and the hold corner joins with the clock tree.
lib_groups              = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                          OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                          SEQ_%_SS_nldm_220123.lib
export LIB_FILES        = $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(lib_groups))))
export MACRO_LIB_FILES ?= $(foreach cell,$(EB_CELL) $(DB_CELL),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)
export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*

# floorplan
# The outline and the pins are frozen at those of the netlist of commit
# d25258a, sized for 53 % at 2:1 (CORE_UTILIZATION and CORE_ASPECT_RATIO
# found them). The stage fails if a netlist needs more than
# FLOORPLAN_MAX_UTILIZATION percent of this core.
export PLACE_SITE       = asap7sc7p5t
export DIE_AREA         = 0 0 175.338 89.910
export CORE_AREA        = 2.16 2.16 173.178 87.750
export PIN_PLACEMENT    = flow/pins.tcl
export PIN_RESPACE      =
export FLOORPLAN_MAX_UTILIZATION = 56
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN      = 2.16
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export ROW_MIN_WIDTH    = 14.0
export EB_STAGGER       = 20.0
export DB_CHANNEL       = 10.0
export DB_POSITION      = 0.33
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
include flow/farrow/settings.mk
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# power grid
export BUMP_PITCH       = 40.0
export BUMP_PAD         = 16.0

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_FLOP_SWAP   = DFFHQN SDFH
export SCAN_CHAINS      = clk_core clk_core clk_core clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c
export SCAN_SYNC_FIRST  = *u_sync*stage1_q*

# placement
export PLACE_DENSITY    = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SLEW_MARGIN      = 10
export CAP_MARGIN       = 10
export SETUP_SLACK_MARGIN = 0
# Spare cell groups for metal-only changes, SPARE_COLUMNS by SPARE_ROWS over
# the core; 0 columns leaves them out.
export SPARE_COLUMNS    = 0
export SPARE_ROWS       = 0

# IR estimate on the floorplan grid, typical corner
export IR_LOGIC_POWER_MW = 20.0
export IR_MACRO_POWER_MW = fakeregfile_64x64 4.0 fakeregfile_32x46 2.5
export IR_VOLTAGE       = 0.70

# Corners from the clock tree on: setup and hold are repaired at SS and FF.
# The macros have a typical view only, which serves both corners.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES   = $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst SS,FF,$(subst %,$(vt),$(lib_groups))))) \
                          $(MACRO_LIB_FILES)

# clock tree
# The tree uses LVT buffers, which are about 1.28 times faster than RVT at SS.
# CTS_MAX_SKEW bounds the skew that the tree builder may spend on timing, and
# clk_cfg is delayed at its root until its mean arrival is within
# CTS_BALANCE of the core's (ps).
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ROOT_BUF     = BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 24
export CTS_MAX_SKEW     = 50
export CTS_NDR          = half
export CTS_BALANCE      = 15
export CTS_BALANCE_BUF  = BUFx4_ASAP7_75t_L
export CTS_MACRO_LEAF_BUF =

# repair after the tree, at both corners (ps)
export HOLD_SLACK_MARGIN = 10

# global routing
export GRT_ADJUSTMENT   = 0.25

# detailed routing
export DRT_END_ITER     = 64

# ECO on the routed database
# With POWER_RECOVERY at 1, cells with setup slack above POWER_SETUP_MARGIN
# (ps) move to a higher threshold before the repair rounds.
export ECO_ROUNDS       = 2
export POWER_RECOVERY   = 0
export POWER_SETUP_MARGIN = 20
# Register-file input pins slower than MACRO_PIN_SLEW (ps) get a buffer; 0
# leaves them as routed.
export MACRO_PIN_SLEW   = 0
export MACRO_PIN_BUFFER = BUFx4_ASAP7_75t_R
# Registers matching ECO_CLOCK_DELAY take their clock through one more
# buffer, if their own paths out keep ECO_CLOCK_DELAY_ROOM (ps); empty
# leaves every clock as built.
export ECO_CLOCK_DELAY  =
export ECO_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export ECO_CLOCK_DELAY_ROOM = 40
# Registers matching ECO_CLOCK_EARLY take their clock from a buffer of
# their own ECO_CLOCK_EARLY_LEVELS levels up the tree; empty leaves them on
# their leaves.
export ECO_CLOCK_EARLY  =
export ECO_CLOCK_EARLY_BUFFER = BUFx4f_ASAP7_75t_L
export ECO_CLOCK_EARLY_LEVELS = 2

# finish
export FILL_CELLS       = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_FILES        = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register-file macros ship no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY  = fakeregfile_.*

# A layout variant overrides the settings above from its own file.
ifneq ($(FLOW_VARIANT),)
include flow/$(FLOW_VARIANT)/settings.mk
endif
