# Hand-off views, included by the top Makefile

# Hand-off views of the final layout. Each Liberty view is written in a
# session that holds its own corner alone, because with several corners
# loaded every view gets the slow clock-to-output. ASAP7 has one set of
# extraction rules, so the final SPEF serves every corner.
handoff_dir     = $(BUILD)/handoff
handoff_corners = SS FF TT
handoff_views   = $(addprefix $(handoff_dir)/$(DESIGN_NAME),.gds .lef .v .spef _func.sdc _shift.sdc \
                    $(foreach corner,$(handoff_corners),_$(corner).lib))
handoff_inputs  = $(final_dir)/$(DESIGN_NAME).gds flow/setup.tcl flow/handoff.tcl
handoff_run     = STAGE_INPUT=$(final_dir)/$(DESIGN_NAME).odb HANDOFF_SPEF=$(final_dir)/final.spef \
                  $(PNR_RUN) flow/handoff.tcl

view_libs_SS = $(LIB_FILES) $(MACRO_LIB_FILES)
view_libs_FF = $(subst _SS_,_FF_,$(LIB_FILES)) $(MACRO_LIB_FILES)
view_libs_TT = $(subst _SS_,_TT_,$(LIB_FILES)) $(MACRO_LIB_FILES)

handoff: $(handoff_views)

$(handoff_dir)/$(DESIGN_NAME).gds: $(final_dir)/$(DESIGN_NAME).gds
	mkdir -p $(@D) && cp $< $@

$(handoff_dir)/$(DESIGN_NAME).v: $(final_dir)/$(DESIGN_NAME).gds
	mkdir -p $(@D) && cp $(final_dir)/$(DESIGN_NAME).v $@

$(handoff_dir)/$(DESIGN_NAME).spef: $(final_dir)/$(DESIGN_NAME).gds
	mkdir -p $(@D) && cp $(final_dir)/final.spef $@

$(handoff_dir)/$(DESIGN_NAME).lef: $(handoff_inputs)
	mkdir -p $(@D)
	HANDOFF_VIEW=lef HANDOFF_FILE=$@ LIB_FILES= MACRO_LIB_FILES= \
	  $(handoff_run) 2>&1 | tee $(handoff_dir)/lef.log; exit $${PIPESTATUS[0]}

$(handoff_dir)/$(DESIGN_NAME)_%.lib: $(handoff_inputs) constraints/bagan_jc_views.sdc $(sdc_files)
	mkdir -p $(@D)
	HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_FILE=$@ SDC_FILE=constraints/bagan_jc_views.sdc \
	  LIB_FILES='$(view_libs_$*)' MACRO_LIB_FILES= \
	  $(handoff_run) 2>&1 | tee $(handoff_dir)/lib_$*.log; exit $${PIPESTATUS[0]}

$(handoff_dir)/$(DESIGN_NAME)_%.sdc: $(handoff_inputs) $(sdc_files)
	mkdir -p $(@D)
	HANDOFF_VIEW=sdc HANDOFF_FILE=$@ SDC_FILE=constraints/bagan_jc_$*.sdc \
	  $(handoff_run) 2>&1 | tee $(handoff_dir)/sdc_$*.log; exit $${PIPESTATUS[0]}

