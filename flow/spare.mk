# Release 1.4: release 1.3's netlist laid out anew with spare cell groups
# for metal-only changes, in $(SPARE_DIR)

SPARE_DIR := $(BUILD)/spare

spare_make = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) FLOW_VARIANT=spare \
             SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) -o $(FAST_SYNTH_NETLIST)

spare_final_dir = $(SPARE_DIR)/final

.PHONY: spare-floorplan spare-place spare-cts spare-groute spare-route spare-eco spare-layout
spare-floorplan spare-place spare-cts spare-groute spare-route spare-eco: $(FAST_SYNTH_NETLIST)
	$(spare_make) $(patsubst spare-%,%,$@)

spare-layout: $(FAST_SYNTH_NETLIST)
	$(spare_make) final macro-views

# own checks, with the patched RTL for the four-state runs, and the spare check
SPARE_CHECK_DIR := $(SPARE_DIR)/checks

.PHONY: spare-checks
spare-checks: $(ECO_SRC)/rtl/files.f
	test -f $(spare_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.4 layout: run make spare-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-reset-x-bad check-cells-bad check-spares check-spares-bad \
	  CHECK_DIR=$(SPARE_CHECK_DIR) FLOW_VARIANT=spare \
	  CHECK_NETLIST=$(spare_final_dir)/$(DESIGN_NAME).v CHECK_DB=$(spare_final_dir)/$(DESIGN_NAME).odb \
	  PLACE_DB=$(SPARE_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(ECO_SRC)/rtl/files.f | tr '\n' ' ')"
	$(spare_make) check-floorplan

include tools/spare_equiv.mk

# hand-off views and their checks; the abstract must equal release 1.3's
spare_nested = $(spare_make) ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1

.PHONY: spare-handoff spare-handoff-checks spare-lef-compare spare-sdc-readback spare-integration-figures
spare-handoff: $(FAST_SYNTH_NETLIST)
	$(spare_nested) handoff

spare-handoff-checks: spare-handoff
	$(spare_nested) check-abstract compare-views
	$(MAKE) --no-print-directory spare-lef-compare

spare-lef-compare:
	python3 scripts/compare_lef.py $(FAST_DIR)/handoff/$(DESIGN_NAME).lef $(SPARE_DIR)/handoff/$(DESIGN_NAME).lef

spare-sdc-readback:
	$(spare_nested) sdc-readback

spare-integration-figures:
	$(spare_nested) integration-figures INTEGRATION_DOC=doc/integration/spare

ifeq ($(SPARE_HANDOFF_NESTED),)
handoff: spare-handoff
endif

# Liberty table ranges on the signed-off layout, as for release 1.3
.PHONY: spare-table-range
spare-table-range:
	$(MAKE) --no-print-directory table-range TABLE_RANGE_DB=$(spare_final_dir)/$(DESIGN_NAME).odb \
	  TABLE_RANGE_SPEF_DIR=$(SPARE_DIR)/signoff_full/parasitics TABLE_RANGE_SDC=$(FAST_FUNC_SDC) \
	  TABLE_RANGE_MACROS='$(SPARE_DIR)/macros/fakeregfile_32x46.lib $(SPARE_DIR)/macros/fakeregfile_64x64.lib' \
	  TABLE_RANGE_DIR=$(SPARE_DIR)/table_range TABLE_RANGE_OPTIONS=--allow-below

# layout and clock-tree pictures of release 1.4
.PHONY: spare-layout-picture
spare-layout-picture:
	$(spare_make) layout-picture LAYOUT_PICTURE=doc/layout_spare.png CLOCK_PICTURE=doc/clock_trees_spare.png

# Farrow regions, tried on release 1.3's netlist up to the clock tree and
# set beside release 1.3's own stages
FARROW_TRIAL_DIR := $(BUILD)/farrow_trial

.PHONY: farrow-trial
farrow-trial: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory BUILD=$(FARROW_TRIAL_DIR) FLOW_VARIANT=fast SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) \
	  -o $(FAST_SYNTH_NETLIST) FARROW_REGIONS=1 FARROW_REGION_WEST=0.84 FARROW_REGION_LOGIC=1 cts
	python3 scripts/farrow_figures.py --run "$(PNR_RUN_AT) 4" release_1.3=$(FAST_DIR) regions=$(FARROW_TRIAL_DIR) \
	  | tee $(FARROW_TRIAL_DIR)/figures.txt

# Setup slack at SS where a metal-only change would land, against the
# plan's budget of one spare and 50 um of wire
SPARE_BUDGET_PS ?= 100

.PHONY: spare-budget
spare-budget:
	test -f $(SPARE_DIR)/signoff_full/parasitics/SS.spef || { echo "no parasitics: run the release 1.4 sign-off first"; exit 1; }
	STAGE_INPUT=$(spare_final_dir)/$(DESIGN_NAME).odb BUDGET_SDC=$(FAST_FUNC_SDC) \
	  BUDGET_SPEF=$(SPARE_DIR)/signoff_full/parasitics/SS.spef BUDGET_PS=$(SPARE_BUDGET_PS) \
	  $(spare_make) -s spare-budget-run

.PHONY: spare-budget-run
spare-budget-run:
	MACRO_LIB_FILES='$(macro_views)' $(PNR_RUN_AT) 2 scripts/spare_budget.tcl > $(BUILD)/budget.log 2>&1 || \
	  { tail -20 $(BUILD)/budget.log; exit 1; }
	sed -n '/^group /,$$p' $(BUILD)/budget.log | tee $(BUILD)/budget.txt

# Release 1.3's worst setup path starts at these registers.
SINKS_REGISTERS ?= u_regs.tone_inc_q*

.PHONY: spare-register-sinks
spare-register-sinks:
	STAGE_INPUT=$(spare_final_dir)/$(DESIGN_NAME).odb SINKS_SDC=$(FAST_FUNC_SDC) SINKS_REGISTERS='$(SINKS_REGISTERS)' \
	  SINKS_SPEF=$(SPARE_DIR)/signoff_full/parasitics/SS.spef $(spare_make) -s spare-register-sinks-run

.PHONY: spare-register-sinks-run
spare-register-sinks-run:
	MACRO_LIB_FILES='$(macro_views)' $(PNR_RUN_AT) 2 scripts/register_sinks.tcl > $(BUILD)/register_sinks.log 2>&1 || \
	  { tail -20 $(BUILD)/register_sinks.log; exit 1; }
	sed -n '/^register /,$$p' $(BUILD)/register_sinks.log | tee $(BUILD)/register_sinks.txt
