# Release 1.6: release 1.5's function with the configuration crossing
# registered on the core side, in $(CROSSING_DIR)

CROSSING          := crossing
CROSSING_DIR      := $(BUILD)/$(CROSSING)
CROSSING_SRC      := $(CROSSING_DIR)/src
CROSSING_PATCHES  := $(sort $(wildcard eco/$(CROSSING)/*.patch))

# patched sources
# Release 1.1's patches, then release 1.5's, then this release's, on a copy
# of the released sources.
.PHONY: crossing-src
crossing-src: $(CROSSING_SRC)/rtl/files.f

$(CROSSING_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(CROSSING_PATCHES) $(eco_copied_files) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(CROSSING_SRC)/rtl/files.f: $(CROSSING_DIR)/src.sha
	rm -rf $(CROSSING_SRC) && mkdir -p $(CROSSING_SRC)
	cp -r --parents $(ECO_COPIED) $(CROSSING_SRC)/
	find $(CROSSING_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES) $(CROSSING_PATCHES); do patch -d $(CROSSING_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(CROSSING_SRC)/rtl/|' $@

include eco/crossing/bench.mk

# The layouts' flow constraints source release 1.3's, which therefore join
# the stage inputs.
ifeq ($(SDC_FILE),constraints/crossing_flow.sdc)
sdc_files += constraints/fast_flow.sdc
endif

CROSSING_SYNTH_DIR     := $(CROSSING_DIR)/synth
CROSSING_SYNTH_NETLIST := $(CROSSING_SYNTH_DIR)/$(TOP).v

# layout
# Release 1.4's outline, pins and spare groups, with the clock pair's window
# in the router's constraints (flow/crossing/settings.mk)
crossing_make = $(MAKE) --no-print-directory BUILD=$(CROSSING_DIR) FLOW_VARIANT=$(CROSSING) \
                SYNTH_NETLIST=$(CROSSING_SYNTH_NETLIST) -o $(CROSSING_SYNTH_NETLIST)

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

.PHONY: crossing-floorplan crossing-pdn crossing-ir crossing-place crossing-cts crossing-groute crossing-route crossing-eco \
        crossing-layout
crossing-floorplan: $(CROSSING_SYNTH_NETLIST)
	$(crossing_make) floorplan
	$(call floorplan_start,$(CROSSING_DIR))

crossing-pdn crossing-ir crossing-place crossing-cts crossing-groute crossing-route crossing-eco: crossing-floorplan
	$(crossing_make) $(patsubst crossing-%,%,$@)

crossing-layout: crossing-floorplan
	$(crossing_make) final macro-views

# own checks on release 1.6
# No spare is used in this layout, so the spare check has no reference
# layout, and its bad inputs compare their planted used spares with this
# layout's own DEF. The placement stage is read as it stands (-o), so a
# check never starts a layout stage.
crossing_final_dir := $(CROSSING_DIR)/final
CROSSING_CHECK_DIR := $(CROSSING_DIR)/checks

.PHONY: crossing-checks
crossing-checks: $(CROSSING_SRC)/rtl/files.f
	test -f $(crossing_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.6 layout: run make crossing-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-scan-shift-bad check-reset-x-bad check-cells-bad check-spares check-spares-bad \
	  CHECK_DIR=$(CROSSING_CHECK_DIR) FLOW_VARIANT=$(CROSSING) SPARE_REFERENCE_DEF= \
	  CHECK_NETLIST=$(crossing_final_dir)/$(DESIGN_NAME).v CHECK_DB=$(crossing_final_dir)/$(DESIGN_NAME).odb \
	  PLACE_DB=$(CROSSING_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(CROSSING_SRC)/rtl/files.f | tr '\n' ' ')"
	$(crossing_make) -o $(CROSSING_DIR)/place/placed.odb check-floorplan

# hand-off views and their checks
# The views are written beside the layout in $(CROSSING_DIR)/views, by a
# make whose own layout stages are never started. The abstract must equal
# release 1.4's.
crossing_views = $(MAKE) --no-print-directory FLOW_VARIANT=$(CROSSING) BUILD=$(CROSSING_DIR)/views \
                 handoff_final=$(crossing_final_dir) SYNTH_NETLIST=$(CROSSING_SYNTH_NETLIST) -o $(CROSSING_SYNTH_NETLIST) \
                 ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
crossing_lef = $(CROSSING_DIR)/views/handoff/$(DESIGN_NAME).lef

.PHONY: crossing-handoff crossing-handoff-checks crossing-reference crossing-lef-compare crossing-lef-compare-bad \
        crossing-sdc-readback crossing-table-range crossing-layout-picture
crossing-handoff:
	test -f $(crossing_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.6 layout: run make crossing-layout"; exit 1; }
	$(crossing_views) handoff

crossing-handoff-checks: crossing-handoff
	$(crossing_views) check-abstract compare-views
	$(MAKE) --no-print-directory crossing-lef-compare crossing-lef-compare-bad

# Release 1.4's abstract is written again from its final layout into this
# release's folder, by the same script, so that the comparison needs no
# earlier hand-off and leaves release 1.4's views alone.
crossing_reference = $(MAKE) --no-print-directory FLOW_VARIANT=spare BUILD=$(CROSSING_DIR)/reference \
                     handoff_final=$(spare_final_dir) SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) -o $(FAST_SYNTH_NETLIST) \
                     ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1
crossing_reference_lef = $(CROSSING_DIR)/reference/handoff/$(DESIGN_NAME).lef

crossing-reference:
	test -f $(spare_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.4 layout: run make spare-layout"; exit 1; }
	$(crossing_reference) $(crossing_reference_lef)

crossing-lef-compare: crossing-reference
	python3 scripts/compare_lef.py $(crossing_reference_lef) $(crossing_lef)

# A pin moved by one track must be caught.
crossing-lef-compare-bad: crossing-reference
	mkdir -p $(CROSSING_DIR)/lef_bad
	sed -f tests/cases/lef_compare_bad.sed $(crossing_lef) > $(CROSSING_DIR)/lef_bad/$(DESIGN_NAME).lef
	! cmp -s $(crossing_lef) $(CROSSING_DIR)/lef_bad/$(DESIGN_NAME).lef
	$(call expect_failure,python3 scripts/compare_lef.py $(crossing_reference_lef) \
	  $(CROSSING_DIR)/lef_bad/$(DESIGN_NAME).lef,$(CROSSING_DIR)/lef_bad/report.txt,FAIL pin out_xi_data\[0\] differs)

# These two read the parasitics of release 1.6's sign-off run.
crossing-sdc-readback:
	$(crossing_views) macro-views sdc-readback READBACK_FINAL=$(crossing_final_dir) \
	  READBACK_HANDOFF=$(CROSSING_DIR)/views/handoff READBACK_SIGNOFF=$(CROSSING_DIR)/signoff_full \
	  READBACK_DIR=$(CROSSING_DIR)/sdc_readback

crossing-table-range:
	$(MAKE) --no-print-directory table-range TABLE_RANGE_DB=$(crossing_final_dir)/$(DESIGN_NAME).odb \
	  TABLE_RANGE_SPEF_DIR=$(CROSSING_DIR)/signoff_full/parasitics TABLE_RANGE_SDC=$(FAST_FUNC_SDC) \
	  TABLE_RANGE_MACROS='$(CROSSING_DIR)/macros/fakeregfile_32x46.lib $(CROSSING_DIR)/macros/fakeregfile_64x64.lib' \
	  TABLE_RANGE_DIR=$(CROSSING_DIR)/table_range TABLE_RANGE_OPTIONS=--allow-below

# layout and clock-tree pictures
# The final DEF is read as it stands (-o), so the pictures are drawn anew
# each time from a fresh folder.
crossing-layout-picture:
	test -f $(crossing_final_dir)/$(DESIGN_NAME).def || { echo "no release 1.6 layout: run make crossing-layout"; exit 1; }
	rm -rf $(CROSSING_DIR)/pictures
	$(crossing_make) -o $(crossing_final_dir)/$(DESIGN_NAME).def layout-picture \
	  LAYOUT_PICTURE=doc/layout_crossing.png CLOCK_PICTURE=doc/clock_trees_crossing.png

# the locked limits and the configuration that includes them, without a layout
.PHONY: crossing-lock
crossing-lock: crossing-src
	signoff run signoff/$(DESIGN_NAME)-crossing.toml --only lock,design --out $(CROSSING_DIR)/ci_lock
