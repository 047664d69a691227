# bagan_jc_lr 1.1: bagan_jc_lr 1.0 with the configuration crossing registered
# on the core side, in $(LRC_DIR)

LRC          := long_reach_crossing
LRC_DIR      := $(BUILD)/$(LRC)
LRC_SRC      := $(LRC_DIR)/src
LRC_PATCHES  := $(sort $(wildcard derivative/$(LRC)/*.patch))

# patched sources
# bagan_jc_lr 1.0's patches, then this release's, on a copy of the released
# sources.
.PHONY: lr-crossing-src
lr-crossing-src: $(LRC_SRC)/rtl/files.f

$(LRC_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES) $(LRC_PATCHES) $(eco_copied_files) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(LRC_SRC)/rtl/files.f: $(LRC_DIR)/src.sha
	rm -rf $(LRC_SRC) && mkdir -p $(LRC_SRC)
	cp -r --parents $(ECO_COPIED) $(LRC_SRC)/
	find $(LRC_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES) $(LRC_PATCHES); do patch -d $(LRC_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(LRC_SRC)/rtl/|' $@

include derivative/long_reach_crossing/bench.mk

LRC_SYNTH_DIR     := $(LRC_DIR)/synth
LRC_SYNTH_NETLIST := $(LRC_SYNTH_DIR)/$(LR_TOP).v
include tools/crossing_synth.mk

# frozen pins
# bagan_jc_lr 1.0's pins from its routed DEF, into the pin file that the
# settings name. The file is committed, so this runs only to write it anew.
LRC_PIN_FILE := flow/$(LRC)/pins.tcl

.PHONY: lr-crossing-pins
lr-crossing-pins:
	test -f $(lr_final_dir)/$(LR_TOP).def || { echo "no bagan_jc_lr 1.0 layout: run make lr-layout"; exit 1; }
	python3 scripts/freeze_pins.py $(lr_final_dir)/$(LR_TOP).def -o $(LRC_PIN_FILE) \
	  --source "the routed DEF of bagan_jc_lr 1.0 (sha256 $$(sha256sum $(lr_final_dir)/$(LR_TOP).def | cut -c1-16))"

# layout
# bagan_jc_lr 1.0's outline, pins and spare groups without its clock ECO,
# with the clock pair's window in the router's constraints
# (flow/long_reach_crossing/settings.mk)
lrc_make = $(MAKE) --no-print-directory BUILD=$(LRC_DIR) FLOW_VARIANT=$(LRC) \
           SYNTH_NETLIST=$(LRC_SYNTH_NETLIST) -o $(LRC_SYNTH_NETLIST)

.PHONY: lr-crossing-floorplan lr-crossing-pdn lr-crossing-ir lr-crossing-place lr-crossing-cts lr-crossing-groute \
        lr-crossing-route lr-crossing-eco lr-crossing-layout
lr-crossing-floorplan: $(LRC_SYNTH_NETLIST)
	$(lrc_make) floorplan
	$(call floorplan_start,$(LRC_DIR))

lr-crossing-pdn lr-crossing-ir lr-crossing-place lr-crossing-cts lr-crossing-groute lr-crossing-route lr-crossing-eco: \
  lr-crossing-floorplan
	$(lrc_make) $(patsubst lr-crossing-%,%,$@)

lr-crossing-layout: lr-crossing-floorplan
	$(lrc_make) final macro-views

include tools/crossing_equiv.mk

# own checks on bagan_jc_lr 1.1
# No spare is used in this layout, so the spare check has no reference
# layout, as in crossing-checks. The placement stage is read as it stands.
lrc_final_dir := $(LRC_DIR)/final
LRC_CHECK_DIR := $(LRC_DIR)/checks

.PHONY: lr-crossing-checks lr-crossing-floorplan-bad lr-crossing-floorplan-bad-run
lr-crossing-checks: $(LRC_SRC)/rtl/files.f
	test -f $(lrc_final_dir)/$(LR_TOP).gds || { echo "no bagan_jc_lr 1.1 layout: run make lr-crossing-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-scan-shift-bad check-reset-x-bad check-cells-bad check-spares check-spares-bad \
	  CHECK_DIR=$(LRC_CHECK_DIR) FLOW_VARIANT=$(LRC) SPARE_REFERENCE_DEF= \
	  CHECK_NETLIST=$(lrc_final_dir)/$(LR_TOP).v CHECK_DB=$(lrc_final_dir)/$(LR_TOP).odb \
	  PLACE_DB=$(LRC_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(LRC_SRC)/rtl/files.f | tr '\n' ' ')"
	$(lrc_make) -o $(LRC_DIR)/place/placed.odb check-floorplan
	$(MAKE) --no-print-directory lr-crossing-floorplan-bad

# The outline is frozen again, so the floorplan check's bad input is
# bagan_jc's (tests/cases/floorplan_bad.sed and its settings) rather than
# the respaced outline's. It runs with the derivative's spare prefix and
# delay buffers, so that the planted faults alone fail.
lrc_floorplan_bad_dir = $(BUILD)/floorplan_bad

lr-crossing-floorplan-bad:
	$(lrc_make) lr-crossing-floorplan-bad-run

lr-crossing-floorplan-bad-run:
	test -f $(BUILD)/place/placed.def || { echo "no placed layout $(BUILD)/place/placed.def"; exit 1; }
	mkdir -p $(lrc_floorplan_bad_dir)
	sed -f tests/cases/floorplan_bad.sed $(BUILD)/place/placed.def > $(lrc_floorplan_bad_dir)/placed.def
	$(call expect_failure,python3 scripts/check_floorplan $(lef_args) --spare-prefix $(SPARE_PREFIX) --delay-cell $(DB_CELL) \
	  --settings tests/cases/floorplan_bad.settings.mk $(lrc_floorplan_bad_dir)/placed.def,\
	  $(lrc_floorplan_bad_dir)/report.txt,^FAIL settings)
	for group in macros keepouts pins scan; do \
	  grep -q "^FAIL $$group" $(lrc_floorplan_bad_dir)/report.txt || { echo "fault in $$group was not caught"; exit 1; }; \
	done
	! grep "is a plain DFFHQNx1_ASAP7_75t_R\|delay buffers found for \[\]" $(lrc_floorplan_bad_dir)/report.txt

# hand-off views and their checks
# The views are written beside the layout in $(LRC_DIR)/views, by a make
# whose own layout stages are never started. The abstract must equal
# bagan_jc_lr 1.0's, with the same pins on the same edges in the same order.
lrc_views = $(MAKE) --no-print-directory FLOW_VARIANT=$(LRC) BUILD=$(LRC_DIR)/views \
            handoff_final=$(lrc_final_dir) SYNTH_NETLIST=$(LRC_SYNTH_NETLIST) -o $(LRC_SYNTH_NETLIST) \
            ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
lrc_lef = $(LRC_DIR)/views/handoff/$(LR_TOP).lef

# bagan_jc_lr 1.0's abstract is written again from its final layout into
# this release's folder, as for release 1.6.
lrc_reference = $(MAKE) --no-print-directory FLOW_VARIANT=$(LR) BUILD=$(LRC_DIR)/reference \
                handoff_final=$(lr_final_dir) SYNTH_NETLIST=$(LR_SYNTH_NETLIST) -o $(LR_SYNTH_NETLIST) \
                ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
lrc_reference_lef = $(LRC_DIR)/reference/handoff/$(LR_TOP).lef

.PHONY: lr-crossing-handoff lr-crossing-handoff-checks lr-crossing-reference lr-crossing-lef-compare \
        lr-crossing-pin-order lr-crossing-pin-order-bad lr-crossing-sdc-readback lr-crossing-table-range lr-crossing-layout-picture
lr-crossing-handoff:
	test -f $(lrc_final_dir)/$(LR_TOP).gds || { echo "no bagan_jc_lr 1.1 layout: run make lr-crossing-layout"; exit 1; }
	$(lrc_views) handoff

lr-crossing-handoff-checks: lr-crossing-handoff
	$(lrc_views) check-abstract compare-views
	$(MAKE) --no-print-directory lr-crossing-lef-compare lr-crossing-pin-order lr-crossing-pin-order-bad

lr-crossing-reference:
	test -f $(lr_final_dir)/$(LR_TOP).gds || { echo "no bagan_jc_lr 1.0 layout: run make lr-layout"; exit 1; }
	$(lrc_reference) $(lrc_reference_lef)

lr-crossing-lef-compare: lr-crossing-reference
	python3 scripts/compare_lef.py $(lrc_reference_lef) $(lrc_lef)

lr-crossing-pin-order: lr-crossing-reference
	python3 scripts/pin_edges.py $(lrc_lef) --reference $(lrc_reference_lef)

# the same with clk_adc_x and clk_adc_y swapped, which must fail
lr-crossing-pin-order-bad: lr-crossing-reference
	mkdir -p $(LRC_DIR)/pin_order_bad
	sed -f tests/cases/pin_order_bad.sed $(lrc_lef) > $(LRC_DIR)/pin_order_bad/$(LR_TOP).lef
	! cmp -s $(lrc_lef) $(LRC_DIR)/pin_order_bad/$(LR_TOP).lef
	$(call expect_failure,python3 scripts/pin_edges.py $(LRC_DIR)/pin_order_bad/$(LR_TOP).lef --reference $(lrc_reference_lef),\
	  $(LRC_DIR)/pin_order_bad/report.txt,^FAIL west edge order)

# These two read the parasitics of bagan_jc_lr 1.1's sign-off run.
lr-crossing-sdc-readback:
	$(lrc_views) macro-views sdc-readback READBACK_FINAL=$(lrc_final_dir) \
	  READBACK_HANDOFF=$(LRC_DIR)/views/handoff READBACK_SIGNOFF=$(LRC_DIR)/signoff_full \
	  READBACK_DIR=$(LRC_DIR)/sdc_readback

lr-crossing-table-range:
	$(MAKE) --no-print-directory table-range TABLE_RANGE_DB=$(lrc_final_dir)/$(LR_TOP).odb \
	  TABLE_RANGE_SPEF_DIR=$(LRC_DIR)/signoff_full/parasitics TABLE_RANGE_SDC=$(FAST_FUNC_SDC) \
	  TABLE_RANGE_MACROS='$(LRC_DIR)/macros/fakeregfile_32x46.lib $(LRC_DIR)/macros/fakeregfile_128x64.lib' \
	  TABLE_RANGE_DIR=$(LRC_DIR)/table_range TABLE_RANGE_OPTIONS=--allow-below

# layout and clock-tree pictures, drawn anew from the final DEF as it stands
lr-crossing-layout-picture:
	test -f $(lrc_final_dir)/$(LR_TOP).def || { echo "no bagan_jc_lr 1.1 layout: run make lr-crossing-layout"; exit 1; }
	rm -rf $(LRC_DIR)/pictures
	$(lrc_make) -o $(lrc_final_dir)/$(LR_TOP).def layout-picture \
	  LAYOUT_PICTURE=doc/layout_long_reach_crossing.png CLOCK_PICTURE=doc/clock_trees_long_reach_crossing.png

# the locked limits and the configuration that includes them, without a layout
.PHONY: lr-crossing-lock
lr-crossing-lock: lr-crossing-src
	signoff run signoff/$(LR_TOP)-crossing.toml --only lock,design --out $(LRC_DIR)/ci_lock
