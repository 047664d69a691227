# Figures of the integration notes, included by the top Makefile

INTEGRATION_DIR     := $(BUILD)/integration
INTEGRATION_THREADS ?= 2
INTEGRATION_DB      ?= $(BUILD)/final/$(DESIGN_NAME).odb
INTEGRATION_DEF     ?= $(BUILD)/final/$(DESIGN_NAME).def
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
INTEGRATION_SPEF    ?= $(BUILD)/final/final.spef
INTEGRATION_NETLIST ?= $(BUILD)/final/$(DESIGN_NAME).v
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff_full/report.json

# A layout that is kept only as a DEF, such as a sign-off run's copy, is read
# back into a database and netlist of its own first.
INTEGRATION_FROM_DEF ?=
ifneq ($(INTEGRATION_FROM_DEF),)
INTEGRATION_DB      := $(INTEGRATION_DIR)/layout/$(DESIGN_NAME).odb
INTEGRATION_NETLIST := $(INTEGRATION_DIR)/layout/$(DESIGN_NAME).v
INTEGRATION_DEF     := $(INTEGRATION_FROM_DEF)
endif

# The hand-off views are rewritten before release, so the hold table takes
# whichever fast view is named here. Holds are read at INTEGRATION_SLEW on
# the data and the clock pin (ps).
INTEGRATION_LIB     ?= $(BUILD)/handoff/$(DESIGN_NAME)_FF.lib
INTEGRATION_SLEW    ?= 20

# The tables are committed beside the notes, which include them.
INTEGRATION_DOC     := doc/integration

integration_corners = SS TT FF
integration_tables  = $(addprefix $(INTEGRATION_DIR)/,clocks.rst clock_pair.rst holds.rst chains.rst supply.rst delay.rst)

.PHONY: integration-figures

# The stages are never rebuilt from here: every input must already exist.
integration-figures:
ifneq ($(INTEGRATION_FROM_DEF),)
	test -f $(INTEGRATION_FROM_DEF) || { echo "missing $(INTEGRATION_FROM_DEF)"; exit 1; }
	mkdir -p $(dir $(INTEGRATION_DB))
	INTEGRATION_FROM_DEF=$(INTEGRATION_FROM_DEF) INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_NETLIST=$(INTEGRATION_NETLIST) \
	  $(PNR_RUN_AT) $(INTEGRATION_THREADS) scripts/integration_layout.tcl > $(dir $(INTEGRATION_DB))layout.log 2>&1 || \
	  { tail -20 $(dir $(INTEGRATION_DB))layout.log; exit 1; }
endif
	@for file in $(INTEGRATION_DB) $(INTEGRATION_DEF) $(INTEGRATION_SPEF) $(INTEGRATION_NETLIST) \
	  $(INTEGRATION_LIB) $(INTEGRATION_SIGNOFF); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	mkdir -p $(INTEGRATION_DIR)
	for corner in $(integration_corners); do \
	  LIB_FILES="$${LIB_FILES//_SS_/_$${corner}_}" SDC_FILE=$(FUNC_SDC) \
	  STAGE_INPUT=$(INTEGRATION_DB) INTEGRATION_SPEF=$(INTEGRATION_SPEF) INTEGRATION_CORNER=$$corner \
	  INTEGRATION_OUT=$(INTEGRATION_DIR)/clocks_$$corner.tsv \
	  $(PNR_RUN_AT) $(INTEGRATION_THREADS) scripts/integration_figures.tcl > $(INTEGRATION_DIR)/clocks_$$corner.log 2>&1 || \
	  { tail -20 $(INTEGRATION_DIR)/clocks_$$corner.log; exit 1; }; \
	done
	python3 scripts/integration_tables.py --out $(INTEGRATION_DIR) \
	  --clocks $(foreach corner,$(integration_corners),$(INTEGRATION_DIR)/clocks_$(corner).tsv) \
	  --liberty $(INTEGRATION_LIB) --slew $(INTEGRATION_SLEW) \
	  --netlist $(INTEGRATION_NETLIST) --chains "$(SCAN_CHAINS)" \
	  --signoff $(INTEGRATION_SIGNOFF) --def $(INTEGRATION_DEF) --bump-pitch $(BUMP_PITCH) --bump-pad $(BUMP_PAD)
	python3 scripts/delay_sweep.py --out $(INTEGRATION_DIR)/delay.rst
	mkdir -p $(INTEGRATION_DOC)
	for table in $(basename $(notdir $(integration_tables))); do \
	  cp $(INTEGRATION_DIR)/$$table.rst $(INTEGRATION_DOC)/$$table.inc; \
	done
	@cat $(integration_tables)

# Release 1.6 and bagan_jc_lr 1.1, from their final layouts, hand-off views
# and whole sign-off runs
.PHONY: crossing-integration-figures lr-crossing-integration-figures
crossing-integration-figures:
	$(crossing_views) integration-figures INTEGRATION_DOC=doc/integration/crossing \
	  INTEGRATION_DB=$(crossing_final_dir)/$(DESIGN_NAME).odb INTEGRATION_DEF=$(crossing_final_dir)/$(DESIGN_NAME).def \
	  INTEGRATION_SPEF=$(crossing_final_dir)/final.spef INTEGRATION_NETLIST=$(crossing_final_dir)/$(DESIGN_NAME).v \
	  INTEGRATION_SIGNOFF=$(CROSSING_DIR)/signoff_full/report.json

lr-crossing-integration-figures:
	$(lrc_views) integration-figures INTEGRATION_DOC=doc/integration/long_reach_crossing \
	  INTEGRATION_DB=$(lrc_final_dir)/$(LR_TOP).odb INTEGRATION_DEF=$(lrc_final_dir)/$(LR_TOP).def \
	  INTEGRATION_SPEF=$(lrc_final_dir)/final.spef INTEGRATION_NETLIST=$(lrc_final_dir)/$(LR_TOP).v \
	  INTEGRATION_SIGNOFF=$(LRC_DIR)/signoff_full/report.json

# Release 1.7 and bagan_jc_lr 1.2
.PHONY: reset-hold-integration-figures lr-reset-hold-integration-figures
reset-hold-integration-figures:
	$(rh_views) integration-figures INTEGRATION_DOC=doc/integration/reset_hold \
	  INTEGRATION_DB=$(rh_final_dir)/$(DESIGN_NAME).odb INTEGRATION_DEF=$(rh_final_dir)/$(DESIGN_NAME).def \
	  INTEGRATION_SPEF=$(rh_final_dir)/final.spef INTEGRATION_NETLIST=$(rh_final_dir)/$(DESIGN_NAME).v \
	  INTEGRATION_SIGNOFF=$(RH_DIR)/signoff_full/report.json

lr-reset-hold-integration-figures:
	$(lrh_views) integration-figures INTEGRATION_DOC=doc/integration/long_reach_reset_hold \
	  INTEGRATION_DB=$(lrh_final_dir)/$(LR_TOP).odb INTEGRATION_DEF=$(lrh_final_dir)/$(LR_TOP).def \
	  INTEGRATION_SPEF=$(lrh_final_dir)/final.spef INTEGRATION_NETLIST=$(lrh_final_dir)/$(LR_TOP).v \
	  INTEGRATION_SIGNOFF=$(LRH_DIR)/signoff_full/report.json
