# bagan_jc build

include tools/tools.mk
include flow/settings.mk

SHELL := /bin/bash
BUILD := build
export SYNTH_NETLIST
export SDC_FILE ?= constraints/bagan_jc_flow.sdc
FUNC_SDC ?= constraints/bagan_jc_func.sdc
VIEWS_SDC ?= constraints/bagan_jc_views.sdc
sdc_files = $(SDC_FILE) $(filter-out %_views.sdc,$(wildcard constraints/bagan_jc_*.sdc))

.PHONY: all floorplan pdn scan place ir cts groute route eco final signoff signoff-slack check-floorplan \
        check-floorplan-bad check-floorplan-respace-bad check-floorplan-fit-bad layout-picture signoff-early handoff clean-layout FORCE
.DELETE_ON_ERROR:

all: place

# Stage inputs. A stage runs again when the content of its files, the values
# of its settings or the inputs of the stage before it change; dates alone
# never start it.
floorplan_files = $(SYNTH_NETLIST) $(sdc_files) flow/setup.tcl flow/floorplan.tcl $(PIN_PLACEMENT)
floorplan_vars  = PNR_RUN DESIGN_NAME PLATFORM_DIR ASAP7_USE_VT MACRO_LIB_FILES DONT_USE_CELLS \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_SITE \
                  DIE_AREA CORE_AREA PIN_PLACEMENT PIN_RESPACE FLOORPLAN_MAX_UTILIZATION CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_PLACE_HALO \
                  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y ROW_MIN_WIDTH EB_STAGGER DB_CHANNEL DB_POSITION \
                  TAP_CELL_NAME TAPCELL_DISTANCE IO_PLACER_H IO_PLACER_V SCAN_FLOP_SWAP FARROW_REGIONS FARROW_REGION_WEST FARROW_REGION_LOGIC
floorplan_after =

pdn_files = $(sdc_files) flow/setup.tcl flow/pdn.tcl
pdn_vars  = BUMP_PITCH BUMP_PAD
pdn_after = floorplan

scan_files = $(sdc_files) flow/setup.tcl flow/scan_swap.tcl
scan_vars  = SCAN_FLOP_SWAP
scan_after = pdn

place_files = $(sdc_files) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl flow/spare_cells.tcl
place_vars  = SCAN_CHAINS SCAN_SYNC_FIRST PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
              SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN SPARE_COLUMNS SPARE_ROWS SPARE_GROUP_SIZE \
              SPARE_PREFIX SPARE_CLOCK SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_HIGH_PINS SPARE_TIE_LOAD
place_after = scan

ir_files = flow/setup.tcl flow/ir.tcl
ir_vars  = IR_LOGIC_POWER_MW IR_MACRO_POWER_MW IR_VOLTAGE BUMP_PITCH BUMP_PAD
ir_after = pdn

# Stages from the clock tree on run at both corners, and take the router's
# own settings from its hooks in tools/ where these exist.
late_files = $(sdc_files) flow/setup.tcl flow/corners.tcl

cts_files = $(late_files) flow/cts.tcl $(wildcard tools/pnr_cts.tcl)
cts_vars  = CORNERS SLOW_LIB_FILES FAST_LIB_FILES CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE \
            CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_NDR CTS_BALANCE CTS_BALANCE_BUF CTS_MACRO_LEAF_BUF \
            SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SPARE_PREFIX
cts_after = place

groute_files = $(late_files) flow/route.tcl $(wildcard tools/pnr_groute.tcl)
groute_vars  = GRT_ADJUSTMENT SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
groute_after = cts

route_files = $(late_files) flow/route.tcl $(wildcard tools/pnr_route.tcl)
route_vars  = DRT_END_ITER
route_after = groute

