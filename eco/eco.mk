# Functional ECO 1 (release 1.1): timing-error polarity per data lane.
#
# Release 1.0's sources stay as they are. The ECO's RTL, model and bench are
# patches in eco/$(ECO)/, applied to a copy under $(ECO_DIR)/src, from which
# the ECO netlist is synthesized with the same script as release 1.0's.

ECO         := terr_invert
ECO_DIR     := $(BUILD)/$(ECO)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED  := rtl tb model tests/test_model.py
eco_copied_files = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)

.PHONY: eco-src
eco-src: $(ECO_SRC)/rtl/files.f

# The copy is made again when a patch or a copied file changes its content.
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(eco_copied_files) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/rtl/files.f: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $@

include tools/eco_synth.mk
include eco/bench.mk

# The patch: the changed registers' cones of the ECO netlist, for release
# 1.0's final database.
ECO_PREFIX     := eco1
eco_start_db   := $(final_dir)/$(DESIGN_NAME).odb
eco_start_v    := $(final_dir)/$(DESIGN_NAME).v

# Where the new netlist's cone equals an old one with one register in place
# of another, the patch keeps the old cone and moves that register's pins
# (eco/$(ECO)/rewire.txt: old and new register, one pair a line).
eco_rewire = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' -e "s/^ *\([^ ]*\) *\([^ ]*\).*/--rewire '\1' '\2'/" eco/$(ECO)/rewire.txt)

$(ECO)/patch_files = $(ECO_SYNTH_NETLIST) $(eco_start_v) scripts/eco_cones.py eco/$(ECO)/rewire.txt
$(ECO)/patch_vars  = ECO_PREFIX SCAN_FLOP_SWAP
$(ECO)/patch_after = final

$(ECO_DIR)/patch/inputs.sha: $(BUILD)/final/inputs.sha $(ECO_SYNTH_NETLIST)

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch/inputs.sha | $(final_dir)/$(DESIGN_NAME).gds
	python3 scripts/eco_cones.py --old $(eco_start_v) --new $(ECO_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --inserted-port 'scan_out*' --scan-swap $(SCAN_FLOP_SWAP) \
	  --prefix $(ECO_PREFIX) --inverter $(ECO_INVERTER) $(eco_rewire) --frozen $(@D)/frozen.toml --tcl $@ --report $(@D)/report.txt

# The ECO's synthesis netlist for sign-off: the same patch against release
# 1.0's synthesis netlist. A fresh synthesis of the patched RTL restructures
# multipliers that the RTL change does not touch, and equivalence cannot
# decide 25 of their points against the layout; patched like the layout,
# the netlist keeps release 1.0's structure wherever the function stayed.
ECO_SIGNOFF_NETLIST := $(ECO_DIR)/synth_patch/$(DESIGN_NAME).v

$(ECO)/synth_patch_files = $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_cones.py eco/$(ECO)/rewire.txt
$(ECO)/synth_patch_vars  = ECO_PREFIX SCAN_FLOP_SWAP ECO_INVERTER
$(ECO)/synth_patch_after =

$(ECO_DIR)/synth_patch/inputs.sha: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)

$(ECO_SIGNOFF_NETLIST): $(ECO_DIR)/synth_patch/inputs.sha
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --inserted-port 'scan_out*' --scan-swap $(SCAN_FLOP_SWAP) \
	  --prefix $(ECO_PREFIX) --inverter $(ECO_INVERTER) $(eco_rewire) --netlist $@ \
	  --tcl $(@D)/patch.tcl --report $(@D)/report.txt

.PHONY: eco-synth-patch
eco-synth-patch: $(ECO_SIGNOFF_NETLIST)

# The ECO stage on the routed database, then fill and the GDS as for
# release 1.0. After the first route, each round repairs on the extracted
# wires of the one before, while any corner fails.
ECO_FUNCTIONAL_ROUNDS = 3
ECO_INVERTER          = INVx2_ASAP7_75t_SL
$(ECO)/eco_files = $(late_files) flow/eco_functional.tcl
$(ECO)/eco_vars  = SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DRT_END_ITER SCAN_SYNC_FIRST \
                   ECO_FUNCTIONAL_ROUNDS ECO_INVERTER
