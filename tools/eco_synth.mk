# Synthesis of the functional ECO's patched RTL, with release 1.0's script,
# settings and constraints (included by eco/eco.mk).

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/bagan_jc.v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $$(cat $(ECO_SRC)/rtl/files.f) $(SYNTH_SDC) constraints/bagan_jc_flow.sdc \
	     constraints/bagan_jc_common.sdc; \
	   echo 'TOP=$(TOP) PARAMETERS=$(SYNTH_PARAMETERS) EFFORT=$(SYNTH_EFFORT)'; } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	gatesyn tools/synth.tcl top $(TOP) files $(ECO_SRC)/rtl/files.f sdc $(SYNTH_SDC) \
	  out $@ reports $(ECO_SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  parameters '$(SYNTH_PARAMETERS)' 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)
