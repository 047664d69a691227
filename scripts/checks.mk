# Own checks of what sign-off does not measure, included by the top Makefile

CHECK_DIR     := $(BUILD)/checks
CHECK_THREADS ?= 3

# Inputs default to the latest stage that has been built.
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN_NAME).v $(BUILD)/eco/eco.v \
                   $(BUILD)/route/routed.v $(BUILD)/cts/cts.v) $(BUILD)/place/placed.v)
CHECK_DB      ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN_NAME).odb $(BUILD)/eco/eco.odb \
                   $(BUILD)/route/routed.odb $(BUILD)/cts/cts.odb) $(BUILD)/place/placed.odb)
CHECK_SPEF    ?= $(firstword $(wildcard $(basename $(CHECK_DB)).spef $(dir $(CHECK_DB))final.spef))
PLACE_DB      ?= $(BUILD)/place/placed.odb

# Spares that a metal-only change puts to use, one instance name first on
# each line of the file. The scan and spare checks name them.
SPARE_USED    ?=

CHECKS = check-scan-shift check-reset-x check-gray check-clock-tree check-cells check-place
CHECKS_BAD = $(addsuffix -bad,$(CHECKS))

.PHONY: checks checks-bad $(CHECKS) $(CHECKS_BAD) check-spares check-spares-bad

checks checks-bad:
	@passed=0; failed=0; \
	for check in $(if $(filter checks,$@),$(CHECKS),$(CHECKS_BAD)); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The checks get their own thread count without changing the flow's, whose
# stages would otherwise be rebuilt as prerequisites at that count.
CHECK_RUN = $(PNR_RUN_AT) $(CHECK_THREADS)
$(CHECKS) $(CHECKS_BAD): SIM_THREADS = $(CHECK_THREADS)

# Each check must fail on its planted fault, with the fault named in its
# report. The bad targets pass when that happens.
expect_failure = ! $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  test $$status -eq 0 || { echo "the check passed on a bad input"; exit 1; }; \
  grep -Eq '$(3)' $(2) || { echo "the planted fault was not reported"; exit 1; }

# scan shift through every chain of the stitched netlist
scan_dir     = $(CHECK_DIR)/scan

# macro models and the top of the layout under check
check_macro_models = $(foreach cell,$(EB_CELL) $(DB_CELL),models/$(cell).v)
check_top_define   = $(if $(filter-out bagan_jc,$(DESIGN_NAME)),+define+DUT_TOP=$(DESIGN_NAME))
scan_models  = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v

check-scan-shift:
	test -f $(CHECK_NETLIST) || { echo "no netlist $(CHECK_NETLIST)"; exit 1; }
	rm -rf $(scan_dir) && mkdir -p $(scan_dir)
	python3 scripts/scan_chains.py prepare --netlist $(CHECK_NETLIST) --chains "$(SCAN_CHAINS)" \
	  --spare-prefix "$(SPARE_PREFIX)" $(if $(SPARE_USED),--spare-used $(SPARE_USED)) --models $(scan_models) --out $(scan_dir)
	printf '%s\n' $(scan_models) $(scan_dir)/cells_vt.v $(check_macro_models) $(check_top_define) \
	  $(CHECK_NETLIST) $(scan_dir)/scan_chains_pkg.sv scripts/scan_shift_tb.sv > $(scan_dir)/sim.f
	$(call SIM_NETLIST_RUN,$(scan_dir)/sim.f,scan_shift_tb) > $(scan_dir)/sim.log 2>&1 || \
	  { tail -20 $(scan_dir)/sim.log; exit 1; }
	python3 scripts/scan_chains.py report --out $(scan_dir) --log $(scan_dir)/sim.log

