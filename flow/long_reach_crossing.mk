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
