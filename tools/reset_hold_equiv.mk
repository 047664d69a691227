# Equivalence of the routed netlists of release 1.7 and bagan_jc_lr 1.2
# (included by flow/long_reach_reset_hold.mk, once both folders are named;
# need_hints is tools/crossing_equiv.mk's)

# The proofs read the hints of the synthesis that the layout started from,
# so they never start synthesis. A proof that runs out of its budget ends
# with no answer and fails, and the time-out stops one that hangs past it.
RH_EQUIV_THREADS   ?= 4
RH_EQUIV_WALL_S    ?= 3600
RH_EQUIV_TIMEOUT_S ?= 4200
rh_equiv_run        = timeout $(RH_EQUIV_TIMEOUT_S) eqcheck --config

# routed netlists by default; the synthesis netlists can stand in, for
# example RH_EQUIV_NETLIST=build/reset_hold/synth/bagan_jc.v
RH_EQUIV_NETLIST ?= $(RH_DIR)/final/$(TOP).v
RH_EQUIV_DIR     ?= $(RH_DIR)/equiv
LRH_EQUIV_NETLIST      ?= $(LRH_DIR)/final/$(LR_TOP).v
LRH_EQUIV_DIR          ?= $(LRH_DIR)/equiv


rh_equiv = $(MAKE) --no-print-directory equiv EQUIV_FILES=$(RH_SRC)/rtl/files.f \
                 EQUIV_STAGES=$(RH_SYNTH_DIR)/hints EQUIV_EXTRA='clock_gates: as_enables' \
                 EQUIV_THREADS=$(RH_EQUIV_THREADS) EQUIV_WALL_S=$(RH_EQUIV_WALL_S) \
                 EQUIV_RUN='$(rh_equiv_run)' -o $(RH_SYNTH_NETLIST)
lrh_equiv      = $(MAKE) --no-print-directory equiv TOP=$(LR_TOP) SYNTH_LIBS='$(LR_SYNTH_LIBS)' \
                 EQUIV_FILES=$(LRH_SRC)/rtl/files.f EQUIV_STAGES=$(LRH_SYNTH_DIR)/hints \
                 EQUIV_EXTRA='clock_gates: as_enables' \
                 EQUIV_THREADS=$(RH_EQUIV_THREADS) EQUIV_WALL_S=$(RH_EQUIV_WALL_S) \
                 EQUIV_RUN='$(rh_equiv_run)' -o $(LRH_SYNTH_NETLIST)

# Each netlist, spares and scan in, against its patched RTL, and once with
# the core read register's bit 0 loading a constant, which must fail at
# s_axi_rdata[0].
.PHONY: reset-hold-equiv reset-hold-equiv-bad lr-reset-hold-equiv lr-reset-hold-equiv-bad
reset-hold-equiv: $(RH_SRC)/rtl/files.f
	@$(call need_hints,$(RH_SYNTH_DIR)/hints,reset-hold-synth)
	$(rh_equiv) EQUIV_NETLIST=$(RH_EQUIV_NETLIST) EQUIV_DIR=$(RH_EQUIV_DIR)

reset-hold-equiv-bad: $(RH_SRC)/rtl/files.f
	@$(call need_hints,$(RH_SYNTH_DIR)/hints,reset-hold-synth)
	rm -rf $(RH_EQUIV_DIR)_bad && mkdir -p $(RH_EQUIV_DIR)_bad
	sed -f tests/cases/crossing_equiv_bad.sed $(RH_EQUIV_NETLIST) > $(RH_EQUIV_DIR)_bad/$(TOP).v
	test $$(diff $(RH_EQUIV_NETLIST) $(RH_EQUIV_DIR)_bad/$(TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(rh_equiv) EQUIV_NETLIST=$(RH_EQUIV_DIR)_bad/$(TOP).v \
	  EQUIV_DIR=$(RH_EQUIV_DIR)_bad/run,$(RH_EQUIV_DIR)_bad/report.txt,Verdict: NOT-EQUIVALENT)
	grep -q 'Found difference for PO: s_axi_rdata\[0\] ' $(RH_EQUIV_DIR)_bad/report.txt || \
	  { echo "the difference was not found at s_axi_rdata[0]"; exit 1; }

lr-reset-hold-equiv: $(LRH_SRC)/rtl/files.f
	@$(call need_hints,$(LRH_SYNTH_DIR)/hints,lr-reset-hold-synth)
	$(lrh_equiv) EQUIV_NETLIST=$(LRH_EQUIV_NETLIST) EQUIV_DIR=$(LRH_EQUIV_DIR)

lr-reset-hold-equiv-bad: $(LRH_SRC)/rtl/files.f
	@$(call need_hints,$(LRH_SYNTH_DIR)/hints,lr-reset-hold-synth)
	rm -rf $(LRH_EQUIV_DIR)_bad && mkdir -p $(LRH_EQUIV_DIR)_bad
	sed -f tests/cases/crossing_equiv_bad.sed $(LRH_EQUIV_NETLIST) > $(LRH_EQUIV_DIR)_bad/$(LR_TOP).v
	test $$(diff $(LRH_EQUIV_NETLIST) $(LRH_EQUIV_DIR)_bad/$(LR_TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(lrh_equiv) EQUIV_NETLIST=$(LRH_EQUIV_DIR)_bad/$(LR_TOP).v \
	  EQUIV_DIR=$(LRH_EQUIV_DIR)_bad/run,$(LRH_EQUIV_DIR)_bad/report.txt,Verdict: NOT-EQUIVALENT)
	grep -q 'Found difference for PO: s_axi_rdata\[0\] ' $(LRH_EQUIV_DIR)_bad/report.txt || \
	  { echo "the difference was not found at s_axi_rdata[0]"; exit 1; }