check-scan-shift-bad:
	mkdir -p $(CHECK_DIR)/bad
	test -f $(CHECK_NETLIST) || { echo "no netlist $(CHECK_NETLIST)"; exit 1; }
	sed -f tests/cases/scan_shift_bad.sed $(CHECK_NETLIST) > $(CHECK_DIR)/bad/scan_shift.v
	! cmp -s $(CHECK_NETLIST) $(CHECK_DIR)/bad/scan_shift.v
	$(call expect_failure,$(MAKE) --no-print-directory check-scan-shift CHECK_NETLIST=$(CHECK_DIR)/bad/scan_shift.v \
	  scan_dir=$(CHECK_DIR)/bad/scan,$(CHECK_DIR)/bad/scan_shift.txt,^ +5 clk_adc_x .*FAIL)

# four-state RTL simulation after reset
reset_x_dir  = $(CHECK_DIR)/reset_x
reset_x_rtl  = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' rtl/files.f)
RESET_X_SEED ?= 1

check-reset-x:
	mkdir -p $(reset_x_dir)
	printf '%s\n' $(check_macro_models) $(check_top_define) $(reset_x_rtl) \
	  scripts/reset_x_tb.sv > $(reset_x_dir)/sim.f
	$(call SIM_RTL_RUN,$(reset_x_dir)/sim.f,reset_x_tb,+seed=$(RESET_X_SEED)) 2>&1 | tee $(reset_x_dir)/sim.log; \
	  test $${PIPESTATUS[0]} -eq 0
	grep -q '^reset X check passed' $(reset_x_dir)/sim.log

# The fault goes into the jc_regs.sv of the file list in use, which is the
# patched copy for the releases after 1.0.
reset_x_regs = $(filter jc_regs.sv %/jc_regs.sv,$(reset_x_rtl))

check-reset-x-bad:
	test $(words $(reset_x_regs)) -eq 1 || { echo "no single jc_regs.sv in the file list: $(reset_x_regs)"; exit 1; }
	mkdir -p $(CHECK_DIR)/bad/reset_x
	sed -f tests/cases/reset_x_bad.sed $(reset_x_regs) > $(CHECK_DIR)/bad/reset_x/jc_regs.sv
	! cmp -s $(reset_x_regs) $(CHECK_DIR)/bad/reset_x/jc_regs.sv
	echo "planted fault in a copy of $(reset_x_regs)"
	$(call expect_failure,$(MAKE) --no-print-directory check-reset-x reset_x_dir=$(CHECK_DIR)/bad/reset_x \
	  reset_x_rtl="$(patsubst $(reset_x_regs),$(CHECK_DIR)/bad/reset_x/jc_regs.sv,$(reset_x_rtl))",$(CHECK_DIR)/bad/reset_x.txt,s_axi_bvalid +[0-9]+ +[1-9])

# Timing checks run once per corner, each in a session of its own. The
# slow libraries of the flow are swapped for the fast ones at FF.
# $(call at_corners,SCRIPT,DATABASE,FOLDER)
define at_corners
test -f $(2) || { echo "no database $(2)"; exit 1; }
mkdir -p $(3)
status=0; for corner in SS FF; do \
  LIB_FILES="$${LIB_FILES//_SS_/_$${corner}_}" CHECK_CORNER=$$corner CHECK_SPEF=$(CHECK_SPEF) \
  STAGE_INPUT=$(2) STAGE_DIR=$(3) $(CHECK_RUN) $(1) 2>&1 | tee $(3)/$$corner.log; \
  test $${PIPESTATUS[0]} -eq 0 || status=1; \
done; exit $$status
endef

# The bad layouts are made from the checked one by an edit script.
# $(call edited,EDIT,DATABASE,NAME)
define edited
test -f $(2) || { echo "no database $(2)"; exit 1; }
mkdir -p $(CHECK_DIR)/bad
STAGE_INPUT=$(2) STAGE_DIR=$(CHECK_DIR)/bad STAGE_NAME=$(3) $(CHECK_RUN) $(1) > $(CHECK_DIR)/bad/$(3).log 2>&1 || \
  { tail -5 $(CHECK_DIR)/bad/$(3).log; exit 1; }
