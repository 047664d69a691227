# Static drop trial of the long-reach derivative on release 1.4's grid

IR_TRIAL_DIR         := $(BUILD)/ir_trial
IR_TRIAL_DB          ?= $(BUILD)/spare/final/$(DESIGN_NAME).odb
IR_TRIAL_POWER       ?= $(BUILD)/spare/signoff_full/power/instances.tsv
IR_TRIAL_SOURCES     ?= signoff/bagan_jc-spare.toml
IR_TRIAL_DB_CELL     ?= fakeregfile_64x64
IR_TRIAL_EB_CELL     ?= fakeregfile_32x46
IR_TRIAL_DB_MW       ?= 4.0 6.5
IR_TRIAL_EB_MW       ?= 2.5
IR_TRIAL_THREADS     ?= 3

# Sign-off feeds each listed point through a square as wide as the M9 strap.
IR_TRIAL_SOURCE_SIZE ?= 1.6

# Levels of the split, and the step on each level's resistance in its
# solves. The grid has no M3 or M4 straps of its own, only via landings and
# the macros' pins.
IR_TRIAL_SPLIT_LEVELS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
IR_TRIAL_STEP        ?= 0.1

# Proposals for the grid near the pairs, each a label and a list of layer,
# new strap width (um) and area: within each macro and its halo, or within
# the window (um) around each pair.
IR_TRIAL_HALO        ?= 0.5
IR_TRIAL_WINDOW      ?= 10.0
IR_TRIAL_WIDEN       ?= m7_pairs_1.088 {M7 1.088 macro} \
                        m5_straps_0.216 {M5 0.216 macro} \
                        m8_m9_straps_3.2 {M8 3.2 window M9 3.2 window} \
                        all_three {M7 1.088 macro M5 0.216 macro M8 3.2 window M9 3.2 window}

# The layout is read as it stands and never rebuilt from here.
.PHONY: lr-ir-trial
lr-ir-trial:
	@for input in $(IR_TRIAL_DB) $(IR_TRIAL_POWER) $(IR_TRIAL_SOURCES); do \
	  test -f $$input || { echo "missing $$input"; exit 1; }; done
	mkdir -p $(IR_TRIAL_DIR)
	STAGE_INPUT=$(IR_TRIAL_DB) IR_TRIAL_DIR=$(IR_TRIAL_DIR) IR_TRIAL_POWER=$(IR_TRIAL_POWER) \
	  IR_TRIAL_SOURCES=$(IR_TRIAL_SOURCES) IR_TRIAL_DB_CELL=$(IR_TRIAL_DB_CELL) \
	  IR_TRIAL_EB_CELL=$(IR_TRIAL_EB_CELL) IR_TRIAL_DB_MW='$(IR_TRIAL_DB_MW)' \
	  IR_TRIAL_EB_MW=$(IR_TRIAL_EB_MW) IR_TRIAL_SOURCE_SIZE=$(IR_TRIAL_SOURCE_SIZE) \
	  IR_TRIAL_SPLIT_LEVELS='$(IR_TRIAL_SPLIT_LEVELS)' IR_TRIAL_STEP=$(IR_TRIAL_STEP) \
	  IR_TRIAL_HALO=$(IR_TRIAL_HALO) IR_TRIAL_WINDOW=$(IR_TRIAL_WINDOW) IR_TRIAL_WIDEN='$(IR_TRIAL_WIDEN)' \
	  $(PNR_RUN_AT) $(IR_TRIAL_THREADS) scripts/ir_trial.tcl 2>&1 | tee $(IR_TRIAL_DIR)/ir_trial.log; \
	  exit $${PIPESTATUS[0]}
