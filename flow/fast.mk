# Release 1.3: release 1.2's function at 1.2 GHz, synthesized at the new
# periods and laid out anew on the same outline and pins, in $(FAST_DIR)

FAST_DIR := $(BUILD)/fast
FAST_FUNC_SDC := constraints/fast_func.sdc
include tools/fast_synth.mk

fast_make = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) FLOW_VARIANT=fast \
            SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) -o $(FAST_SYNTH_NETLIST)

fast_final_dir = $(FAST_DIR)/final

.PHONY: fast-floorplan fast-place fast-cts fast-groute fast-route fast-eco fast-layout
fast-floorplan fast-place fast-cts fast-groute fast-route fast-eco: $(FAST_SYNTH_NETLIST)
	$(fast_make) $(patsubst fast-%,%,$@)

fast-layout: $(FAST_SYNTH_NETLIST)
	$(fast_make) final macro-views

# own checks, with the patched RTL for the four-state runs
FAST_CHECK_DIR := $(FAST_DIR)/checks

.PHONY: fast-checks
fast-checks: $(ECO_SRC)/rtl/files.f
	test -f $(fast_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.3 layout: run make fast-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-reset-x-bad check-cells-bad CHECK_DIR=$(FAST_CHECK_DIR) FLOW_VARIANT=fast \
	  CHECK_NETLIST=$(fast_final_dir)/$(DESIGN_NAME).v CHECK_DB=$(fast_final_dir)/$(DESIGN_NAME).odb \
	  PLACE_DB=$(FAST_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(ECO_SRC)/rtl/files.f | tr '\n' ' ')"
	$(fast_make) check-floorplan

# hand-off views and their checks; the abstract must equal release 1.2's
fast_nested = $(fast_make) ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1

.PHONY: fast-handoff fast-handoff-checks fast-lef-compare fast-sdc-readback fast-integration-figures
fast-handoff: $(FAST_SYNTH_NETLIST)
	$(fast_nested) handoff

fast-handoff-checks: fast-handoff
	$(fast_nested) check-abstract compare-views
	$(MAKE) --no-print-directory fast-lef-compare

fast-lef-compare:
	python3 scripts/compare_lef.py $(POWER_DIR)/handoff/$(DESIGN_NAME).lef $(FAST_DIR)/handoff/$(DESIGN_NAME).lef

fast-sdc-readback:
	$(fast_nested) sdc-readback

fast-integration-figures:
	$(fast_nested) integration-figures INTEGRATION_DOC=doc/integration/fast

ifeq ($(FAST_HANDOFF_NESTED),)
handoff: fast-handoff
endif

# Liberty table ranges on the signed-off layout. Loads below a table's
# smallest index are listed without failing, because ASAP7's smallest
# load index lies above the input of one small gate.
.PHONY: fast-table-range
fast-table-range:
	$(MAKE) --no-print-directory table-range TABLE_RANGE_DB=$(fast_final_dir)/$(DESIGN_NAME).odb \
	  TABLE_RANGE_SPEF_DIR=$(FAST_DIR)/signoff_full/parasitics TABLE_RANGE_SDC=$(FAST_FUNC_SDC) \
	  TABLE_RANGE_MACROS='$(FAST_DIR)/macros/fakeregfile_32x46.lib $(FAST_DIR)/macros/fakeregfile_64x64.lib' \
	  TABLE_RANGE_DIR=$(FAST_DIR)/table_range TABLE_RANGE_OPTIONS=--allow-below

# layout and clock-tree pictures of release 1.3
.PHONY: fast-layout-picture
fast-layout-picture:
	$(fast_make) layout-picture LAYOUT_PICTURE=doc/layout_fast.png CLOCK_PICTURE=doc/clock_trees_fast.png
