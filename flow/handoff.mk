# Hand-off views, included by the top Makefile

# Hand-off views of the final layout. Each Liberty view is written in a
# session that holds its own corner alone, because with several corners
# loaded every view gets the slow clock-to-output. ASAP7 has one set of
# extraction rules, so the final SPEF serves every corner.
handoff_final   = $(final_dir)
handoff_dir     = $(BUILD)/handoff
handoff_corners = SS FF TT
handoff_libs    = $(foreach corner,$(handoff_corners),$(handoff_dir)/$(DESIGN_NAME)_$(corner).lib)
handoff_views   = $(addprefix $(handoff_dir)/$(DESIGN_NAME),.gds .lef .v .spef _func.sdc _shift.sdc) $(handoff_libs)
handoff_inputs  = $(handoff_final)/$(DESIGN_NAME).gds flow/setup.tcl flow/handoff.tcl

# The views take their own thread count, because the flow's is one of the
# layout stages' settings.
HANDOFF_THREADS ?= 4
handoff_run     = STAGE_INPUT=$(handoff_final)/$(DESIGN_NAME).odb HANDOFF_SPEF=$(handoff_final)/final.spef \
                  $(PNR_RUN_AT) $(HANDOFF_THREADS) flow/handoff.tcl

view_libs_SS = $(LIB_FILES) $(MACRO_LIB_FILES)
view_libs_FF = $(subst _SS_,_FF_,$(LIB_FILES)) $(MACRO_LIB_FILES)
view_libs_TT = $(subst _SS_,_TT_,$(LIB_FILES)) $(MACRO_LIB_FILES)

# M9 holds only the supply straps, 1.6 um wide. The kit asks 1.0 um of
# spacing to metal that wide over a run of 1.8 um or more, so the blockage
# keeps that far from each strap.
HANDOFF_SUPPLY_LAYER     = M9
HANDOFF_SUPPLY_CLEARANCE = 1.0

.PHONY: handoff check-abstract check-abstract-bad compare-views compare-views-bad view-holds

handoff: $(handoff_views)

$(handoff_dir)/$(DESIGN_NAME).gds: $(handoff_final)/$(DESIGN_NAME).gds
	mkdir -p $(@D) && cp $< $@

$(handoff_dir)/$(DESIGN_NAME).v: $(handoff_final)/$(DESIGN_NAME).gds
	mkdir -p $(@D) && cp $(handoff_final)/$(DESIGN_NAME).v $@

$(handoff_dir)/$(DESIGN_NAME).spef: $(handoff_final)/$(DESIGN_NAME).gds
	mkdir -p $(@D) && cp $(handoff_final)/final.spef $@

$(handoff_dir)/$(DESIGN_NAME).lef: $(handoff_inputs) scripts/open_supply_pins.py
	mkdir -p $(@D)
	HANDOFF_VIEW=lef HANDOFF_FILE=$@.written LIB_FILES= MACRO_LIB_FILES= \
	  $(handoff_run) 2>&1 | tee $(handoff_dir)/lef.log; exit $${PIPESTATUS[0]}
	python3 scripts/open_supply_pins.py $@.written $@ --layer $(HANDOFF_SUPPLY_LAYER) \
	  --clearance $(HANDOFF_SUPPLY_CLEARANCE) | tee -a $(handoff_dir)/lef.log; exit $${PIPESTATUS[0]}
	rm $@.written

$(handoff_dir)/$(DESIGN_NAME)_%.lib: $(handoff_inputs) $(VIEWS_SDC) $(sdc_files)
	mkdir -p $(@D)
	HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_FILE=$@ SDC_FILE=$(VIEWS_SDC) \
	  LIB_FILES='$(view_libs_$*)' MACRO_LIB_FILES= \
	  $(handoff_run) 2>&1 | tee $(handoff_dir)/lib_$*.log; exit $${PIPESTATUS[0]}

mode_sdc_func  = $(FUNC_SDC)
mode_sdc_shift = constraints/bagan_jc_shift.sdc

$(handoff_dir)/$(DESIGN_NAME)_%.sdc: $(handoff_inputs) $(sdc_files) $(FUNC_SDC)
	mkdir -p $(@D)
	HANDOFF_VIEW=sdc HANDOFF_FILE=$@ SDC_FILE=$(mode_sdc_$*) \
	  $(handoff_run) 2>&1 | tee $(handoff_dir)/sdc_$*.log; exit $${PIPESTATUS[0]}

# Checks of the views. They read what build/handoff holds and never start
# the layout, so a missing view fails them.
handoff_check_dir = $(BUILD)/handoff_check
need_views = for view in $(1); do test -f $$view || { echo "no view $$view"; exit 1; }; done

# abstract and Liberty pins, in an empty top with its own supply straps and
# one route to each edge
abstract_dir  = $(handoff_check_dir)/abstract
ABSTRACT_LEF ?= $(handoff_dir)/$(DESIGN_NAME).lef
ABSTRACT_LIBS ?= $(handoff_libs)

