# bagan_jc_lr 1.2: bagan_jc_lr 1.1 with the AXI handshakes held from the fall
# of rst_cfg_n, in $(LRH_DIR)

LRH          := long_reach_reset_hold
LRH_DIR      := $(BUILD)/$(LRH)
LRH_SRC      := $(LRH_DIR)/src
LRH_PATCHES  := $(sort $(wildcard derivative/$(LRH)/*.patch))

# patched sources
# bagan_jc_lr 1.0's patches, then 1.1's and this release's, on a copy of the
# released sources.
.PHONY: lr-reset-hold-src
lr-reset-hold-src: $(LRH_SRC)/rtl/files.f

$(LRH_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES) $(LRC_PATCHES) $(LRH_PATCHES) $(eco_copied_files) | sha256sum > $@.$$$$.new; \
	  if cmp -s $@ $@.$$$$.new; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(LRH_SRC)/rtl/files.f: $(LRH_DIR)/src.sha
	rm -rf $(LRH_SRC) && mkdir -p $(LRH_SRC)
	cp -r --parents $(ECO_COPIED) $(LRH_SRC)/
	find $(LRH_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES) $(LRC_PATCHES) $(LRH_PATCHES); do patch -d $(LRH_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(LRH_SRC)/rtl/|' $@

include derivative/long_reach_reset_hold/bench.mk

LRH_SYNTH_DIR     := $(LRH_DIR)/synth
LRH_SYNTH_NETLIST := $(LRH_SYNTH_DIR)/$(LR_TOP).v
include tools/reset_hold_synth.mk

# layout
# bagan_jc_lr 1.0's outline, pins and spare groups without its clock ECO,
# with the clock pair's window in the router's constraints
# (bagan_jc_lr 1.1's settings, flow/long_reach_reset_hold/settings.mk)
lrh_make = $(MAKE) --no-print-directory BUILD=$(LRH_DIR) FLOW_VARIANT=$(LRH) \
           SYNTH_NETLIST=$(LRH_SYNTH_NETLIST) -o $(LRH_SYNTH_NETLIST)

.PHONY: lr-reset-hold-floorplan lr-reset-hold-pdn lr-reset-hold-ir lr-reset-hold-place lr-reset-hold-cts lr-reset-hold-groute \
        lr-reset-hold-route lr-reset-hold-eco lr-reset-hold-layout
lr-reset-hold-floorplan: $(LRH_SYNTH_NETLIST)
	$(lrh_make) floorplan
	$(call floorplan_start,$(LRH_DIR))

lr-reset-hold-pdn lr-reset-hold-ir lr-reset-hold-place lr-reset-hold-cts lr-reset-hold-groute lr-reset-hold-route lr-reset-hold-eco: \
  lr-reset-hold-floorplan
	$(lrh_make) $(patsubst lr-reset-hold-%,%,$@)

lr-reset-hold-layout: lr-reset-hold-floorplan
	$(lrh_make) final macro-views

include tools/reset_hold_equiv.mk

# own checks on bagan_jc_lr 1.2
# No spare is used in this layout, so the spare check has no reference
# layout, as in reset-hold-checks. The placement stage is read as it stands.
lrh_final_dir := $(LRH_DIR)/final
LRH_CHECK_DIR := $(LRH_DIR)/checks

.PHONY: lr-reset-hold-checks lr-reset-hold-floorplan-bad lr-reset-hold-floorplan-bad-run
lr-reset-hold-checks: $(LRH_SRC)/rtl/files.f
	test -f $(lrh_final_dir)/$(LR_TOP).gds || { echo "no bagan_jc_lr 1.2 layout: run make lr-reset-hold-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-scan-shift-bad check-reset-x-bad check-cells-bad check-spares check-spares-bad \
	  CHECK_DIR=$(LRH_CHECK_DIR) FLOW_VARIANT=$(LRH) SPARE_REFERENCE_DEF= \
	  CHECK_NETLIST=$(lrh_final_dir)/$(LR_TOP).v CHECK_DB=$(lrh_final_dir)/$(LR_TOP).odb \
	  PLACE_DB=$(LRH_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(LRH_SRC)/rtl/files.f | tr '\n' ' ')"
	$(lrh_make) -o $(LRH_DIR)/place/placed.odb check-floorplan
	$(MAKE) --no-print-directory lr-reset-hold-floorplan-bad

# The outline is frozen again, so the floorplan check's bad input is
# bagan_jc's (tests/cases/floorplan_bad.sed and its settings) rather than
# the respaced outline's. It runs with the derivative's spare prefix and
# delay buffers, so that the planted faults alone fail.
lrh_floorplan_bad_dir = $(BUILD)/floorplan_bad

lr-reset-hold-floorplan-bad:
	$(lrh_make) lr-reset-hold-floorplan-bad-run

lr-reset-hold-floorplan-bad-run:
	test -f $(BUILD)/place/placed.def || { echo "no placed layout $(BUILD)/place/placed.def"; exit 1; }
	mkdir -p $(lrh_floorplan_bad_dir)
	sed -f tests/cases/floorplan_bad.sed $(BUILD)/place/placed.def > $(lrh_floorplan_bad_dir)/placed.def
	$(call expect_failure,python3 scripts/check_floorplan $(lef_args) --spare-prefix $(SPARE_PREFIX) --delay-cell $(DB_CELL) \
	  --settings tests/cases/floorplan_bad.settings.mk $(lrh_floorplan_bad_dir)/placed.def,\
	  $(lrh_floorplan_bad_dir)/report.txt,^FAIL settings)
	for group in macros keepouts pins scan; do \
	  grep -q "^FAIL $$group" $(lrh_floorplan_bad_dir)/report.txt || { echo "fault in $$group was not caught"; exit 1; }; \
	done
	! grep "is a plain DFFHQNx1_ASAP7_75t_R\|delay buffers found for \[\]" $(lrh_floorplan_bad_dir)/report.txt

# hand-off views and their checks
# The views are written beside the layout in $(LRH_DIR)/views, by a make
# whose own layout stages are never started. The abstract must equal
# bagan_jc_lr 1.0's, with the same pins on the same edges in the same order.
lrh_views = $(MAKE) --no-print-directory FLOW_VARIANT=$(LRH) BUILD=$(LRH_DIR)/views \
            handoff_final=$(lrh_final_dir) SYNTH_NETLIST=$(LRH_SYNTH_NETLIST) -o $(LRH_SYNTH_NETLIST) \
            ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
lrh_lef = $(LRH_DIR)/views/handoff/$(LR_TOP).lef

# bagan_jc_lr 1.0's abstract is written again from its final layout into
# this release's folder, as for release 1.7.
lrh_reference = $(MAKE) --no-print-directory FLOW_VARIANT=$(LR) BUILD=$(LRH_DIR)/reference \
                handoff_final=$(lr_final_dir) SYNTH_NETLIST=$(LR_SYNTH_NETLIST) -o $(LR_SYNTH_NETLIST) \
                ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
lrh_reference_lef = $(LRH_DIR)/reference/handoff/$(LR_TOP).lef

.PHONY: lr-reset-hold-handoff lr-reset-hold-handoff-checks lr-reset-hold-reference lr-reset-hold-lef-compare \
        lr-reset-hold-pin-order lr-reset-hold-pin-order-bad lr-reset-hold-sdc-readback lr-reset-hold-table-range lr-reset-hold-layout-picture
lr-reset-hold-handoff:
	test -f $(lrh_final_dir)/$(LR_TOP).gds || { echo "no bagan_jc_lr 1.2 layout: run make lr-reset-hold-layout"; exit 1; }
	$(lrh_views) handoff

lr-reset-hold-handoff-checks: lr-reset-hold-handoff
	$(lrh_views) check-abstract compare-views
	$(MAKE) --no-print-directory lr-reset-hold-lef-compare lr-reset-hold-pin-order lr-reset-hold-pin-order-bad

lr-reset-hold-reference:
	test -f $(lr_final_dir)/$(LR_TOP).gds || { echo "no bagan_jc_lr 1.0 layout: run make lr-layout"; exit 1; }
	$(lrh_reference) $(lrh_reference_lef)

lr-reset-hold-lef-compare: lr-reset-hold-reference
	python3 scripts/compare_lef.py $(lrh_reference_lef) $(lrh_lef)

lr-reset-hold-pin-order: lr-reset-hold-reference
	python3 scripts/pin_edges.py $(lrh_lef) --reference $(lrh_reference_lef)

# the same with clk_adc_x and clk_adc_y swapped, which must fail
lr-reset-hold-pin-order-bad: lr-reset-hold-reference
	mkdir -p $(LRH_DIR)/pin_order_bad
	sed -f tests/cases/pin_order_bad.sed $(lrh_lef) > $(LRH_DIR)/pin_order_bad/$(LR_TOP).lef
	! cmp -s $(lrh_lef) $(LRH_DIR)/pin_order_bad/$(LR_TOP).lef
	$(call expect_failure,python3 scripts/pin_edges.py $(LRH_DIR)/pin_order_bad/$(LR_TOP).lef --reference $(lrh_reference_lef),\
	  $(LRH_DIR)/pin_order_bad/report.txt,^FAIL west edge order)

# These two read the parasitics of bagan_jc_lr 1.2's sign-off run.
lr-reset-hold-sdc-readback:
	$(lrh_views) macro-views sdc-readback READBACK_FINAL=$(lrh_final_dir) \
	  READBACK_HANDOFF=$(LRH_DIR)/views/handoff READBACK_SIGNOFF=$(LRH_DIR)/signoff_full \
	  READBACK_DIR=$(LRH_DIR)/sdc_readback

lr-reset-hold-table-range:
	$(MAKE) --no-print-directory table-range TABLE_RANGE_DB=$(lrh_final_dir)/$(LR_TOP).odb \
	  TABLE_RANGE_SPEF_DIR=$(LRH_DIR)/signoff_full/parasitics TABLE_RANGE_SDC=$(FAST_FUNC_SDC) \
	  TABLE_RANGE_MACROS='$(LRH_DIR)/macros/fakeregfile_32x46.lib $(LRH_DIR)/macros/fakeregfile_128x64.lib' \
	  TABLE_RANGE_DIR=$(LRH_DIR)/table_range TABLE_RANGE_OPTIONS=--allow-below

# layout and clock-tree pictures, drawn anew from the final DEF as it stands
lr-reset-hold-layout-picture:
	test -f $(lrh_final_dir)/$(LR_TOP).def || { echo "no bagan_jc_lr 1.2 layout: run make lr-reset-hold-layout"; exit 1; }
	rm -rf $(LRH_DIR)/pictures
	$(lrh_make) -o $(lrh_final_dir)/$(LR_TOP).def layout-picture \
	  LAYOUT_PICTURE=doc/layout_long_reach_reset_hold.png CLOCK_PICTURE=doc/clock_trees_long_reach_reset_hold.png

# the locked limits and the configuration that includes them, without a layout
.PHONY: lr-reset-hold-lock
lr-reset-hold-lock: lr-reset-hold-src
	signoff run signoff/$(LR_TOP)-reset_hold.toml --only lock,design --out $(LRH_DIR)/ci_lock