eco_files = $(late_files) flow/eco.tcl flow/vt_recovery.tcl $(wildcard tools/pnr_eco.tcl)
eco_vars  = SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DRT_END_ITER ECO_ROUNDS \
            POWER_RECOVERY POWER_SETUP_MARGIN MACRO_PIN_SLEW MACRO_PIN_BUFFER \
            ECO_CLOCK_DELAY ECO_CLOCK_DELAY_BUFFER ECO_CLOCK_DELAY_ROOM ECO_CLOCK_EARLY ECO_CLOCK_EARLY_BUFFER ECO_CLOCK_EARLY_LEVELS
eco_after = route

final_files = $(late_files) flow/finish.tcl
final_vars  = FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY
final_after = eco

# The stamp is rewritten only when its content differs, so make sees a new
# date exactly when an input changed.
$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_files); \
	   echo '$(foreach v,$($*_vars),$(v)=$($(v)))'; \
	   $(if $($*_after),cat $(BUILD)/$($*_after)/inputs.sha;) } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST)
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/inputs.sha
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/inputs.sha
$(BUILD)/place/inputs.sha: $(BUILD)/scan/inputs.sha
$(BUILD)/ir/inputs.sha: $(BUILD)/pdn/inputs.sha
$(BUILD)/cts/inputs.sha: $(BUILD)/place/inputs.sha
$(BUILD)/groute/inputs.sha: $(BUILD)/cts/inputs.sha
$(BUILD)/route/inputs.sha: $(BUILD)/groute/inputs.sha
$(BUILD)/eco/inputs.sha: $(BUILD)/route/inputs.sha
$(BUILD)/final/inputs.sha: $(BUILD)/eco/inputs.sha

# stages
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log; exit $${PIPESTATUS[0]}

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha | $(BUILD)/floorplan/floorplan.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/floorplan/floorplan.odb \
	  $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log; exit $${PIPESTATUS[0]}

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha | $(BUILD)/pdn/pdn.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/pdn/pdn.odb \
	  $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(@D)/scan.log; exit $${PIPESTATUS[0]}

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha | $(BUILD)/scan/scan.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/scan/scan.odb \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(@D)/place.log; exit $${PIPESTATUS[0]}

$(BUILD)/ir/ir.rpt: $(BUILD)/ir/inputs.sha | $(BUILD)/pdn/pdn.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/pdn/pdn.odb \
	  $(PNR_RUN) flow/ir.tcl 2>&1 | tee $(@D)/ir.log; exit $${PIPESTATUS[0]}

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha | $(BUILD)/place/placed.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/place/placed.odb \
	  $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(@D)/cts.log; exit $${PIPESTATUS[0]}

$(BUILD)/groute/groute.odb: $(BUILD)/groute/inputs.sha | $(BUILD)/cts/cts.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/cts/cts.odb ROUTE_STEP=global \
	  $(PNR_RUN) flow/route.tcl 2>&1 | tee $(@D)/groute.log; exit $${PIPESTATUS[0]}

$(BUILD)/route/routed.odb: $(BUILD)/route/inputs.sha | $(BUILD)/groute/groute.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/groute/groute.odb ROUTE_STEP=detail \
	  $(PNR_RUN) flow/route.tcl 2>&1 | tee $(@D)/route.log; exit $${PIPESTATUS[0]}

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha | $(BUILD)/route/routed.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/route/routed.odb \
	  $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(@D)/eco.log; exit $${PIPESTATUS[0]}

# Final database, DEF and netlist from the router, then the GDS merged by
# KLayout from the DEF and the cells' GDS. The technology file is a run-time
# copy of the platform's, with the LEF files named by absolute path because
# the DEF does not sit beside them.
final_dir = $(BUILD)/final
lef_files = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(final_dir)/$(DESIGN_NAME).def: $(BUILD)/final/inputs.sha | $(BUILD)/eco/eco.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/eco/eco.odb \
	  $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(@D)/finish.log; exit $${PIPESTATUS[0]}