check-abstract:
	$(call need_views,$(ABSTRACT_LEF) $(ABSTRACT_LIBS))
	mkdir -p $(abstract_dir)
	ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_LIBS='$(ABSTRACT_LIBS)' ABSTRACT_DIR=$(abstract_dir) \
	  $(PNR_RUN_AT) $(HANDOFF_THREADS) scripts/check_abstract.tcl 2>&1 | tee $(abstract_dir)/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# One input written as an output, and the M9 blockage over the supply
# straps again. Both must be reported.
check-abstract-bad:
	$(call need_views,$(handoff_dir)/$(DESIGN_NAME).lef)
	mkdir -p $(handoff_check_dir)/bad
	sed -f tests/cases/abstract_bad.sed $(handoff_dir)/$(DESIGN_NAME).lef > $(handoff_check_dir)/bad/$(DESIGN_NAME).lef
	! cmp -s $(handoff_dir)/$(DESIGN_NAME).lef $(handoff_check_dir)/bad/$(DESIGN_NAME).lef
	$(call expect_failure,$(MAKE) --no-print-directory check-abstract \
	  ABSTRACT_LEF=$(handoff_check_dir)/bad/$(DESIGN_NAME).lef abstract_dir=$(handoff_check_dir)/bad/abstract,\
	  $(handoff_check_dir)/bad/abstract.txt,^supply +FAIL)
	grep -q 'rx_xi_valid is output in the LEF, input in the Liberty' $(handoff_check_dir)/bad/abstract.txt || \
	  { echo "the flipped pin was not reported"; exit 1; }

# Liberty views against the routed netlist and SPEF, at SS and FF, with
# 20 ps on every input and 4 fF on every output.
compare_dir     = $(handoff_check_dir)/compare
compare_corners = SS FF
COMPARE_VIEWS  ?= $(addprefix $(handoff_dir)/$(DESIGN_NAME)_,$(addsuffix .lib,$(compare_corners)))
COMPARE_SLEW    = 20
COMPARE_LOAD    = 4
COMPARE_TOLERANCE = 1.0

compare-views:
	$(call need_views,$(handoff_final)/$(DESIGN_NAME).odb $(handoff_final)/final.spef $(COMPARE_VIEWS))
	mkdir -p $(compare_dir)
	for view in $(COMPARE_VIEWS); do \
	  corner=$$(basename $$view .lib); corner=$${corner##*_}; \
	  for side in flat view; do \
	    COMPARE_SIDE=$$side COMPARE_CORNER=$$corner COMPARE_DIR=$(compare_dir) COMPARE_VIEW=$$view \
	    COMPARE_SLEW=$(COMPARE_SLEW) COMPARE_LOAD=$(COMPARE_LOAD) COMPARE_SPEF=$(handoff_final)/final.spef \
	    STAGE_INPUT=$(handoff_final)/$(DESIGN_NAME).odb SDC_FILE=$(VIEWS_SDC) \
	    LIB_FILES="$$(echo '$(LIB_FILES)' | sed "s/_SS_/_$${corner}_/g")" \
	      $(PNR_RUN_AT) $(HANDOFF_THREADS) scripts/compare_views.tcl > $(compare_dir)/$${side}_$$corner.log 2>&1 || \
	      { tail -20 $(compare_dir)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/compare_views.py --folder $(compare_dir) --tolerance $(COMPARE_TOLERANCE) \
	  $(foreach view,$(COMPARE_VIEWS),--corner $(lastword $(subst _, ,$(basename $(notdir $(view)))))) \
	  | tee $(compare_dir)/report.txt; exit $${PIPESTATUS[0]}

# The fast view with one hold arc of rx_xi_data[0] raised by 10 ps.
compare-views-bad:
	$(call need_views,$(handoff_dir)/$(DESIGN_NAME)_FF.lib)
	mkdir -p $(handoff_check_dir)/bad
	sed -f tests/cases/compare_views_bad.sed $(handoff_dir)/$(DESIGN_NAME)_FF.lib \
	  > $(handoff_check_dir)/bad/$(DESIGN_NAME)_FF.lib
	! cmp -s $(handoff_dir)/$(DESIGN_NAME)_FF.lib $(handoff_check_dir)/bad/$(DESIGN_NAME)_FF.lib
	$(call expect_failure,$(MAKE) --no-print-directory compare-views \
	  COMPARE_VIEWS=$(handoff_check_dir)/bad/$(DESIGN_NAME)_FF.lib compare_dir=$(handoff_check_dir)/bad/compare,\
	  $(handoff_check_dir)/bad/compare.txt,^rx_xi_data\[0\] +clk_adc_x +FF +hold .*FAIL)

# Hold requirement of each input group as the fast view states it, at the
# comparison's slew and without clock uncertainty.
view-holds:
	$(call need_views,$(handoff_dir)/$(DESIGN_NAME)_FF.lib)
	mkdir -p $(handoff_check_dir)
	python3 scripts/view_holds.py $(handoff_dir)/$(DESIGN_NAME)_FF.lib --slew $(COMPARE_SLEW) \
	  | tee $(handoff_check_dir)/holds_FF.txt; exit $${PIPESTATUS[0]}
