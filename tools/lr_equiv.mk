# Equivalence of bagan_jc_lr's routed netlist (included by flow/long_reach.mk)

LR_SYNTH_LIBS = $(filter-out %/fakeregfile_64x64.lib,$(SYNTH_LIBS)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
lr_equiv = $(MAKE) --no-print-directory equiv TOP=$(LR_TOP) SYNTH_LIBS='$(LR_SYNTH_LIBS)' \
           EQUIV_FILES=$(LR_SRC)/rtl/files.f EQUIV_STAGES=$(LR_SYNTH_DIR)/hints \
           EQUIV_EXTRA='clock_gates: as_enables' -o $(LR_SYNTH_NETLIST)

# The routed netlist, spares and scan in, against the patched RTL, and once
# with the write-data gate held open, which must fail.
.PHONY: lr-equiv lr-equiv-bad
lr-equiv: $(LR_SYNTH_NETLIST)
	$(lr_equiv) EQUIV_NETLIST=$(lr_final_dir)/$(LR_TOP).v EQUIV_DIR=$(LR_DIR)/equiv

lr-equiv-bad: $(LR_SYNTH_NETLIST)
	mkdir -p $(LR_DIR)/equiv_bad
	sed -f tests/cases/lr_equiv_bad.sed $(lr_final_dir)/$(LR_TOP).v > $(LR_DIR)/equiv_bad/$(LR_TOP).v
	test $$(diff $(lr_final_dir)/$(LR_TOP).v $(LR_DIR)/equiv_bad/$(LR_TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(lr_equiv) EQUIV_NETLIST=$(LR_DIR)/equiv_bad/$(LR_TOP).v EQUIV_DIR=$(LR_DIR)/equiv_bad/run,$(LR_DIR)/equiv_bad/report.txt,NOT-EQUIVALENT)
