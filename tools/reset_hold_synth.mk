# Clock-gated synthesis of release 1.7 and bagan_jc_lr 1.2 at the 1.2 GHz
# periods, with release 1.3's script, constraints and clock gates (included
# by flow/long_reach_reset_hold.mk, once both folders are named)

# release 1.7
$(RH_SYNTH_DIR)/inputs.sha: $(RH_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(RH_SRC)/rtl/files.f) $(FAST_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS)'; } \
	  | sha256sum > $@.$$$$.new; \
	  if cmp -s $@ $@.$$$$.new; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RH_SYNTH_NETLIST): $(RH_SYNTH_DIR)/inputs.sha
	rm -rf $(RH_SYNTH_DIR)/hints
	gatesyn tools/synth.tcl top $(TOP) files $(RH_SRC)/rtl/files.f sdc $(FAST_SYNTH_SDC) \
	  out $@ reports $(RH_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  hints $(RH_SYNTH_DIR)/hints 2>&1 | tee $(RH_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	grep -q 'SEQ-011.* [1-9][0-9]* clock gates' $(RH_SYNTH_DIR)/synth.log || \
	  { echo "reset-hold-synth: synthesis put in no clock gate"; exit 1; }

# bagan_jc_lr 1.2, with the 128x64 delay buffers
$(LRH_SYNTH_DIR)/inputs.sha: $(LRH_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(LRH_SRC)/rtl/files.f) $(FAST_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(LR_TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS) MACROS=$(LR_SYNTH_MACROS)'; } \
	  | sha256sum > $@.$$$$.new; \
	  if cmp -s $@ $@.$$$$.new; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(LRH_SYNTH_NETLIST): $(LRH_SYNTH_DIR)/inputs.sha
	rm -rf $(LRH_SYNTH_DIR)/hints
	gatesyn tools/synth.tcl top $(LR_TOP) files $(LRH_SRC)/rtl/files.f sdc $(FAST_SYNTH_SDC) \
	  out $@ reports $(LRH_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  macros '$(LR_SYNTH_MACROS)' hints $(LRH_SYNTH_DIR)/hints 2>&1 | tee $(LRH_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	grep -q 'SEQ-011.* [1-9][0-9]* clock gates' $(LRH_SYNTH_DIR)/synth.log || \
	  { echo "lr-reset-hold-synth: synthesis put in no clock gate"; exit 1; }

.PHONY: reset-hold-synth lr-reset-hold-synth
reset-hold-synth: $(RH_SYNTH_NETLIST)
lr-reset-hold-synth: $(LRH_SYNTH_NETLIST)