$(final_dir)/$(DESIGN_NAME).gds: $(final_dir)/$(DESIGN_NAME).def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(lef_files),<lef-files>$(realpath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(final_dir)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(realpath $<) -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(final_dir)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(final_dir)/gds.log; exit $${PIPESTATUS[0]}

floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
scan: $(BUILD)/scan/scan.odb
place: $(BUILD)/place/placed.odb
ir: $(BUILD)/ir/ir.rpt
cts: $(BUILD)/cts/cts.odb
groute: $(BUILD)/groute/groute.odb
route: $(BUILD)/route/routed.odb
eco: $(BUILD)/eco/eco.odb
final: $(final_dir)/$(DESIGN_NAME).gds

# floorplan and scan check
lef_args = $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

# The check reads the settings that this make applies, the variant's over
# flow/settings.mk, written out for it.
floorplan_settings = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_AREA DIE_AREA PIN_PLACEMENT PIN_RESPACE \
  MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SCAN_CHAINS SCAN_SYNC_FIRST
floorplan_settings_file = $(BUILD)/check_floorplan/settings.mk

check-floorplan: $(BUILD)/place/placed.odb
	mkdir -p $(dir $(floorplan_settings_file))
	printf '%s\n' '# settings applied by make$(if $(FLOW_VARIANT), (variant $(FLOW_VARIANT)))' \
	  $(foreach name,$(floorplan_settings),'$(name) = $($(name))') > $(floorplan_settings_file)
	python3 scripts/check_floorplan $(lef_args) $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX)) $(if $(SPARE_USED),--spare-used $(SPARE_USED)) \
	  --delay-cell $(DB_CELL) --settings $(floorplan_settings_file) $(BUILD)/place/placed.def

# The check must reject a placed layout with planted faults, each in its
# own group, and settings that miss the targets.
bad_dir = $(BUILD)/check_floorplan_bad

check-floorplan-bad: $(BUILD)/place/placed.odb
	mkdir -p $(bad_dir)
	sed -f tests/cases/floorplan_bad.sed $(BUILD)/place/placed.def > $(bad_dir)/placed.def
	! python3 scripts/check_floorplan $(lef_args) --settings tests/cases/floorplan_bad.settings.mk \
	  $(bad_dir)/placed.def > $(bad_dir)/report.txt
	cat $(bad_dir)/report.txt
	for group in settings macros keepouts pins scan; do \
	  grep -q "^FAIL $$group" $(bad_dir)/report.txt || { echo "fault in $$group was not caught"; exit 1; }; \
	done

# On a layout whose outline PIN_RESPACE draws, the check must reject a
# frozen die beside it and a PIN_RESPACE without its pin file and die.
respace_bad_dir = $(BUILD)/check_floorplan_respace_bad

check-floorplan-respace-bad: $(BUILD)/place/placed.odb
	mkdir -p $(respace_bad_dir)
	! python3 scripts/check_floorplan $(lef_args) $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX)) --delay-cell $(DB_CELL) \
	  --settings tests/cases/floorplan_respace_bad.settings.mk $(BUILD)/place/placed.def > $(respace_bad_dir)/report.txt
	grep "^FAIL\|^     " $(respace_bad_dir)/report.txt | grep -v chain
	grep -q "DIE_AREA is 0 0 175.338 89.910, but PIN_RESPACE draws the outline" $(respace_bad_dir)/report.txt
	grep -q "PIN_RESPACE is flow/no_pins.tcl 175.338, not a pin file" $(respace_bad_dir)/report.txt

# The floorplan stage must refuse a netlist that needs more of the frozen
# core than FLOORPLAN_MAX_UTILIZATION; a core 8 % narrower stands in for a
# larger netlist.
fit_bad_dir = $(BUILD)/check_floorplan_fit_bad

