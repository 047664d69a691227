# Equivalence of release 1.5's routed netlist (included by flow/align.mk)

# The routed netlist, spares and scan in, against release 1.5's patched RTL.
# Release 1.4's routed netlist against the same RTL is the bad input, and
# must come out NOT-EQUIVALENT.
.PHONY: align-equiv align-equiv-bad
align-equiv: $(FAST_SYNTH_NETLIST) $(ALIGN_SRC)/rtl/files.f
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(align_final_dir)/$(DESIGN_NAME).v EQUIV_FILES=$(ALIGN_SRC)/rtl/files.f \
	  EQUIV_STAGES=$(FAST_SYNTH_DIR)/hints EQUIV_DIR=$(ALIGN_DIR)/equiv EQUIV_EXTRA='clock_gates: as_enables' \
	  -o $(FAST_SYNTH_NETLIST)

align-equiv-bad: $(FAST_SYNTH_NETLIST) $(ALIGN_SRC)/rtl/files.f
	mkdir -p $(ALIGN_DIR)/equiv_bad
	$(call expect_failure,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(spare_final_dir)/$(DESIGN_NAME).v \
	  EQUIV_FILES=$(ALIGN_SRC)/rtl/files.f EQUIV_STAGES=$(FAST_SYNTH_DIR)/hints EQUIV_DIR=$(ALIGN_DIR)/equiv_bad/run \
	  EQUIV_EXTRA='clock_gates: as_enables' -o $(FAST_SYNTH_NETLIST),$(ALIGN_DIR)/equiv_bad/report.txt,NOT-EQUIVALENT)