$(ECO)/eco_after = $(ECO)/patch

$(ECO)/final_files = $(late_files) flow/finish.tcl
$(ECO)/final_vars  = FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY
$(ECO)/final_after = $(ECO)/eco

$(ECO_DIR)/eco/inputs.sha: $(ECO_DIR)/patch/inputs.sha
$(ECO_DIR)/final/inputs.sha: $(ECO_DIR)/eco/inputs.sha

$(ECO_DIR)/eco/eco.odb: $(ECO_DIR)/eco/inputs.sha | $(ECO_DIR)/patch/patch.tcl
	STAGE_DIR=$(@D) STAGE_INPUT=$(eco_start_db) ECO_PATCH=$(ECO_DIR)/patch/patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_FUNCTIONAL_ROUNDS=$(ECO_FUNCTIONAL_ROUNDS) ECO_INVERTER=$(ECO_INVERTER) $(PNR_RUN) flow/eco_functional.tcl 2>&1 | tee $(@D)/eco.log; exit $${PIPESTATUS[0]}

eco_final_dir = $(ECO_DIR)/final

$(eco_final_dir)/$(DESIGN_NAME).def: $(ECO_DIR)/final/inputs.sha | $(ECO_DIR)/eco/eco.odb
	STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_DIR)/eco/eco.odb \
	  $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(@D)/finish.log; exit $${PIPESTATUS[0]}

$(eco_final_dir)/$(DESIGN_NAME).gds: $(eco_final_dir)/$(DESIGN_NAME).def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(lef_files),<lef-files>$(realpath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(eco_final_dir)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(realpath $<) -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(eco_final_dir)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(eco_final_dir)/gds.log; exit $${PIPESTATUS[0]}

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_DIR)/patch/patch.tcl
eco-layout: $(eco_final_dir)/$(DESIGN_NAME).gds

# The project's own checks on the ECO layout, with the patched RTL for the
# four-state reset simulation. The placement gate reads release 1.0's placed
# database, which the ECO does not change.
ECO_CHECK_DIR := $(ECO_DIR)/checks

# The four-state and cell checks fail on their planted faults on this
# layout too; the others were seen failing on release 1.0's layout.
.PHONY: eco-checks
eco-checks: $(eco_final_dir)/$(DESIGN_NAME).gds $(ECO_SRC)/rtl/files.f
	$(MAKE) --no-print-directory checks check-reset-x-bad check-cells-bad CHECK_DIR=$(ECO_CHECK_DIR) \
	  CHECK_NETLIST=$(eco_final_dir)/$(DESIGN_NAME).v CHECK_DB=$(eco_final_dir)/$(DESIGN_NAME).odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(ECO_SRC)/rtl/files.f | tr '\n' ' ')"

# Worst slack of the LMS update paths (into each lane's taps), setup at SS
# and hold at FF, on a layout with the parasitics of its last sign-off run.
# $(call lms_slack,FINAL_DIR,SIGNOFF_DIR,OUTPUT)
define lms_slack
test -f $(1)/$(DESIGN_NAME).odb && test -f $(2)/parasitics/SS.spef && test -f $(2)/parasitics/FF.spef || \
  { echo "lms-slack: no layout in $(1) or no parasitics in $(2)"; exit 1; }
