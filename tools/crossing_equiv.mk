# Equivalence of the routed netlists of release 1.6 and bagan_jc_lr 1.1
# (included by flow/long_reach_crossing.mk, once both folders are named)

# The proofs read the hints of the synthesis that the layout started from,
# so they never start synthesis. A proof that runs out of its budget ends
# with no answer and fails, and the time-out stops one that hangs past it.
CROSSING_EQUIV_THREADS   ?= 4
CROSSING_EQUIV_WALL_S    ?= 3600
CROSSING_EQUIV_TIMEOUT_S ?= 4200
crossing_equiv_run        = timeout $(CROSSING_EQUIV_TIMEOUT_S) eqcheck --config

# routed netlists by default; the synthesis netlists can stand in, for
# example CROSSING_EQUIV_NETLIST=build/crossing/synth/bagan_jc.v
CROSSING_EQUIV_NETLIST ?= $(CROSSING_DIR)/final/$(TOP).v
CROSSING_EQUIV_DIR     ?= $(CROSSING_DIR)/equiv
LRC_EQUIV_NETLIST      ?= $(LRC_DIR)/final/$(LR_TOP).v
LRC_EQUIV_DIR          ?= $(LRC_DIR)/equiv

need_hints = test -d $(1) || { echo "no synthesis hints in $(1): run make $(2)"; exit 1; }

crossing_equiv = $(MAKE) --no-print-directory equiv EQUIV_FILES=$(CROSSING_SRC)/rtl/files.f \
                 EQUIV_STAGES=$(CROSSING_SYNTH_DIR)/hints EQUIV_EXTRA='clock_gates: as_enables' \
                 EQUIV_THREADS=$(CROSSING_EQUIV_THREADS) EQUIV_WALL_S=$(CROSSING_EQUIV_WALL_S) \
                 EQUIV_RUN='$(crossing_equiv_run)' -o $(CROSSING_SYNTH_NETLIST)
lrc_equiv      = $(MAKE) --no-print-directory equiv TOP=$(LR_TOP) SYNTH_LIBS='$(LR_SYNTH_LIBS)' \
                 EQUIV_FILES=$(LRC_SRC)/rtl/files.f EQUIV_STAGES=$(LRC_SYNTH_DIR)/hints \
                 EQUIV_EXTRA='clock_gates: as_enables' \
                 EQUIV_THREADS=$(CROSSING_EQUIV_THREADS) EQUIV_WALL_S=$(CROSSING_EQUIV_WALL_S) \
                 EQUIV_RUN='$(crossing_equiv_run)' -o $(LRC_SYNTH_NETLIST)

# Each netlist, spares and scan in, against its patched RTL, and once with
# the core read register's bit 0 loading a constant, which must fail at
# s_axi_rdata[0].
.PHONY: crossing-equiv crossing-equiv-bad lr-crossing-equiv lr-crossing-equiv-bad
crossing-equiv: $(CROSSING_SRC)/rtl/files.f
	@$(call need_hints,$(CROSSING_SYNTH_DIR)/hints,crossing-synth)
	$(crossing_equiv) EQUIV_NETLIST=$(CROSSING_EQUIV_NETLIST) EQUIV_DIR=$(CROSSING_EQUIV_DIR)

crossing-equiv-bad: $(CROSSING_SRC)/rtl/files.f
	@$(call need_hints,$(CROSSING_SYNTH_DIR)/hints,crossing-synth)
	rm -rf $(CROSSING_EQUIV_DIR)_bad && mkdir -p $(CROSSING_EQUIV_DIR)_bad
	sed -f tests/cases/crossing_equiv_bad.sed $(CROSSING_EQUIV_NETLIST) > $(CROSSING_EQUIV_DIR)_bad/$(TOP).v
	test $$(diff $(CROSSING_EQUIV_NETLIST) $(CROSSING_EQUIV_DIR)_bad/$(TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(crossing_equiv) EQUIV_NETLIST=$(CROSSING_EQUIV_DIR)_bad/$(TOP).v \
	  EQUIV_DIR=$(CROSSING_EQUIV_DIR)_bad/run,$(CROSSING_EQUIV_DIR)_bad/report.txt,Verdict: NOT-EQUIVALENT)
	grep -q 'Found difference for PO: s_axi_rdata\[0\] ' $(CROSSING_EQUIV_DIR)_bad/report.txt || \
	  { echo "the difference was not found at s_axi_rdata[0]"; exit 1; }

lr-crossing-equiv: $(LRC_SRC)/rtl/files.f
	@$(call need_hints,$(LRC_SYNTH_DIR)/hints,lr-crossing-synth)
	$(lrc_equiv) EQUIV_NETLIST=$(LRC_EQUIV_NETLIST) EQUIV_DIR=$(LRC_EQUIV_DIR)

lr-crossing-equiv-bad: $(LRC_SRC)/rtl/files.f
	@$(call need_hints,$(LRC_SYNTH_DIR)/hints,lr-crossing-synth)
	rm -rf $(LRC_EQUIV_DIR)_bad && mkdir -p $(LRC_EQUIV_DIR)_bad
	sed -f tests/cases/crossing_equiv_bad.sed $(LRC_EQUIV_NETLIST) > $(LRC_EQUIV_DIR)_bad/$(LR_TOP).v
	test $$(diff $(LRC_EQUIV_NETLIST) $(LRC_EQUIV_DIR)_bad/$(LR_TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(lrc_equiv) EQUIV_NETLIST=$(LRC_EQUIV_DIR)_bad/$(LR_TOP).v \
	  EQUIV_DIR=$(LRC_EQUIV_DIR)_bad/run,$(LRC_EQUIV_DIR)_bad/report.txt,Verdict: NOT-EQUIVALENT)
	grep -q 'Found difference for PO: s_axi_rdata\[0\] ' $(LRC_EQUIV_DIR)_bad/report.txt || \
	  { echo "the difference was not found at s_axi_rdata[0]"; exit 1; }
