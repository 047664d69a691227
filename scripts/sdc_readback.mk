# Hand-off SDC read back on the final layout, included by the top Makefile

# Every input defaults to release 1.0 and can be pointed at another layout.
# The targets read what is there and never start the layout or the views.
READBACK_FINAL    ?= $(BUILD)/final
READBACK_HANDOFF  ?= $(BUILD)/handoff
READBACK_SIGNOFF  ?= $(BUILD)/signoff_full
READBACK_DIR      ?= $(BUILD)/sdc_readback
READBACK_MODES    ?= func shift
READBACK_CORNERS  ?= SS TT FF
READBACK_MACROS   ?= $(macro_views)
READBACK_THREADS  ?= 4

# tolerances (ps)
# The hand-off SPEF is the flow's extraction, and sign-off extracts again
# with its own via resistances. The difference grows with the path: 1.2 %
# of release 1.0's worst 660 ps path, 2.6 % of the ECO's 1.67 ns read-back
# path, so the hand-off side is allowed 3 % of the path's arrival on top of
# the control's 4 ps. The control session reads sign-off's own SPEF, which
# leaves only the timer build and the reference registers of the port
# delays.
READBACK_SETUP_TOLERANCE   ?= 4
READBACK_HOLD_TOLERANCE    ?= 4
READBACK_EXTRACTION_PERCENT ?= 3
READBACK_CONTROL_TOLERANCE ?= 4

readback_inputs = $(addprefix $(READBACK_FINAL)/,$(DESIGN_NAME).v $(DESIGN_NAME).def final.spef) \
  $(READBACK_SIGNOFF)/report.json $(READBACK_MACROS) \
  $(foreach mode,$(READBACK_MODES),$(READBACK_HANDOFF)/$(DESIGN_NAME)_$(mode).sdc \
    $(foreach corner,$(READBACK_CORNERS),$(addprefix $(READBACK_SIGNOFF)/timing/$(mode)/$(corner)/,\
      setup.rpt hold.rpt sta.tsv effective.sdc))) \
  $(foreach corner,$(READBACK_CORNERS),$(READBACK_SIGNOFF)/parasitics/$(corner).spef)

.PHONY: sdc-readback sdc-readback-bad

# One session for each mode, corner and SPEF, one after the other. The
# control session times the same SDC on sign-off's SPEF of that corner.
sdc-readback:
	@for input in $(readback_inputs); do \
	  test -f $$input || { echo "sdc-readback: no input $$input"; exit 1; }; done
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	for mode in $(READBACK_MODES); do for corner in $(READBACK_CORNERS); do \
	  for side in handoff control; do \
	    spef=$(READBACK_FINAL)/final.spef; \
	    test $$side = control && spef=$(READBACK_SIGNOFF)/parasitics/$$corner.spef; \
	    run=$(READBACK_DIR)/$${mode}_$${corner}_$$side; \
	    READBACK_SDC=$(READBACK_HANDOFF)/$(DESIGN_NAME)_$$mode.sdc READBACK_SPEF=$$spef READBACK_OUT=$$run.tsv \
	    SYNTH_NETLIST=$(READBACK_FINAL)/$(DESIGN_NAME).v LIB_FILES="$${LIB_FILES//_SS_/_$${corner}_}" \
	    MACRO_LIB_FILES='$(READBACK_MACROS)' \
	      $(PNR_RUN_AT) $(READBACK_THREADS) scripts/sdc_readback.tcl > $$run.log 2>&1 || \
	      { tail -20 $$run.log; echo "sdc-readback: session $$run failed"; exit 1; }; \
	  done; \
	done; done
	python3 scripts/sdc_readback.py --folder $(READBACK_DIR) --final $(READBACK_FINAL) --handoff $(READBACK_HANDOFF) \
	  --signoff $(READBACK_SIGNOFF) --design $(DESIGN_NAME) $(addprefix --mode ,$(READBACK_MODES)) \
	  $(addprefix --corner ,$(READBACK_CORNERS)) --setup-tolerance $(READBACK_SETUP_TOLERANCE) \
	  --hold-tolerance $(READBACK_HOLD_TOLERANCE) --control-tolerance $(READBACK_CONTROL_TOLERANCE) \
	  --extraction-percent $(READBACK_EXTRACTION_PERCENT) \
	  --warning '$(PNR_WARNING)' | tee $(READBACK_DIR)/report.txt; exit $${PIPESTATUS[0]}

# The functional SDC with clk_adc_x at 1.2 GHz and without the false path
# from the reset ports to the register data pins, at SS. Both must be
# reported.
readback_bad_dir = $(READBACK_DIR)_bad

sdc-readback-bad:
	@test -f $(READBACK_HANDOFF)/$(DESIGN_NAME)_func.sdc || \
	  { echo "sdc-readback-bad: no input $(READBACK_HANDOFF)/$(DESIGN_NAME)_func.sdc"; exit 1; }
	rm -rf $(readback_bad_dir) && mkdir -p $(readback_bad_dir)/handoff
	sed -f tests/cases/sdc_readback_bad.sed $(READBACK_HANDOFF)/$(DESIGN_NAME)_func.sdc \
	  > $(readback_bad_dir)/handoff/$(DESIGN_NAME)_func.sdc
	! cmp -s $(READBACK_HANDOFF)/$(DESIGN_NAME)_func.sdc $(readback_bad_dir)/handoff/$(DESIGN_NAME)_func.sdc
	$(call expect_failure,$(MAKE) --no-print-directory sdc-readback READBACK_HANDOFF=$(readback_bad_dir)/handoff \
	  READBACK_MODES=func READBACK_CORNERS=SS READBACK_DIR=$(readback_bad_dir)/run,\
	  $(readback_bad_dir)/report.txt,^func +SS +setup +clk_adc_x .*FAIL)
	grep -Eq '^func +SS +setup +asynchronous .*FAIL' $(readback_bad_dir)/report.txt || \
	  { echo "the dropped false path was not reported"; exit 1; }
