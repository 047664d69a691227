# Tool commands of the build, included by the top Makefile

SHELL        := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP          ?= bagan_jc

# synthesis
SYNTH_THREADS    ?= 6
SYNTH_EFFORT     ?= medium
SYNTH_PARAMETERS ?=
SYNTH_DIR        := build/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/bagan_jc.v
SYNTH_SDC        := constraints/bagan_jc_func.sdc
SYNTH_INPUTS      = tools/synth.tcl rtl/files.f $(RTL_FILES) $(SYNTH_SDC) constraints/bagan_jc_flow.sdc \
                   constraints/bagan_jc_common.sdc
RTL_FILES        := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' rtl/files.f)

# Libraries as synthesis reads them: the slow corner in three thresholds,
# macros last.
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The netlist is rebuilt when the content of an input or a setting changes.
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo 'TOP=$(TOP) PARAMETERS=$(SYNTH_PARAMETERS) EFFORT=$(SYNTH_EFFORT)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	gatesyn tools/synth.tcl top $(TOP) files rtl/files.f sdc $(SYNTH_SDC) \
	  out $@ reports $(SYNTH_DIR) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) \
	  parameters '$(SYNTH_PARAMETERS)' 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The clock-lane path alone, with the worst path into each CORDIC stage.
PHASE_DIR := $(SYNTH_DIR)/phase

.PHONY: synth-phase
synth-phase:
	mkdir -p $(PHASE_DIR)
	gatesyn tools/synth.tcl top jc_phase files rtl/files.f sdc constraints/jc_phase.sdc \
	  out $(PHASE_DIR)/jc_phase.v reports $(PHASE_DIR) threads $(SYNTH_THREADS) \
	  effort $(SYNTH_EFFORT) after tools/phase_stages.tcl 2>&1 | tee $(PHASE_DIR)/synth.log; exit $${PIPESTATUS[0]}

# place and route
PNR_THREADS ?= 8
PNR_RUN_AT   = laypnr -exit -no_init -no_splash -threads
PNR_RUN      = $(PNR_RUN_AT) $(PNR_THREADS)

# simulation
SIM_THREADS ?= 2
SIM_RUN      = poppy sim --threads $(SIM_THREADS)

# equivalence
# The check runs in the real folder behind build/, with its inputs one
# folder below. The scan outputs are taken off both designs, and scan
# enable is held low.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_FILES   ?= rtl/files.f
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= build/equiv
EQUIV_THREADS ?= 6
EQUIV_WALL_S  ?= 3600
EQUIV_EXTRA   ?=
EQUIV_RUN      = eqcheck --config

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_FILES) tools/equiv.yaml.in tools/drop_outputs.py
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v -f $(EQUIV_FILES)
	python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@EXTRA@|$(EQUIV_EXTRA)|' \
	  -e "s|@LIBS@|$$(printf "'%s', " $(SYNTH_LIBS) | sed 's/, $$//')|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml

FORCE:

# ---------------------------------------------------------------------------
# Own checks (scripts/checks.mk)

# A stitched netlist is simulated with the PDK's cell models without their
# timing, so every register starts unknown. $(1) is a file list, $(2) the top.
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify -f $(1) --top $(2)

# RTL in four states; $(3) holds the bench's plusargs.
SIM_RTL_RUN     = $(SIM_RUN) -f $(1) --top $(2) $(3)

# how the router starts a warning line
PNR_WARNING     = ^\[WARNING