endef

# Gray pointer buses
check-gray:
	$(call at_corners,scripts/check_gray.tcl,$(CHECK_DB),$(CHECK_DIR)/gray)

check-gray-bad:
	$(call edited,tests/cases/gray_bad.tcl,$(CHECK_DB),gray)
	$(call expect_failure,$(MAKE) --no-print-directory check-gray CHECK_DB=$(CHECK_DIR)/bad/gray.odb CHECK_SPEF= \
	  CHECK_DIR=$(CHECK_DIR)/bad,$(CHECK_DIR)/bad/gray.txt,^wptr_xi .*FAIL)

# clock skew and insertion delay
check-clock-tree:
	$(call at_corners,scripts/check_clock_tree.tcl,$(CHECK_DB),$(CHECK_DIR)/clock_tree)

check-clock-tree-bad:
	$(call edited,tests/cases/clock_tree_bad.tcl,$(CHECK_DB),clock_tree)
	$(call expect_failure,$(MAKE) --no-print-directory check-clock-tree CHECK_DB=$(CHECK_DIR)/bad/clock_tree.odb \
	  CHECK_SPEF= CHECK_DIR=$(CHECK_DIR)/bad,$(CHECK_DIR)/bad/clock_tree.txt,^clk_core .*FAIL .skew)

# threshold mix and utilization
check-cells:
	test -f $(CHECK_DB) || { echo "no database $(CHECK_DB)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	STAGE_INPUT=$(CHECK_DB) $(CHECK_RUN) scripts/check_cells.tcl 2>&1 | tee $(CHECK_DIR)/cells.log; \
	  test $${PIPESTATUS[0]} -eq 0

check-cells-bad:
	$(call edited,tests/cases/cells_bad.tcl,$(CHECK_DB),cells)
	grep 'swapped to SLVT' $(CHECK_DIR)/bad/cells.log
	$(call expect_failure,$(MAKE) --no-print-directory check-cells CHECK_DB=$(CHECK_DIR)/bad/cells.odb \
	  CHECK_DIR=$(CHECK_DIR)/bad/cells,$(CHECK_DIR)/bad/cells.txt,^SLVT share .*FAIL)

# placement gate of the flow
check-place: $(PLACE_DB)
	mkdir -p $(CHECK_DIR)/place
	STAGE_INPUT=$(PLACE_DB) STAGE_DIR=$(CHECK_DIR)/place CHECK_TOOL_WARNING='$(PNR_WARNING)' \
	  $(CHECK_RUN) scripts/check_place.tcl 2>&1 | tee $(CHECK_DIR)/place/place.log; test $${PIPESTATUS[0]} -eq 0

check-place-bad: $(PLACE_DB)
	$(call edited,tests/cases/place_bad.tcl,$(PLACE_DB),place)
	$(call expect_failure,$(MAKE) --no-print-directory check-place PLACE_DB=$(CHECK_DIR)/bad/place.odb \
	  SDC_FILE=tests/cases/place_bad.sdc CHECK_DIR=$(CHECK_DIR)/bad,$(CHECK_DIR)/bad/place.txt,^sdc .*FAIL)
	for group in sdc endpoints placement macros supply; do \
	  grep -q "^$$group .*FAIL" $(CHECK_DIR)/bad/place.txt || { echo "fault in $$group was not caught"; exit 1; }; \
	done

# Spare cell groups, on layouts that have them (release 1.4 on). The faults
# are planted in the session itself, after the database is read.
SPARE_MAX_DISTANCE ?= 25
spares_dir = $(CHECK_DIR)/spares

# Used spares must keep the cell and place they have in release 1.4.
SPARE_REFERENCE_DEF ?= $(SPARE_DIR)/final/$(DESIGN_NAME).def

check-spares:
	test -f $(CHECK_DB) || { echo "no database $(CHECK_DB)"; exit 1; }
	mkdir -p $(spares_dir)
	STAGE_INPUT=$(CHECK_DB) STAGE_DIR=$(spares_dir) SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) \
	  SPARE_USED=$(SPARE_USED) SPARE_REFERENCE_DEF=$(SPARE_REFERENCE_DEF) \
	  SPARE_CHECK_FAULT=$(SPARE_CHECK_FAULT) $(CHECK_RUN) scripts/check_spares.tcl 2>&1 | tee $(spares_dir)/spares.log; \
	  test $${PIPESTATUS[0]} -eq 0

