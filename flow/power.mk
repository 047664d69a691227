# Release 1.2: release 1.1's function, synthesized with clock gates and laid
# out anew on the same outline and pins, in $(POWER_DIR)

POWER_DIR := $(BUILD)/power
include tools/power_synth.mk

# The whole flow runs again under $(POWER_DIR) with the settings of
# flow/power/settings.mk. The gated netlist is made here, so the inner make
# takes it as it stands.
power_make = $(MAKE) --no-print-directory BUILD=$(POWER_DIR) FLOW_VARIANT=power \
             SYNTH_NETLIST=$(POWER_SYNTH_NETLIST) -o $(POWER_SYNTH_NETLIST)

power_final_dir = $(POWER_DIR)/final

.PHONY: power-floorplan power-place power-cts power-groute power-route power-eco power-layout
power-floorplan power-place power-cts power-groute power-route power-eco: $(POWER_SYNTH_NETLIST)
	$(power_make) $(patsubst power-%,%,$@)

power-layout: $(POWER_SYNTH_NETLIST)
	$(power_make) final macro-views

# The own checks on the release 1.2 layout, with the patched RTL for the
# four-state runs.
POWER_CHECK_DIR := $(POWER_DIR)/checks

.PHONY: power-checks
power-checks: $(ECO_SRC)/rtl/files.f
	test -f $(power_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.2 layout: run make power-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-reset-x-bad check-cells-bad CHECK_DIR=$(POWER_CHECK_DIR) FLOW_VARIANT=power \
	  CHECK_NETLIST=$(power_final_dir)/$(DESIGN_NAME).v CHECK_DB=$(power_final_dir)/$(DESIGN_NAME).odb \
	  PLACE_DB=$(POWER_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(ECO_SRC)/rtl/files.f | tr '\n' ' ')"
	$(power_make) check-floorplan

# Hand-off views of the release 1.2 layout and their checks, as for the
# other releases, under $(POWER_DIR). Its abstract must equal release 1.1's
# in outline and pins.
power_nested = $(power_make) ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1

.PHONY: power-handoff power-handoff-checks power-lef-compare power-lef-compare-bad power-sdc-readback \
        power-integration-figures
power-handoff: $(POWER_SYNTH_NETLIST)
	$(power_nested) handoff

power-handoff-checks: power-handoff
	$(power_nested) check-abstract compare-views
	$(MAKE) --no-print-directory power-lef-compare

power-lef-compare:
	python3 scripts/compare_lef.py $(ECO_DIR)/handoff/$(DESIGN_NAME).lef $(POWER_DIR)/handoff/$(DESIGN_NAME).lef

# A pin moved by one track must be caught.
power-lef-compare-bad:
	mkdir -p $(POWER_DIR)/lef_bad
	sed -f tests/cases/lef_compare_bad.sed $(POWER_DIR)/handoff/$(DESIGN_NAME).lef > $(POWER_DIR)/lef_bad/$(DESIGN_NAME).lef
	$(call expect_failure,python3 scripts/compare_lef.py $(ECO_DIR)/handoff/$(DESIGN_NAME).lef \
	  $(POWER_DIR)/lef_bad/$(DESIGN_NAME).lef,$(POWER_DIR)/lef_bad/report.txt,FAIL pin out_xi_data\[0\] differs)

power-sdc-readback:
	$(power_nested) sdc-readback

power-integration-figures:
	$(power_nested) integration-figures INTEGRATION_DOC=doc/integration/power

ifeq ($(POWER_HANDOFF_NESTED),)
handoff: power-handoff
endif