check-floorplan-fit-bad: $(SYNTH_NETLIST)
	mkdir -p $(fit_bad_dir)
	! env "$$(sed -n 1p tests/cases/floorplan_fit_bad.env)" "$$(sed -n 2p tests/cases/floorplan_fit_bad.env)" \
	  STAGE_DIR=$(fit_bad_dir) $(PNR_RUN) flow/floorplan.tcl > $(fit_bad_dir)/floorplan.log 2>&1
	grep "starting utilization\|above the" $(fit_bad_dir)/floorplan.log
	grep -q "above the $(FLOORPLAN_MAX_UTILIZATION) %" $(fit_bad_dir)/floorplan.log

# Sign-off reads the macros' timing from run-time copies without the kit's
# placeholder internal power; scripts/macro_views.py says why.
macro_views = $(foreach cell,$(EB_CELL) $(DB_CELL),$(BUILD)/macros/$(cell).lib)

$(BUILD)/macros/%.lib: scripts/macro_views.py
	mkdir -p $(@D)
	python3 scripts/macro_views.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

.PHONY: macro-views
macro-views: $(macro_views)

# early sign-off on the placed layout
signoff-early: $(BUILD)/place/placed.odb $(macro_views)
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/place/placed.def --out $(BUILD)/signoff_early_place


# Sign-off from the sources. make signoff rebuilds releases 1.0 to 1.6 and
# bagan_jc_lr 1.0 and 1.1 and compares their DEFs with the released ones, lays
# out the current releases (1.7 and bagan_jc_lr 1.2), runs their own checks with
# the bad inputs, equivalence, bench runs and hand-off checks, their whole
# sign-offs and the clock pair. make signoff-all then adds the earlier
# releases' own checks and equivalence and the whole sign-off of every
# configuration. The steps run one after the other, never beside each other
# or beside a seeded DRC run, with pinned thread counts, so that the
# machine's memory bounds no step. Each step prints its wall time and the
# largest resident size of any one of its processes.
SIGNOFF_THREADS ?= 12
# The ECO's configuration lists 15 faults, which sign-off runs side by side
# on copies of the project; at 12 cores they took the machine to 40.5 GiB.
SIGNOFF_ECO_THREADS ?= 8
signoff_step = @echo "signoff step $(1): start $$(date -u +%T)"; \
  /usr/bin/time -f "signoff step $(1): %e s, largest process %M kB" $(2)

.PHONY: signoff signoff-all signoff-earlier released-defs released-defs-bad
signoff:
	$(call signoff_step,release-1.0-layout,$(MAKE) --no-print-directory $(final_dir)/$(DESIGN_NAME).gds $(SYNTH_NETLIST) $(macro_views))
	$(call signoff_step,release-1.1-layout,$(MAKE) --no-print-directory eco-layout eco-synth-patch)
	$(call signoff_step,release-1.2-layout,$(MAKE) --no-print-directory power-layout)
	$(call signoff_step,release-1.3-layout,$(MAKE) --no-print-directory fast-layout)
	$(call signoff_step,release-1.4-layout,$(MAKE) --no-print-directory spare-layout)
	$(call signoff_step,release-1.5-layout,$(MAKE) --no-print-directory align-layout align-synth)
	$(call signoff_step,lr-1.0-layout,$(MAKE) --no-print-directory lr-layout)
	$(call signoff_step,release-1.6-layout,$(MAKE) --no-print-directory crossing-layout)
	$(call signoff_step,lr-1.1-layout,$(MAKE) --no-print-directory lr-crossing-layout)
	$(call signoff_step,released-defs,$(MAKE) --no-print-directory released-defs released-defs-bad)
	$(call signoff_step,release-1.7-layout,$(MAKE) --no-print-directory reset-hold-layout)
	$(call signoff_step,lr-1.2-layout,$(MAKE) --no-print-directory lr-reset-hold-layout)
	$(call signoff_step,reset-hold-checks,$(MAKE) --no-print-directory reset-hold-checks)
	$(call signoff_step,reset-hold-equiv,$(MAKE) --no-print-directory reset-hold-equiv reset-hold-equiv-bad)
	$(call signoff_step,reset-hold-bench,$(MAKE) --no-print-directory reset-hold-model reset-hold-bench reset-hold-bench-bad)
	$(call signoff_step,reset-hold-handoff,$(MAKE) --no-print-directory reset-hold-handoff-checks)
	$(call signoff_step,lr-reset-hold-checks,$(MAKE) --no-print-directory lr-reset-hold-checks)
	$(call signoff_step,lr-reset-hold-equiv,$(MAKE) --no-print-directory lr-reset-hold-equiv lr-reset-hold-equiv-bad)
	$(call signoff_step,lr-reset-hold-bench,$(MAKE) --no-print-directory lr-reset-hold-model lr-reset-hold-bench lr-reset-hold-bench-bad)
	$(call signoff_step,lr-reset-hold-handoff,$(MAKE) --no-print-directory lr-reset-hold-handoff-checks)
	$(call signoff_step,signoff-1.7,signoff run signoff/$(DESIGN_NAME)-reset_hold.toml -j $(SIGNOFF_THREADS) --out $(RH_DIR)/signoff_full)
	$(call signoff_step,signoff-lr-1.2,signoff run signoff/$(LR_TOP)-reset_hold.toml -j $(SIGNOFF_THREADS) --out $(LRH_DIR)/signoff_full)
	$(call signoff_step,clock-pair,$(MAKE) --no-print-directory clock-pair CLOCK_PAIR_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,reset-hold-table-range,$(MAKE) --no-print-directory reset-hold-table-range lr-reset-hold-table-range)

