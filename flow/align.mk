# Release 1.5: a metal-only change of release 1.4, in $(ALIGN_DIR). The
# four fields of one CONTROL write act on the LMS in the same core cycle.

ALIGN         := control_align
ALIGN_DIR     := $(BUILD)/align
ALIGN_SRC     := $(ALIGN_DIR)/src
ALIGN_PATCHES := $(sort $(wildcard eco/$(ALIGN)/*.patch))

# patched sources
# Release 1.1's patches go first, then this change's, on a copy of the
# released sources. The copy is made again when a patch or a copied file
# changes its content.
.PHONY: align-src
align-src: $(ALIGN_SRC)/rtl/files.f

$(ALIGN_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(eco_copied_files) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(ALIGN_SRC)/rtl/files.f: $(ALIGN_DIR)/src.sha
	rm -rf $(ALIGN_SRC) && mkdir -p $(ALIGN_SRC)
	cp -r --parents $(ECO_COPIED) $(ALIGN_SRC)/
	find $(ALIGN_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES); do patch -d $(ALIGN_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(ALIGN_SRC)/rtl/|' $@

include tools/align_equiv.mk

# reference model and bench on the patched copy
.PHONY: align-model
align-model: align-src
	python3 -m pytest -q -p no:cacheprovider $(ALIGN_SRC)/tests/test_model.py

# layout
# The change is made by flow/eco_metal.tcl on release 1.4's final database,
# from the rewiring list, and finished as every layout is. Every step runs
# with release 1.4's settings and these of flow/align/settings.mk.
align_make = $(MAKE) --no-print-directory FLOW_VARIANT=align SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) -o $(FAST_SYNTH_NETLIST)
align_final_dir = $(ALIGN_DIR)/final
ALIGN_REWIRING ?= eco/$(ALIGN)/rewiring.txt

align/eco_files   = $(late_files) flow/eco_metal.tcl $(ALIGN_REWIRING)
align/eco_vars    = DRT_END_ITER SPARE_PREFIX ECO_MIN_LAYER ECO_MAX_LAYER ECO_NET_PREFIX
align/eco_after   = spare/final
align/final_files = $(late_files) flow/finish.tcl
align/final_vars  = FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY
align/final_after = align/eco

$(ALIGN_DIR)/final/inputs.sha: $(ALIGN_DIR)/eco/inputs.sha

$(ALIGN_DIR)/eco/eco.odb: $(ALIGN_DIR)/eco/inputs.sha | $(spare_final_dir)/$(DESIGN_NAME).odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(spare_final_dir)/$(DESIGN_NAME).odb ECO_REWIRING=$(ALIGN_REWIRING) \
	  $(PNR_RUN) flow/eco_metal.tcl 2>&1 | tee $(@D)/eco.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/route_diff.py $(spare_final_dir)/$(DESIGN_NAME).def $(@D)/eco.def \
	  --touched $(@D)/reports/touched_nets.txt --nets $(@D)/reports/changed_nets.txt | tee $(@D)/reports/route_diff.txt; \
	  exit $${PIPESTATUS[0]}

$(align_final_dir)/$(DESIGN_NAME).def: $(ALIGN_DIR)/final/inputs.sha | $(ALIGN_DIR)/eco/eco.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(ALIGN_DIR)/eco/eco.odb \
	  $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(@D)/finish.log; exit $${PIPESTATUS[0]}

$(align_final_dir)/$(DESIGN_NAME).gds: $(align_final_dir)/$(DESIGN_NAME).def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(lef_files),<lef-files>$(realpath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(align_final_dir)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(realpath $<) -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(align_final_dir)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(align_final_dir)/gds.log; exit $${PIPESTATUS[0]}

.PHONY: align-eco align-layout
align-eco: $(FAST_SYNTH_NETLIST)
	$(align_make) $(ALIGN_DIR)/eco/eco.odb

align-layout: $(FAST_SYNTH_NETLIST)
	$(align_make) $(align_final_dir)/$(DESIGN_NAME).gds macro-views

# Slack of the paths through the used spares, setup at SS and hold at FF,
# with release 1.4's sign-off parasitics and the stage's extraction of the
# nets that the change touched. A net left with its driver alone has no
# wire. The trial of another rewiring list runs the
# stage in a scratch folder: make align-timing ALIGN_DIR=build/align_trial
# ALIGN_REWIRING=LIST.
ALIGN_SIGNOFF_SPEF = $(SPARE_DIR)/signoff_full/parasitics

.PHONY: align-timing align-timing-run
align-timing: $(FAST_SYNTH_NETLIST)
	$(align_make) $(ALIGN_DIR)/eco/eco.odb macro-views
	test -f $(ALIGN_SIGNOFF_SPEF)/SS.spef && test -f $(ALIGN_SIGNOFF_SPEF)/FF.spef || \
	  { echo "no parasitics in $(ALIGN_SIGNOFF_SPEF): run the release 1.4 sign-off first"; exit 1; }
	awk '$$3 > 1' $(ALIGN_DIR)/eco/reports/touched_nets.txt > $(ALIGN_DIR)/eco/routed_nets.txt
	python3 scripts/spef_subset.py $(ALIGN_DIR)/eco/eco.spef $(ALIGN_DIR)/eco/routed_nets.txt $(ALIGN_DIR)/eco/touched.spef
	$(align_make) align-timing-run

# With ALIGN_CHANGE_SPEF empty and the sign-off parasitics of release 1.5
# itself, the same figures come from sign-off's extraction alone:
# make align-timing-run FLOW_VARIANT=align ALIGN_SIGNOFF_SPEF=build/align/signoff_full/parasitics
# ALIGN_CHANGE_SPEF= ALIGN_TIMING=build/align/timing_signoff.txt
ALIGN_CHANGE_SPEF ?= $(ALIGN_DIR)/eco/touched.spef
ALIGN_TIMING      ?= $(ALIGN_DIR)/timing.txt

align-timing-run:
	rm -f $(ALIGN_TIMING)
	for run in setup:SS hold:FF; do check=$${run%:*}; corner=$${run#*:}; \
	  TIMING_CHECK=$$check TIMING_CORNER=$$corner TIMING_SDC=$(FUNC_SDC) STAGE_INPUT=$(ALIGN_DIR)/eco/eco.odb \
	  TIMING_SPEF=$(ALIGN_SIGNOFF_SPEF)/$$corner.spef TIMING_CHANGE_SPEF=$(ALIGN_CHANGE_SPEF) \
	  TIMING_SPARES=$(ALIGN_DIR)/eco/used_spares.txt MACRO_LIB_FILES='$(macro_views)' \
	  LIB_FILES="$$(echo '$(LIB_FILES)' | sed "s/_SS_/_$${corner}_/g")" \
	    $(PNR_RUN_AT) 2 scripts/align_timing.tcl > $(ALIGN_TIMING:.txt=)_$$corner.log 2>&1 || \
	    { tail -5 $(ALIGN_TIMING:.txt=)_$$corner.log; exit 1; }; \
	  grep -E '^(align|block) ' $(ALIGN_TIMING:.txt=)_$$corner.log >> $(ALIGN_TIMING); \
	done
	cat $(ALIGN_TIMING)

# Netlist of the patched RTL for sign-off: release 1.3's synthesis netlist
# with the layout's rewiring, the used spares added under their names. A
# fresh synthesis would restructure logic that the change leaves alone.
ALIGN_SYNTH_NETLIST := $(ALIGN_DIR)/synth/$(DESIGN_NAME).v

$(ALIGN_SYNTH_NETLIST): $(FAST_SYNTH_NETLIST) scripts/rewire_netlist.py $(ALIGN_REWIRING) $(ALIGN_DIR)/eco/eco.odb
	mkdir -p $(@D)
	python3 scripts/rewire_netlist.py $(FAST_SYNTH_NETLIST) $(ALIGN_REWIRING) $(ALIGN_DIR)/eco/used_spares.txt $@ \
	  --clock clk_core --net-prefix $(ECO_NET_PREFIX)

.PHONY: align-synth
align-synth: $(FAST_SYNTH_NETLIST)
	$(align_make) $(ALIGN_SYNTH_NETLIST)

# own checks on release 1.5
# The placement checks read release 1.4's placement, which the change keeps.
# The spare check and the scan checks take the used spares from the stage.
ALIGN_CHECK_DIR := $(ALIGN_DIR)/checks
ALIGN_USED      := $(ALIGN_DIR)/eco/used_spares.txt

.PHONY: align-checks
align-checks: $(ALIGN_SRC)/rtl/files.f
	test -f $(align_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.5 layout: run make align-layout"; exit 1; }
	$(MAKE) --no-print-directory checks check-reset-x-bad check-cells-bad check-spares check-spares-bad \
	  CHECK_DIR=$(ALIGN_CHECK_DIR) FLOW_VARIANT=align SPARE_USED=$(ALIGN_USED) \
	  CHECK_NETLIST=$(align_final_dir)/$(DESIGN_NAME).v CHECK_DB=$(align_final_dir)/$(DESIGN_NAME).odb \
	  PLACE_DB=$(SPARE_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(ALIGN_SRC)/rtl/files.f | tr '\n' ' ')"
	$(spare_make) check-floorplan SPARE_USED=$(abspath $(ALIGN_USED))

# hand-off views and their checks
# The views are written beside the layout in $(ALIGN_DIR)/views, by a make
# whose own layout stages are never started. The abstract must equal
# release 1.4's.
align_views = $(MAKE) --no-print-directory FLOW_VARIANT=align BUILD=$(ALIGN_DIR)/views handoff_final=$(align_final_dir) \
              SYNTH_NETLIST=$(FAST_SYNTH_NETLIST) -o $(FAST_SYNTH_NETLIST) \
              ECO_HANDOFF_NESTED=1 POWER_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1

.PHONY: align-handoff align-handoff-checks align-lef-compare align-sdc-readback align-table-range
align-handoff: $(FAST_SYNTH_NETLIST)
	test -f $(align_final_dir)/$(DESIGN_NAME).gds || { echo "no release 1.5 layout: run make align-layout"; exit 1; }
	$(align_views) handoff

align-handoff-checks: align-handoff
	$(align_views) check-abstract compare-views
	$(MAKE) --no-print-directory align-lef-compare

align-lef-compare:
	python3 scripts/compare_lef.py $(SPARE_DIR)/handoff/$(DESIGN_NAME).lef $(ALIGN_DIR)/views/handoff/$(DESIGN_NAME).lef

align-sdc-readback:
	$(align_views) macro-views sdc-readback READBACK_FINAL=$(align_final_dir) READBACK_HANDOFF=$(ALIGN_DIR)/views/handoff \
	  READBACK_SIGNOFF=$(ALIGN_DIR)/signoff_full READBACK_DIR=$(ALIGN_DIR)/sdc_readback

ifeq ($(ALIGN_HANDOFF_NESTED),)
handoff: align-handoff
endif

align-table-range:
	$(MAKE) --no-print-directory table-range TABLE_RANGE_DB=$(align_final_dir)/$(DESIGN_NAME).odb \
	  TABLE_RANGE_SPEF_DIR=$(ALIGN_DIR)/signoff_full/parasitics TABLE_RANGE_SDC=$(FAST_FUNC_SDC) \
	  TABLE_RANGE_MACROS='$(macro_views)' \
	  TABLE_RANGE_DIR=$(ALIGN_DIR)/table_range TABLE_RANGE_OPTIONS=--allow-below

# picture of the change: the used spares and the wires that moved
.PHONY: align-picture
align-picture:
	test -f $(align_final_dir)/$(DESIGN_NAME).def || { echo "no release 1.5 layout: run make align-layout"; exit 1; }
	python3 scripts/align_picture.py --before $(spare_final_dir)/$(DESIGN_NAME).def \
	  --after $(align_final_dir)/$(DESIGN_NAME).def $(addprefix --lef ,$(SC_LEF)) \
	  --spares $(ALIGN_USED) --nets $(ALIGN_DIR)/eco/reports/changed_nets.txt \
	  --title "Release 1.5, the metal-only change on release 1.4" --out $(ALIGN_DIR)/layout_align.svg
	magick $(ALIGN_DIR)/layout_align.svg -colors 256 PNG8:doc/layout_align.png

# The route comparison on a layout with one wire of an untouched net moved
# must fail and name that net.
.PHONY: align-route-diff-bad
align-route-diff-bad:
	mkdir -p $(ALIGN_DIR)/route_diff_bad
	sed -f tests/cases/route_diff_bad.sed $(align_final_dir)/$(DESIGN_NAME).def > $(ALIGN_DIR)/route_diff_bad/$(DESIGN_NAME).def
	! cmp -s $(align_final_dir)/$(DESIGN_NAME).def $(ALIGN_DIR)/route_diff_bad/$(DESIGN_NAME).def
	$(call expect_failure,python3 scripts/route_diff.py $(spare_final_dir)/$(DESIGN_NAME).def \
	  $(ALIGN_DIR)/route_diff_bad/$(DESIGN_NAME).def --touched $(ALIGN_DIR)/eco/reports/touched_nets.txt,\
	  $(ALIGN_DIR)/route_diff_bad/report.txt,^FAIL net _09018_ changed)

# tables of the integration notes for release 1.5
.PHONY: align-integration-figures
align-integration-figures:
	$(align_views) integration-figures INTEGRATION_DOC=doc/integration/align \
	  INTEGRATION_DB=$(align_final_dir)/$(DESIGN_NAME).odb INTEGRATION_DEF=$(align_final_dir)/$(DESIGN_NAME).def \
	  INTEGRATION_SPEF=$(align_final_dir)/final.spef INTEGRATION_NETLIST=$(align_final_dir)/$(DESIGN_NAME).v \
	  INTEGRATION_SIGNOFF=$(ALIGN_DIR)/signoff_full/report.json INTEGRATION_LIB=$(ALIGN_DIR)/views/handoff/$(DESIGN_NAME)_FF.lib

# worst hold by kind of path at SS and FF, with the sign-off parasitics
.PHONY: align-hold-report
align-hold-report:
	test -f $(ALIGN_DIR)/signoff_full/parasitics/SS.spef || { echo "no parasitics: run the release 1.5 sign-off first"; exit 1; }
	mkdir -p $(ALIGN_DIR)/hold
	for run in func_SS func_FF shift_SS shift_FF; do mode=$${run%_*}; corner=$${run#*_}; \
	  sdc=$(FUNC_SDC); test $$mode = shift && sdc=constraints/bagan_jc_shift.sdc; \
	  HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_SPEF=$(ALIGN_DIR)/signoff_full/parasitics/SS.spef \
	  STAGE_INPUT=$(align_final_dir)/$(DESIGN_NAME).odb SDC_FILE=$$sdc MACRO_LIB_FILES='$(macro_views)' \
	  LIB_FILES="$$(echo '$(LIB_FILES)' | sed "s/_SS_/_$${corner}_/g")" \
	    $(PNR_RUN_AT) 2 scripts/hold_report.tcl > $(ALIGN_DIR)/hold/$$run.txt 2>&1 || \
	    { tail -5 $(ALIGN_DIR)/hold/$$run.txt; exit 1; }; \
	  sed -n '/^mode/,/^all/p' $(ALIGN_DIR)/hold/$$run.txt; \
	done
