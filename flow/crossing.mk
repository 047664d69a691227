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