# $(call spare_fault,NAME,EXPECTED[,USED]) runs the check with
# tests/cases/spares_bad_NAME.tcl planted and the used list USED, which is
# none unless given. A block with no reference layout (SPARE_REFERENCE_DEF
# empty) compares the planted used spares with the checked layout's own DEF.
spare_fault_reference = $(or $(SPARE_REFERENCE_DEF),$(basename $(CHECK_DB)).def)
spare_fault = $(call expect_failure,$(MAKE) --no-print-directory check-spares SPARE_USED=$(3) \
  SPARE_REFERENCE_DEF=$(spare_fault_reference) SPARE_CHECK_FAULT=tests/cases/spares_bad_$(1).tcl \
  spares_dir=$(CHECK_DIR)/bad/spares_$(1),$(CHECK_DIR)/bad/spares_$(1).txt,$(2))

check-spares-bad:
	mkdir -p $(CHECK_DIR)/bad
	$(call spare_fault,group,^FAIL group $(SPARE_PREFIX)g2_1 missing)
	$(call spare_fault,input,^FAIL input $(SPARE_PREFIX)g5_2_NAND2x1_6/B floating)
	$(call spare_fault,clock,^FAIL clock $(SPARE_PREFIX)g3_1_DFFHQNx1_22/CLK floating)
	$(call spare_fault,output,^FAIL output $(SPARE_PREFIX)g4_1_INVx2_2/Y drives .*which has other pins)
	$(call spare_fault,scan,^FAIL scan $(SPARE_PREFIX)g6_2_DFFHQNx1_23/D is on scan net)
	$(call spare_fault,kept,^FAIL kept $(SPARE_PREFIX)g1_2_XOR2x1_16 is not dont_touch)
	grep -q '^FAIL kept $(SPARE_PREFIX)g6_0_tielo_1_net is not dont_touch' $(CHECK_DIR)/bad/spares_kept.txt || \
	  { echo "the tie net's dont_touch was not reported"; exit 1; }
	$(call spare_fault,spacing,^FAIL spacing XOR2x1_ASAP7_75t_R worst .* cells over $(SPARE_MAX_DISTANCE) um)
	$(call spare_fault,used,^FAIL used $(SPARE_PREFIX)g5_1_DFFHQNx1_22 moved)
	grep -q '^FAIL used $(SPARE_PREFIX)g8_0_INVx2_0 is not an instance' $(CHECK_DIR)/bad/spares_used.txt || \
	  { echo "the unknown used spare was not reported"; exit 1; }
	$(call spare_fault,used_floating,^FAIL used $(SPARE_PREFIX)g1_1_BUFx2_4/A floating .no net.,$(SPARE_USED))
	grep -q '^FAIL used $(SPARE_PREFIX)g1_1_BUFx2_5/A floating on .*which has no driver' $(CHECK_DIR)/bad/spares_used_floating.txt || \
	  { echo "the undriven input net was not reported"; exit 1; }
	$(call spare_fault,used_unloaded,^FAIL used $(SPARE_PREFIX)g1_1_BUFx2_4/Y unloaded .no net.,$(SPARE_USED))
	grep -q '^FAIL used $(SPARE_PREFIX)g1_1_BUFx2_5/Y unloaded on .*which has no load and no port' $(CHECK_DIR)/bad/spares_used_unloaded.txt || \
	  { echo "the unloaded output net was not reported"; exit 1; }
