# bagan_jc_lr 1.0: release 1.5's function with 128-entry delay buffers, on an
# outline of its own, in $(LR_DIR)

LR          := long_reach
LR_TOP      := bagan_jc_lr
LR_DIR      := $(BUILD)/$(LR)
LR_SRC      := $(LR_DIR)/src
LR_PATCHES  := $(sort $(wildcard derivative/$(LR)/*.patch))

# patched sources
# Release 1.1's patches, then release 1.5's, then the derivative's, on a copy
# of the released sources.
.PHONY: lr-src
lr-src: $(LR_SRC)/rtl/files.f

$(LR_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES) $(eco_copied_files) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(LR_SRC)/rtl/files.f: $(LR_DIR)/src.sha
	rm -rf $(LR_SRC) && mkdir -p $(LR_SRC)
	cp -r --parents $(ECO_COPIED) $(LR_SRC)/
	find $(LR_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES); do patch -d $(LR_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(LR_SRC)/rtl/|' $@

include tools/lr_synth.mk
include derivative/long_reach/bench.mk

# layout
lr_make = $(MAKE) --no-print-directory BUILD=$(LR_DIR) FLOW_VARIANT=$(LR) \
          SYNTH_NETLIST=$(LR_SYNTH_NETLIST) -o $(LR_SYNTH_NETLIST)

lr_final_dir = $(LR_DIR)/final

.PHONY: lr-floorplan lr-pdn lr-ir lr-place lr-cts lr-groute lr-route lr-eco lr-layout
lr-floorplan lr-pdn lr-ir lr-place lr-cts lr-groute lr-route lr-eco: $(LR_SYNTH_NETLIST)
	$(lr_make) $(patsubst lr-%,%,$@)

lr-layout: $(LR_SYNTH_NETLIST)
	$(lr_make) final macro-views

include tools/lr_equiv.mk

# own checks, with the derivative's RTL for the four-state runs
LR_CHECK_DIR := $(LR_DIR)/checks

.PHONY: lr-checks
lr-checks: $(LR_SRC)/rtl/files.f
	test -f $(lr_final_dir)/$(LR_TOP).gds || { echo "no bagan_jc_lr layout: run make lr-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-reset-x-bad check-cells-bad check-spares check-spares-bad \
	  CHECK_DIR=$(LR_CHECK_DIR) FLOW_VARIANT=$(LR) SPARE_REFERENCE_DEF= \
	  CHECK_NETLIST=$(lr_final_dir)/$(LR_TOP).v CHECK_DB=$(lr_final_dir)/$(LR_TOP).odb \
	  PLACE_DB=$(LR_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(LR_SRC)/rtl/files.f | tr '\n' ' ')"
	$(lr_make) check-floorplan check-floorplan-respace-bad

# hand-off views and their checks
lr_nested = $(lr_make) ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 \
            ALIGN_HANDOFF_NESTED=1

.PHONY: lr-handoff lr-handoff-checks lr-sdc-readback lr-integration-figures lr-layout-picture
lr-handoff: $(LR_SYNTH_NETLIST)
	$(lr_nested) handoff

lr-handoff-checks: lr-handoff
	$(lr_nested) check-abstract compare-views

lr-sdc-readback:
	$(lr_nested) sdc-readback

lr-integration-figures:
	$(lr_nested) integration-figures INTEGRATION_DOC=doc/integration/long_reach

# layout and clock-tree pictures
lr-layout-picture:
	$(lr_make) layout-picture LAYOUT_PICTURE=doc/layout_long_reach.png CLOCK_PICTURE=doc/clock_trees_long_reach.png

# East-west demand through the delay buffers' column, on a placed database
# (BAND_DB), against the middle band's tracks
BAND_DB ?= $(LR_DIR)/place/placed.odb
BAND_CELL ?= fakeregfile_128x64
BAND_REPORT ?= $(LR_DIR)/band_demand.txt

.PHONY: lr-band-demand
lr-band-demand:
	mkdir -p $(dir $(BAND_REPORT))
	STAGE_INPUT=$(BAND_DB) DB_CELL=$(BAND_CELL) $(PNR_RUN_AT) 2 scripts/band_demand.tcl > $(BAND_REPORT) 2>&1 || { tail -5 $(BAND_REPORT); exit 1; }
	grep '^band' $(BAND_REPORT)

# The abstract's pins on bagan_jc's edges in bagan_jc's order, and once with
# two clock pins swapped, which must fail
LR_PIN_REFERENCE = --reference flow/pins.tcl --reference-die $(wordlist 3,4,$(DIE_AREA))

.PHONY: lr-pin-order lr-pin-order-bad
lr-pin-order:
	python3 scripts/pin_edges.py $(LR_DIR)/handoff/$(LR_TOP).lef $(LR_PIN_REFERENCE)

lr-pin-order-bad:
	mkdir -p $(LR_DIR)/pin_order_bad
	sed -f tests/cases/pin_order_bad.sed $(LR_DIR)/handoff/$(LR_TOP).lef > $(LR_DIR)/pin_order_bad/$(LR_TOP).lef
	$(call expect_failure,python3 scripts/pin_edges.py $(LR_DIR)/pin_order_bad/$(LR_TOP).lef $(LR_PIN_REFERENCE),$(LR_DIR)/pin_order_bad/report.txt,^FAIL west edge order)

# the locked limits and the configuration that includes them, without a layout
.PHONY: lr-lock
lr-lock: lr-src
	signoff run signoff/$(LR_TOP).toml --only lock,design --out $(LR_DIR)/ci_lock
