# Clock-gated synthesis of release 1.6 and bagan_jc_lr 1.1 at the 1.2 GHz
# periods, with release 1.3's script, constraints and clock gates (included
# by flow/long_reach_crossing.mk, once both folders are named)

# release 1.6
$(CROSSING_SYNTH_DIR)/inputs.sha: $(CROSSING_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(CROSSING_SRC)/rtl/files.f) $(FAST_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(CROSSING_SYNTH_NETLIST): $(CROSSING_SYNTH_DIR)/inputs.sha
	rm -rf $(CROSSING_SYNTH_DIR)/hints
	gatesyn tools/synth.tcl top $(TOP) files $(CROSSING_SRC)/rtl/files.f sdc $(FAST_SYNTH_SDC) \
	  out $@ reports $(CROSSING_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  hints $(CROSSING_SYNTH_DIR)/hints 2>&1 | tee $(CROSSING_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	grep -q 'SEQ-011.* [1-9][0-9]* clock gates' $(CROSSING_SYNTH_DIR)/synth.log || \
	  { echo "crossing-synth: synthesis put in no clock gate"; exit 1; }

# bagan_jc_lr 1.1, with the 128x64 delay buffers
$(LRC_SYNTH_DIR)/inputs.sha: $(LRC_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(LRC_SRC)/rtl/files.f) $(FAST_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(LR_TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS) MACROS=$(LR_SYNTH_MACROS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(LRC_SYNTH_NETLIST): $(LRC_SYNTH_DIR)/inputs.sha
	rm -rf $(LRC_SYNTH_DIR)/hints
	gatesyn tools/synth.tcl top $(LR_TOP) files $(LRC_SRC)/rtl/files.f sdc $(FAST_SYNTH_SDC) \
	  out $@ reports $(LRC_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  macros '$(LR_SYNTH_MACROS)' hints $(LRC_SYNTH_DIR)/hints 2>&1 | tee $(LRC_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	grep -q 'SEQ-011.* [1-9][0-9]* clock gates' $(LRC_SYNTH_DIR)/synth.log || \
	  { echo "lr-crossing-synth: synthesis put in no clock gate"; exit 1; }

.PHONY: crossing-synth lr-crossing-synth
crossing-synth: $(CROSSING_SYNTH_NETLIST)
lr-crossing-synth: $(LRC_SYNTH_NETLIST)
