# Equivalence of release 1.5's routed netlist (included by flow/align.mk)

# The routed netlist is proved against release 1.5's patched RTL in three
# steps, because release 1.3's synthesis stages guide no proof of the new
# registers and the direct proof gave no verdict in 37 minutes. The fresh
# synthesis of the patched RTL is proved against that RTL with its own
# stages. The sign-off netlist (release 1.3's synthesis netlist with the
# layout's rewiring) is proved against the fresh synthesis, and the routed
# netlist, spares and scan in, against the sign-off netlist, both with the
# registers paired by name. Release 1.4's routed netlist in place of the
# routed one must come out NOT-EQUIVALENT. In free pairing that run found
# no difference and no proof, since the LMS updates only once the tone
# tracker has locked, far deeper than the search goes.
# Fresh synthesis of release 1.5's patched RTL with release 1.3's script,
# constraints and clock gates, for the chain below
ALIGN_FRESH_DIR     := $(ALIGN_DIR)/fresh_synth
ALIGN_FRESH_NETLIST := $(ALIGN_FRESH_DIR)/$(TOP).v

$(ALIGN_FRESH_DIR)/inputs.sha: $(ALIGN_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(ALIGN_SRC)/rtl/files.f) $(FAST_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(ALIGN_FRESH_NETLIST): $(ALIGN_FRESH_DIR)/inputs.sha
	rm -rf $(ALIGN_FRESH_DIR)/hints
	gatesyn tools/synth.tcl top $(TOP) files $(ALIGN_SRC)/rtl/files.f sdc $(FAST_SYNTH_SDC) \
	  out $@ reports $(ALIGN_FRESH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  hints $(ALIGN_FRESH_DIR)/hints 2>&1 | tee $(ALIGN_FRESH_DIR)/synth.log; exit $${PIPESTATUS[0]}

# $(call align_netlist_job,GOLDEN,CANDIDATE,DIR,EXTRA) for two netlists with
# their registers paired by name
define align_netlist_job
rm -rf $(3) && mkdir -p $(3)/in
python3 tools/drop_outputs.py $(1) $(3)/in/golden.v scan_out
python3 tools/drop_outputs.py $(2) $(3)/in/net.v scan_out
{ echo "input_paths: ['in/golden.v', 'in/net.v']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(SYNTH_LIBS) | sed 's/, $$//')]"; \
  echo "registers: paired"; \
  echo "mode: strict"; \
  echo "clock: [clk_core, clk_cfg, clk_adc_x, clk_adc_y, clk_adc_c]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "clock_gates: as_enables"; \
  $(if $(4),echo "$(4)";) \
  echo "threads: $(ECO_CHAIN_THREADS)"; \
  echo "budget_wall_s: $(ECO_CHAIN_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(3)/job.yaml
endef

# The used spares take the names of the RTL's registers, from the label
# column of the stage's list, in copies of the netlists.
align_rename = sed $$(awk '!/^\#/ && NF >= 3 { printf "-e s/\\<%s\\>/%s_q$$_DFF_P_/ ", $$1, $$3 }' $(ALIGN_USED) \
  | sed -e 's/lms_freeze_q/lms_freeze_n_q/' -e 's/lms_bypass_q/lms_bypass_n_q/') $(1) > $(2)
align_chain_dir = $(ALIGN_DIR)/equiv_chain

.PHONY: align-equiv align-equiv-bad align-equiv-fresh align-equiv-chain align-equiv-layout align-equiv-names
align-equiv: align-equiv-fresh align-equiv-chain align-equiv-layout

align-equiv-fresh: $(ALIGN_FRESH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ALIGN_FRESH_NETLIST) EQUIV_FILES=$(ALIGN_SRC)/rtl/files.f \
	  EQUIV_STAGES=$(ALIGN_FRESH_DIR)/hints EQUIV_DIR=$(ALIGN_DIR)/equiv_fresh EQUIV_EXTRA='clock_gates: as_enables' \
	  -o $(ALIGN_FRESH_NETLIST)

align-equiv-names:
	test -f $(ALIGN_SYNTH_NETLIST) && test -f $(ALIGN_USED) || { echo "no sign-off netlist: run make align-synth"; exit 1; }
	mkdir -p $(align_chain_dir)
	$(call align_rename,$(ALIGN_SYNTH_NETLIST),$(align_chain_dir)/signoff.v)
	$(call align_rename,$(align_final_dir)/$(DESIGN_NAME).v,$(align_chain_dir)/routed.v)
	$(call align_rename,$(spare_final_dir)/$(DESIGN_NAME).v,$(align_chain_dir)/release_1_4.v)
	for file in signoff routed release_1_4; do \
	  test $$(grep -cE '^ *[A-Za-z0-9_]+ +lms_(enable|freeze_n|bypass_n)_q\$$_DFF_P_ *[(]' $(align_chain_dir)/$$file.v) -eq 3 || \
	    { echo "align-equiv: $$file.v does not hold the three renamed registers"; exit 1; }; \
	done

align-equiv-chain: $(ALIGN_FRESH_NETLIST) align-equiv-names
	$(call align_netlist_job,$(ALIGN_FRESH_NETLIST),$(align_chain_dir)/signoff.v,$(align_chain_dir)/fresh_signoff,)
	cd $$(realpath $(align_chain_dir)/fresh_signoff) && $(EQUIV_RUN) job.yaml

align-equiv-layout: align-equiv-names
	$(call align_netlist_job,$(align_chain_dir)/signoff.v,$(align_chain_dir)/routed.v,$(align_chain_dir)/signoff_routed,)
	cd $$(realpath $(align_chain_dir)/signoff_routed) && $(EQUIV_RUN) job.yaml

align-equiv-bad: align-equiv-names
	$(call align_netlist_job,$(align_chain_dir)/signoff.v,$(align_chain_dir)/release_1_4.v,$(align_chain_dir)/bad,)
	$(call expect_failure,(cd $$(realpath $(align_chain_dir)/bad) && $(EQUIV_RUN) job.yaml),\
	  $(align_chain_dir)/bad.txt,Verdict: NOT-EQUIVALENT)
	grep -q 'suspect: _47668_ ' $(align_chain_dir)/bad.txt || { echo "the OR4 of the change was not named"; exit 1; }
