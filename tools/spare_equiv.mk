# Equivalence of release 1.4's routed netlist (included by flow/spare.mk)

# The routed netlist, spares and scan in, against the patched RTL, and once
# with the write-data gate held open, which must fail.
.PHONY: spare-equiv spare-equiv-bad
spare-equiv: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(spare_final_dir)/$(DESIGN_NAME).v EQUIV_FILES=$(ECO_SRC)/rtl/files.f \
	  EQUIV_STAGES=$(FAST_SYNTH_DIR)/hints EQUIV_DIR=$(SPARE_DIR)/equiv EQUIV_EXTRA='clock_gates: as_enables' \
	  -o $(FAST_SYNTH_NETLIST)

spare-equiv-bad: $(FAST_SYNTH_NETLIST)
	mkdir -p $(SPARE_DIR)/equiv_bad
	sed -f tests/cases/spare_equiv_bad.sed $(spare_final_dir)/$(DESIGN_NAME).v > $(SPARE_DIR)/equiv_bad/$(TOP).v
	test $$(diff $(spare_final_dir)/$(DESIGN_NAME).v $(SPARE_DIR)/equiv_bad/$(TOP).v | grep -c '^>') -eq 1
	$(call expect_failure,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SPARE_DIR)/equiv_bad/$(TOP).v \
	  EQUIV_FILES=$(ECO_SRC)/rtl/files.f EQUIV_STAGES=$(FAST_SYNTH_DIR)/hints EQUIV_DIR=$(SPARE_DIR)/equiv_bad/run \
	  EQUIV_EXTRA='clock_gates: as_enables' -o $(FAST_SYNTH_NETLIST),$(SPARE_DIR)/equiv_bad/report.txt,NOT-EQUIVALENT)
