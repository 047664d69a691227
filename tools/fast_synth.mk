# Clock-gated synthesis of release 1.1's RTL at the 1.2 GHz periods, for
# release 1.3 (included by flow/fast.mk). Script, libraries and clock gates
# are release 1.2's.

FAST_SYNTH_DIR     := $(FAST_DIR)/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_SYNTH_SDC     := constraints/fast_gated_synth.sdc

$(FAST_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(ECO_SRC)/rtl/files.f) $(FAST_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(FAST_SYNTH_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha
	rm -rf $(FAST_SYNTH_DIR)/hints
	gatesyn tools/synth.tcl top $(TOP) files $(ECO_SRC)/rtl/files.f sdc $(FAST_SYNTH_SDC) \
	  out $@ reports $(FAST_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  hints $(FAST_SYNTH_DIR)/hints 2>&1 | tee $(FAST_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	grep -q 'SEQ-011.* [1-9][0-9]* clock gates' $(FAST_SYNTH_DIR)/synth.log || \
	  { echo "fast-synth: synthesis put in no clock gate"; exit 1; }

.PHONY: fast-synth fast-equiv fast-equiv-bad
fast-synth: $(FAST_SYNTH_NETLIST)

# The 1.2 GHz netlist against the patched RTL, and once with the write-data
# gate held open, which must fail.
fast-equiv: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FAST_SYNTH_NETLIST) EQUIV_FILES=$(ECO_SRC)/rtl/files.f \
	  EQUIV_STAGES=$(FAST_SYNTH_DIR)/hints EQUIV_DIR=$(FAST_DIR)/equiv EQUIV_EXTRA='clock_gates: as_enables' \
	  -o $(FAST_SYNTH_NETLIST)

fast-equiv-bad: $(FAST_SYNTH_NETLIST)
	mkdir -p $(FAST_DIR)/equiv_bad
	sed -f tests/cases/power_equiv_bad.sed $(FAST_SYNTH_NETLIST) > $(FAST_DIR)/equiv_bad/$(TOP).v
	test $$(diff $(FAST_SYNTH_NETLIST) $(FAST_DIR)/equiv_bad/$(TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FAST_DIR)/equiv_bad/$(TOP).v \
	  EQUIV_FILES=$(ECO_SRC)/rtl/files.f EQUIV_STAGES=$(FAST_SYNTH_DIR)/hints EQUIV_DIR=$(FAST_DIR)/equiv_bad/run \
	  EQUIV_EXTRA='clock_gates: as_enables' -o $(FAST_SYNTH_NETLIST),$(FAST_DIR)/equiv_bad/report.txt,NOT-EQUIVALENT)
