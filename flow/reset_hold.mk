# Release 1.7: release 1.6 with the AXI handshakes held from the fall of
# rst_cfg_n and the delay buffers' half select and valid tap on the read
# address's DELAY, in $(RH_DIR)

RH                := reset_hold
RH_DIR      := $(BUILD)/$(RH)
RH_SRC      := $(RH_DIR)/src
RH_PATCHES  := $(sort $(wildcard eco/$(RH)/*.patch))

# patched sources
# Release 1.1's patches, then release 1.5's, release 1.6's and this
# release's, on a copy
# of the released sources.
.PHONY: reset-hold-src
reset-hold-src: $(RH_SRC)/rtl/files.f

$(RH_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(CROSSING_PATCHES) $(RH_PATCHES) $(eco_copied_files) | sha256sum > $@.$$$$.new; \
	  if cmp -s $@ $@.$$$$.new; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RH_SRC)/rtl/files.f: $(RH_DIR)/src.sha
	rm -rf $(RH_SRC) && mkdir -p $(RH_SRC)
	cp -r --parents $(ECO_COPIED) $(RH_SRC)/
	find $(RH_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES) $(CROSSING_PATCHES) $(RH_PATCHES); do patch -d $(RH_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(RH_SRC)/rtl/|' $@

include eco/reset_hold/bench.mk

RH_SYNTH_DIR     := $(RH_DIR)/synth
RH_SYNTH_NETLIST := $(RH_SYNTH_DIR)/$(TOP).v

# layout
# Release 1.4's outline, pins and spare groups, with the clock pair's window
# in the router's constraints: release 1.6's settings (flow/reset_hold/settings.mk)
rh_make = $(MAKE) --no-print-directory BUILD=$(RH_DIR) FLOW_VARIANT=$(RH) \
                SYNTH_NETLIST=$(RH_SYNTH_NETLIST) -o $(RH_SYNTH_NETLIST)

# Cell count and starting utilization of a floorplan on its kept outline, in
# $(1)/floorplan/start.txt. Flip-flops count at their scan twin's size.
define floorplan_start
awk '/^COMPONENTS /{inside = 1; next} /^END COMPONENTS/{inside = 0} \
  inside && $$1 == "-" { if ($$2 ~ /^(TAP|ENDCAP)_/) taps++; else if ($$3 ~ /^fakeregfile_/) macros++; else cells++ } \
  END { printf "cells %d\nmacros %d\ntaps and endcaps %d\n", cells, macros, taps }' \
  $(1)/floorplan/floorplan.def > $(1)/floorplan/start.txt
sed -n 's/^floorplan: .*core \(.*\) um, starting utilization \(.*\) %$$/core \1 um\nstarting utilization \2 %/p' \
  $(1)/floorplan/floorplan.log >> $(1)/floorplan/start.txt
grep -q '^starting utilization' $(1)/floorplan/start.txt || { echo "no starting utilization in $(1)/floorplan/floorplan.log"; exit 1; }
cat $(1)/floorplan/start.txt
endef

.PHONY: reset-hold-floorplan reset-hold-pdn reset-hold-ir reset-hold-place reset-hold-cts reset-hold-groute reset-hold-route reset-hold-eco \
        reset-hold-layout
reset-hold-floorplan: $(RH_SYNTH_NETLIST)
	$(rh_make) floorplan
	$(call floorplan_start,$(RH_DIR))

reset-hold-pdn reset-hold-ir reset-hold-place reset-hold-cts reset-hold-groute reset-hold-route reset-hold-eco: reset-hold-floorplan
	$(rh_make) $(patsubst reset-hold-%,%,$@)

reset-hold-layout: reset-hold-floorplan
	$(rh_make) final macro-views

# own checks on release 1.7
# No spare is used in this layout, so the spare check has no reference
# layout, and its bad inputs compare their planted used spares with this
# layout's own DEF. The placement stage is read as it stands (-o), so a
# check never starts a layout stage.
rh_final_dir := $(RH_DIR)/final
RH_CHECK_DIR := $(RH_DIR)/checks

.PHONY: reset-hold-checks
reset-hold-checks: $(RH_SRC)/rtl/files.f
	test -f $(rh_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.7 layout: run make reset-hold-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-scan-shift-bad check-reset-x-bad check-cells-bad check-spares check-spares-bad \
	  CHECK_DIR=$(RH_CHECK_DIR) FLOW_VARIANT=$(RH) SPARE_REFERENCE_DEF= \
	  CHECK_NETLIST=$(rh_final_dir)/$(DESIGN_NAME).v CHECK_DB=$(rh_final_dir)/$(DESIGN_NAME).odb \
	  PLACE_DB=$(RH_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(RH_SRC)/rtl/files.f | tr '\n' ' ')"
	$(rh_make) -o $(RH_DIR)/place/placed.odb check-floorplan

# hand-off views and their checks
# The views are written beside the layout in $(RH_DIR)/views, by a
# make whose own layout stages are never started. The abstract must equal
# release 1.4's.
rh_views = $(MAKE) --no-print-directory FLOW_VARIANT=$(RH) BUILD=$(RH_DIR)/views \
                 handoff_final=$(rh_final_dir) SYNTH_NETLIST=$(RH_SYNTH_NETLIST) -o $(RH_SYNTH_NETLIST) \
                 ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
rh_lef = $(RH_DIR)/views/handoff/$(DESIGN_NAME).lef

.PHONY: reset-hold-handoff reset-hold-handoff-checks reset-hold-reference reset-hold-lef-compare reset-hold-lef-compare-bad \
        reset-hold-sdc-readback reset-hold-table-range reset-hold-layout-picture
reset-hold-handoff:
	test -f $(rh_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.7 layout: run make reset-hold-layout"; exit 1; }
	$(rh_views) handoff

reset-hold-handoff-checks: reset-hold-handoff
	$(rh_views) check-abstract compare-views
	$(MAKE) --no-print-directory reset-hold-lef-compare reset-hold-lef-compare-bad

# Release 1.4's abstract is written again from its final layout into this
# release's folder, by the same script, so that the comparison needs no
# earlier hand-off and leaves release 1.4's views alone.
rh_reference = $(MAKE) --no-print-directory FLOW_VARIANT=spare BUILD=$(RH_DIR)/reference \
                     handoff_final=$(spare_final_dir) SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) -o $(FAST_SYNTH_NETLIST) \
                     ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
rh_reference_lef = $(RH_DIR)/reference/handoff/$(DESIGN_NAME).lef

reset-hold-reference:
	test -f $(spare_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.4 layout: run make spare-layout"; exit 1; }
	$(rh_reference) $(rh_reference_lef)

reset-hold-lef-compare: reset-hold-reference
	python3 scripts/compare_lef.py $(rh_reference_lef) $(rh_lef)

# A pin moved by one track must be caught.
reset-hold-lef-compare-bad: reset-hold-reference
	mkdir -p $(RH_DIR)/lef_bad
	sed -f tests/cases/lef_compare_bad.sed $(rh_lef) > $(RH_DIR)/lef_bad/$(DESIGN_NAME).lef
	! cmp -s $(rh_lef) $(RH_DIR)/lef_bad/$(DESIGN_NAME).lef
	$(call expect_failure,python3 scripts/compare_lef.py $(rh_reference_lef) \
	  $(RH_DIR)/lef_bad/$(DESIGN_NAME).lef,$(RH_DIR)/lef_bad/report.txt,FAIL pin out_xi_data\[0\] differs)

# These two read the parasitics of release 1.7's sign-off run.
reset-hold-sdc-readback:
	$(rh_views) macro-views sdc-readback READBACK_FINAL=$(rh_final_dir) \
	  READBACK_HANDOFF=$(RH_DIR)/views/handoff READBACK_SIGNOFF=$(RH_DIR)/signoff_full \
	  READBACK_DIR=$(RH_DIR)/sdc_readback

reset-hold-table-range:
	$(MAKE) --no-print-directory table-range TABLE_RANGE_DB=$(rh_final_dir)/$(DESIGN_NAME).odb \
	  TABLE_RANGE_SPEF_DIR=$(RH_DIR)/signoff_full/parasitics TABLE_RANGE_SDC=$(FAST_FUNC_SDC) \
	  TABLE_RANGE_MACROS='$(RH_DIR)/macros/fakeregfile_32x46.lib $(RH_DIR)/macros/fakeregfile_64x64.lib' \
	  TABLE_RANGE_DIR=$(RH_DIR)/table_range TABLE_RANGE_OPTIONS=--allow-below

# layout and clock-tree pictures
# The final DEF is read as it stands (-o), so the pictures are drawn anew
# each time from a fresh folder.
reset-hold-layout-picture:
	test -f $(rh_final_dir)/$(DESIGN_NAME).def || { echo "no release 1.7 layout: run make reset-hold-layout"; exit 1; }
	rm -rf $(RH_DIR)/pictures
	$(rh_make) -o $(rh_final_dir)/$(DESIGN_NAME).def layout-picture \
	  LAYOUT_PICTURE=doc/layout_reset_hold.png CLOCK_PICTURE=doc/clock_trees_reset_hold.png

# the locked limits and the configuration that includes them, without a layout
.PHONY: reset-hold-lock
reset-hold-lock: reset-hold-src
	signoff run signoff/$(DESIGN_NAME)-reset_hold.toml --only lock,design --out $(RH_DIR)/ci_lock
