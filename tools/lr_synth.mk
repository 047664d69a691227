# Clock-gated synthesis of bagan_jc_lr at the 1.2 GHz periods, with release
# 1.3's script, libraries and clock gates (included by flow/long_reach.mk)

LR_SYNTH_DIR     := $(LR_DIR)/synth
LR_SYNTH_NETLIST := $(LR_SYNTH_DIR)/$(LR_TOP).v
LR_SYNTH_MACROS  := fakeregfile_32x46 fakeregfile_128x64

$(LR_SYNTH_DIR)/inputs.sha: $(LR_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(LR_SRC)/rtl/files.f) $(FAST_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(LR_TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS) MACROS=$(LR_SYNTH_MACROS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(LR_SYNTH_NETLIST): $(LR_SYNTH_DIR)/inputs.sha
	rm -rf $(LR_SYNTH_DIR)/hints
	gatesyn tools/synth.tcl top $(LR_TOP) files $(LR_SRC)/rtl/files.f sdc $(FAST_SYNTH_SDC) \
	  out $@ reports $(LR_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  macros '$(LR_SYNTH_MACROS)' hints $(LR_SYNTH_DIR)/hints 2>&1 | tee $(LR_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	grep -q 'SEQ-011.* [1-9][0-9]* clock gates' $(LR_SYNTH_DIR)/synth.log || \
	  { echo "lr-synth: synthesis put in no clock gate"; exit 1; }

.PHONY: lr-synth
lr-synth: $(LR_SYNTH_NETLIST)
