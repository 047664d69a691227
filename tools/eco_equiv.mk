# Equivalence of the ECO's patched netlist, netlist against netlist
# (included by the top Makefile after eco/eco.mk)

# The patched netlist is proved against the fresh synthesis of the patched
# RTL, which eco-equiv proves against that RTL, so the two proofs chain. Both
# netlists keep the RTL's register names, so the registers are paired by
# name and only the logic between them is compared.
ECO_CHAIN_DIR     := $(ECO_DIR)/equiv_chain
ECO_CHAIN_THREADS ?= 4
ECO_CHAIN_WALL_S  ?= 1800

# $(call eco_chain_job,GOLDEN,CANDIDATE,DIR)
define eco_chain_job
rm -rf $(3) && mkdir -p $(3)/in
python3 tools/drop_outputs.py $(1) $(3)/in/golden.v scan_out
python3 tools/drop_outputs.py $(2) $(3)/in/net.v scan_out
{ echo "input_paths: ['in/golden.v', 'in/net.v']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(SYNTH_LIBS) | sed 's/, $$//')]"; \
  echo "registers: paired"; \
  echo "mode: strict"; \
  echo "clock: [clk_core, clk_cfg, clk_adc_x, clk_adc_y, clk_adc_c]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "threads: $(ECO_CHAIN_THREADS)"; \
  echo "budget_wall_s: $(ECO_CHAIN_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(3)/job.yaml
endef

.PHONY: eco-equiv-chain eco-equiv-chain-bad
eco-equiv-chain: $(ECO_SIGNOFF_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call eco_chain_job,$(ECO_SYNTH_NETLIST),$(ECO_SIGNOFF_NETLIST),$(ECO_CHAIN_DIR)/run)
	cd $$(realpath $(ECO_CHAIN_DIR)/run) && $(EQUIV_RUN) job.yaml

# The patched netlist with xi's sign register on a constant must fail. It
# writes each instance on one line, where the range of the sed script would
# run on into xq's sign register, so the first expression keeps the script
# to xi's line and exactly one line may change.
eco-equiv-chain-bad: $(ECO_SIGNOFF_NETLIST) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_CHAIN_DIR)/bad
	sed -e '/u_tmf_xi\.sign_transport\$$_DFF_P_ /!b' -f tests/cases/eco_equiv_bad.sed \
	  $(ECO_SIGNOFF_NETLIST) > $(ECO_CHAIN_DIR)/bad/$(DESIGN_NAME).v
	test $$(diff $(ECO_SIGNOFF_NETLIST) $(ECO_CHAIN_DIR)/bad/$(DESIGN_NAME).v | grep -c '^>') -eq 1
	$(call eco_chain_job,$(ECO_SYNTH_NETLIST),$(ECO_CHAIN_DIR)/bad/$(DESIGN_NAME).v,$(ECO_CHAIN_DIR)/bad/run)
	$(call expect_failure,(cd $$(realpath $(ECO_CHAIN_DIR)/bad/run) && $(EQUIV_RUN) job.yaml),\
	  $(ECO_CHAIN_DIR)/bad/report.txt,u_tmf_xi.sign_transport)