# The released DEFs of releases 1.0 to 1.6 and bagan_jc_lr 1.0 and 1.1, and once a
# copy with one changed byte, which must fail
released_defs = sed 's| build/| $(BUILD)/|' runs/released_defs.sha256

released-defs:
	$(released_defs) | sha256sum -c

released-defs-bad:
	mkdir -p $(BUILD)/released_defs_bad
	sed '1s/^VERSION/VERSIoN/' $(BUILD)/final/$(DESIGN_NAME).def > $(BUILD)/released_defs_bad/$(DESIGN_NAME).def
	$(released_defs) | sed '1s| [^ ]*$$| $(BUILD)/released_defs_bad/$(DESIGN_NAME).def|' > $(BUILD)/released_defs_bad/list.sha256
	$(call expect_failure,sha256sum -c $(BUILD)/released_defs_bad/list.sha256,$(BUILD)/released_defs_bad/report.txt,: FAILED$$)

# every configuration: the earlier releases' own checks and equivalence,
# the clock pair on the earlier layouts, and eleven whole sign-offs
signoff-all: signoff
	$(MAKE) --no-print-directory signoff-earlier

signoff-earlier:
	$(call signoff_step,checks,$(MAKE) --no-print-directory checks check-reset-x-bad check-cells-bad)
	$(call signoff_step,eco-checks,$(MAKE) --no-print-directory eco-checks)
	$(call signoff_step,power-checks,$(MAKE) --no-print-directory power-checks)
	$(call signoff_step,power-equiv,$(MAKE) --no-print-directory power-equiv power-equiv-bad)
	$(call signoff_step,fast-checks,$(MAKE) --no-print-directory fast-checks)
	$(call signoff_step,fast-equiv,$(MAKE) --no-print-directory fast-equiv fast-equiv-bad)
	$(call signoff_step,spare-checks,$(MAKE) --no-print-directory spare-checks)
	$(call signoff_step,spare-equiv,$(MAKE) --no-print-directory spare-equiv spare-equiv-bad)
	$(call signoff_step,align-checks,$(MAKE) --no-print-directory align-checks)
	$(call signoff_step,align-equiv,$(MAKE) --no-print-directory align-equiv align-equiv-bad)
	$(call signoff_step,lr-checks,$(MAKE) --no-print-directory lr-checks)
	$(call signoff_step,lr-equiv,$(MAKE) --no-print-directory lr-equiv lr-equiv-bad)
	$(call signoff_step,lr-bench,$(MAKE) --no-print-directory lr-bench lr-bench-160-bad lr-delay-change-bad lr-align-random-1.5)
	$(call signoff_step,lr-handoff,$(MAKE) --no-print-directory lr-handoff-checks lr-pin-order lr-pin-order-bad)
	$(call signoff_step,crossing-checks,$(MAKE) --no-print-directory crossing-checks)
	$(call signoff_step,crossing-equiv,$(MAKE) --no-print-directory crossing-equiv crossing-equiv-bad)
	$(call signoff_step,crossing-bench,$(MAKE) --no-print-directory crossing-model crossing-bench crossing-bench-bad)
	$(call signoff_step,crossing-handoff,$(MAKE) --no-print-directory crossing-handoff-checks)
	$(call signoff_step,lr-crossing-checks,$(MAKE) --no-print-directory lr-crossing-checks)
	$(call signoff_step,lr-crossing-equiv,$(MAKE) --no-print-directory lr-crossing-equiv lr-crossing-equiv-bad)
	$(call signoff_step,lr-crossing-bench,$(MAKE) --no-print-directory lr-crossing-model lr-crossing-bench lr-crossing-bench-bad)
	$(call signoff_step,lr-crossing-handoff,$(MAKE) --no-print-directory lr-crossing-handoff-checks)
	$(call signoff_step,clock-pair-bad,$(MAKE) --no-print-directory clock-pair-bad CLOCK_PAIR_THREADS=$(SIGNOFF_THREADS))
	$(call signoff_step,signoff-1.0,signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff_full)
	$(call signoff_step,signoff-1.1,signoff run signoff/$(DESIGN_NAME)-$(ECO).toml -j $(SIGNOFF_ECO_THREADS) --out $(ECO_DIR)/signoff_full)
	$(call signoff_step,signoff-1.2,signoff run signoff/$(DESIGN_NAME)-power.toml -j $(SIGNOFF_THREADS) --out $(POWER_DIR)/signoff_full)
	$(call signoff_step,signoff-1.3,signoff run signoff/$(DESIGN_NAME)-fast.toml -j $(SIGNOFF_THREADS) --out $(FAST_DIR)/signoff_full)
	$(call signoff_step,signoff-1.4,signoff run signoff/$(DESIGN_NAME)-spare.toml -j $(SIGNOFF_THREADS) --out $(SPARE_DIR)/signoff_full)
	$(call signoff_step,signoff-1.5,signoff run signoff/$(DESIGN_NAME)-align.toml -j $(SIGNOFF_THREADS) --out $(ALIGN_DIR)/signoff_full)
	$(call signoff_step,signoff-lr-1.0,signoff run signoff/$(LR_TOP).toml -j $(SIGNOFF_THREADS) --out $(LR_DIR)/signoff_full)
	$(call signoff_step,signoff-1.6,signoff run signoff/$(DESIGN_NAME)-crossing.toml -j $(SIGNOFF_THREADS) --out $(CROSSING_DIR)/signoff_full)
	$(call signoff_step,signoff-lr-1.1,signoff run signoff/$(LR_TOP)-crossing.toml -j $(SIGNOFF_THREADS) --out $(LRC_DIR)/signoff_full)
	$(call signoff_step,crossing-table-range,$(MAKE) --no-print-directory crossing-table-range lr-crossing-table-range)
	$(call signoff_step,fast-table-range,$(MAKE) --no-print-directory fast-table-range)
	$(call signoff_step,spare-table-range,$(MAKE) --no-print-directory spare-table-range)
	$(call signoff_step,align-table-range,$(MAKE) --no-print-directory align-table-range)