mkdir -p $(dir $(3))
rm -f $(3)
for run in setup:SS hold:FF; do check=$${run%:*}; corner=$${run#*:}; \
  LMS_CHECK=$$check LMS_CORNER=$$corner LMS_SPEF=$(2)/parasitics/$$corner.spef STAGE_INPUT=$(1)/$(DESIGN_NAME).odb \
  SDC_FILE=$(FUNC_SDC) LIB_FILES="$$(echo '$(LIB_FILES)' | sed "s/_SS_/_$${corner}_/g")" MACRO_LIB_FILES='$(macro_views)' \
    $(PNR_RUN_AT) 2 scripts/lms_slack.tcl > $(3).$$corner.log 2>&1 || { tail -5 $(3).$$corner.log; exit 1; }; \
  grep '^lms ' $(3).$$corner.log >> $(3); \
done
test $$(grep -c '^lms ' $(3)) -eq 8 || { echo "lms-slack: missing figures in $(3)"; exit 1; }
cat $(3)
endef

.PHONY: lms-slack
lms-slack: $(macro_views)
	@echo "release 1.0"; $(call lms_slack,$(final_dir),$(BUILD)/signoff_full,$(ECO_DIR)/lms_slack/release.txt)
	@echo "ECO"; $(call lms_slack,$(eco_final_dir),$(ECO_DIR)/signoff_full,$(ECO_DIR)/lms_slack/eco.txt)

# Hand-off views of the ECO layout and their checks, as for release 1.0,
# in $(ECO_DIR)/handoff. make handoff builds both.
eco_handoff_vars = handoff_final=$(eco_final_dir) handoff_dir=$(ECO_DIR)/handoff \
                   handoff_check_dir=$(ECO_DIR)/handoff_check ECO_HANDOFF_NESTED=1 FAST_HANDOFF_NESTED=1 SPARE_HANDOFF_NESTED=1 ALIGN_HANDOFF_NESTED=1

.PHONY: eco-handoff eco-handoff-checks
eco-handoff: $(eco_final_dir)/$(DESIGN_NAME).gds
	$(MAKE) --no-print-directory handoff $(eco_handoff_vars)

eco-handoff-checks: eco-handoff
	$(MAKE) --no-print-directory check-abstract compare-views $(eco_handoff_vars)

ifeq ($(ECO_HANDOFF_NESTED),)
handoff: eco-handoff
endif

# Equivalence with the patched RTL: of the fresh synthesis (eco-equiv, in
# CI) and of the patched one that sign-off reads (eco-equiv-patched). The
# second has no synthesis stages of its own to guide the proof, and a run
# found no verdict in 15 minutes, so it is not part of make signoff.
.PHONY: eco-equiv eco-equiv-bad eco-equiv-patched
eco-equiv: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) EQUIV_FILES=$(ECO_SRC)/rtl/files.f \
	  EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(ECO_DIR)/ci_equiv

# The fresh synthesis with xi's sign register on a constant must fail.
eco-equiv-bad: $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_DIR)/equiv_bad
	sed -f tests/cases/eco_equiv_bad.sed $(ECO_SYNTH_NETLIST) > $(ECO_DIR)/equiv_bad/$(DESIGN_NAME).v
	! cmp -s $(ECO_SYNTH_NETLIST) $(ECO_DIR)/equiv_bad/$(DESIGN_NAME).v
	$(call expect_failure,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/equiv_bad/$(DESIGN_NAME).v \
	  EQUIV_FILES=$(ECO_SRC)/rtl/files.f EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(ECO_DIR)/equiv_bad/run,\
	  $(ECO_DIR)/equiv_bad/report.txt,sign_transport)

eco-equiv-patched: $(ECO_SIGNOFF_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_SIGNOFF_NETLIST) EQUIV_FILES=$(ECO_SRC)/rtl/files.f \
	  EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_DIR=$(ECO_DIR)/equiv_patched

# The hand-off SDC read back and the integration tables on the ECO layout
.PHONY: eco-sdc-readback eco-integration-figures
eco-sdc-readback:
	$(MAKE) --no-print-directory sdc-readback READBACK_FINAL=$(eco_final_dir) READBACK_HANDOFF=$(ECO_DIR)/handoff \
	  READBACK_SIGNOFF=$(ECO_DIR)/signoff_full READBACK_DIR=$(ECO_DIR)/sdc_readback

eco-integration-figures:
	$(MAKE) --no-print-directory integration-figures INTEGRATION_DIR=$(ECO_DIR)/integration \
	  INTEGRATION_DB=$(eco_final_dir)/$(DESIGN_NAME).odb INTEGRATION_DEF=$(eco_final_dir)/$(DESIGN_NAME).def \
	  INTEGRATION_SPEF=$(eco_final_dir)/final.spef INTEGRATION_NETLIST=$(eco_final_dir)/$(DESIGN_NAME).v \
	  INTEGRATION_SIGNOFF=$(ECO_DIR)/signoff_full/report.json INTEGRATION_LIB=$(ECO_DIR)/handoff/$(DESIGN_NAME)_FF.lib \
	  INTEGRATION_DOC=doc/integration/$(ECO)
