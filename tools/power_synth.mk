# Clock-gated synthesis of release 1.1's RTL for release 1.2 (included by
# flow/power.mk). The script and libraries are release 1.0's. The gates'
# test enables are tied low here and moved to scan_en in layout.

POWER_SYNTH_DIR     := $(POWER_DIR)/synth
POWER_SYNTH_NETLIST := $(POWER_SYNTH_DIR)/$(TOP).v
POWER_SYNTH_SDC     := constraints/gated_synth.sdc
POWER_CLOCK_GATE    ?= ICGx2_ASAP7_75t_L
POWER_CLOCK_GATE_BITS ?= 8

$(POWER_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(ECO_SRC)/rtl/files.f) $(POWER_SYNTH_SDC) constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(TOP) EFFORT=$(SYNTH_EFFORT) GATE=$(POWER_CLOCK_GATE) BITS=$(POWER_CLOCK_GATE_BITS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(POWER_SYNTH_NETLIST): $(POWER_SYNTH_DIR)/inputs.sha
	rm -rf $(POWER_SYNTH_DIR)/hints
	gatesyn tools/synth.tcl top $(TOP) files $(ECO_SRC)/rtl/files.f sdc $(POWER_SYNTH_SDC) \
	  out $@ reports $(POWER_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  clock_gate $(POWER_CLOCK_GATE) clock_gate_bits $(POWER_CLOCK_GATE_BITS) \
	  hints $(POWER_SYNTH_DIR)/hints 2>&1 | tee $(POWER_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	grep -q 'SEQ-011.* [1-9][0-9]* clock gates' $(POWER_SYNTH_DIR)/synth.log || \
	  { echo "power-synth: synthesis put in no clock gate"; exit 1; }

.PHONY: power-synth
power-synth: $(POWER_SYNTH_NETLIST)

# The gated netlist against the patched RTL, with the hints of its own
# synthesis, and once with a gate held open, which must fail.
.PHONY: power-equiv power-equiv-bad
power-equiv: $(POWER_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(POWER_SYNTH_NETLIST) EQUIV_FILES=$(ECO_SRC)/rtl/files.f \
	  EQUIV_STAGES=$(POWER_SYNTH_DIR)/hints EQUIV_DIR=$(POWER_DIR)/equiv EQUIV_EXTRA='clock_gates: as_enables' \
	  -o $(POWER_SYNTH_NETLIST)

power-equiv-bad: $(POWER_SYNTH_NETLIST)
	mkdir -p $(POWER_DIR)/equiv_bad
	sed -f tests/cases/power_equiv_bad.sed $(POWER_SYNTH_NETLIST) > $(POWER_DIR)/equiv_bad/$(TOP).v
	test $$(diff $(POWER_SYNTH_NETLIST) $(POWER_DIR)/equiv_bad/$(TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(POWER_DIR)/equiv_bad/$(TOP).v \
	  EQUIV_FILES=$(ECO_SRC)/rtl/files.f EQUIV_STAGES=$(POWER_SYNTH_DIR)/hints EQUIV_DIR=$(POWER_DIR)/equiv_bad/run \
	  EQUIV_EXTRA='clock_gates: as_enables' -o $(POWER_SYNTH_NETLIST),$(POWER_DIR)/equiv_bad/report.txt,NOT-EQUIVALENT)