# The DRC deck runs on a draw of the die's windows. These runs draw others,
# each with a seed and a folder of its own, and the script lists which
# windows each run checked and which none did.
DRC_CONFIG ?= $(DESIGN_NAME)
DRC_SEEDS  ?= 1 2 4 10 15 16 17 18 19 20 23 24 25 28
DRC_THREADS ?= 3
drc_seed_dir = $(BUILD)/drc_seeds/$(DRC_CONFIG)

.PHONY: drc-windows
drc-windows: $(macro_views)
	mkdir -p $(drc_seed_dir)
	for seed in $(DRC_SEEDS); do \
	  test -f $(drc_seed_dir)/seed$$seed/report.json || \
	    signoff run signoff/$(DRC_CONFIG).toml --only drc --seed $$seed -j $(DRC_THREADS) \
	      --out $(drc_seed_dir)/seed$$seed > $(drc_seed_dir)/seed$$seed.log 2>&1; \
	  grep -q '^PASS  drc' $(drc_seed_dir)/seed$$seed.log || { tail -5 $(drc_seed_dir)/seed$$seed.log; exit 1; }; \
	done
	$${PYTHON_EXE:-python3} scripts/drc_windows.py \
	  $(DRC_EXTRA_RUNS) $(addprefix $(drc_seed_dir)/seed,$(DRC_SEEDS))

# timing and electrical checks alone, between layouts
signoff-slack: $(final_dir)/$(DESIGN_NAME).gds $(macro_views)
	signoff run signoff/$(DESIGN_NAME).toml --only slack,electrical --out $(BUILD)/so_slack

# Worst hold in each mode at SS and FF, register to register apart from the
# port paths, on the final layout with the parasitics of the last whole
# sign-off run. One corner is loaded a session.
hold_dir  = $(BUILD)/hold
HOLD_SPEF ?= $(BUILD)/signoff_full/parasitics/SS.spef
hold_runs = func_SS func_FF shift_SS shift_FF

.PHONY: hold-report
hold-report: $(addprefix $(hold_dir)/,$(addsuffix .txt,$(hold_runs)))
	@for run in $(hold_runs); do sed -n '/^mode/,/^all/p' $(hold_dir)/$$run.txt; done

$(hold_dir)/%.txt: $(final_dir)/$(DESIGN_NAME).gds scripts/hold_report.tcl $(macro_views)
	test -f $(HOLD_SPEF) || { echo "no parasitics $(HOLD_SPEF): run make signoff first"; exit 1; }
	mkdir -p $(@D)
	HOLD_MODE=$(word 1,$(subst _, ,$*)) HOLD_CORNER=$(word 2,$(subst _, ,$*)) HOLD_SPEF=$(HOLD_SPEF) \
	  STAGE_INPUT=$(final_dir)/$(DESIGN_NAME).odb SDC_FILE=$(mode_sdc_$(word 1,$(subst _, ,$*))) \
	  LIB_FILES='$(subst _SS_,_$(word 2,$(subst _, ,$*))_,$(LIB_FILES))' MACRO_LIB_FILES='$(macro_views)' \
	  $(PNR_RUN_AT) 2 scripts/hold_report.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -q '^all ' $@.log || { echo "no hold figures in $@.log"; exit 1; }
	mv $@.log $@

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/ir \
	  $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(final_dir)

FORCE:

# landing checks
include tests/ci.mk

# own checks
include scripts/checks.mk

# pictures and hand-off views
include flow/picture.mk
include flow/handoff.mk
include scripts/sdc_readback.mk
include scripts/table_range.mk

# integration notes
include scripts/integration.mk

# functional ECO on the released layout
include eco/eco.mk
include tools/eco_equiv.mk

# release 1.2: clock gating and power recovery
include flow/power.mk
include flow/fast.mk
include flow/spare.mk
include flow/align.mk
include flow/long_reach.mk
include flow/crossing.mk
include flow/long_reach_crossing.mk
include flow/reset_hold.mk
include flow/long_reach_reset_hold.mk
include scripts/ir_trial.mk
include eco/align_bench.mk
include scripts/clock_pair.mk
