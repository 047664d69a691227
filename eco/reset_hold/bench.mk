# Reference model and bench of release 1.7, on the patched copy in $(RH_SRC),
# with the run lists and tasks of eco/crossing/bench.mk

.PHONY: reset-hold-model reset-hold-bench-test reset-hold-bench reset-hold-bench-bad

RH_BENCH_DIR := $(RH_DIR)/bench
RH_FULL_DIR  := $(RH_DIR)/bench_full
RH_NEW_TESTS := reset_cfg_hold delay_step

# Sign-off's bench takes twelve runs at most, so it runs the new tests ahead of
# an earlier one in one simulation (+before). That run is made here too.
comma := ,
RH_BEFORE := reset_cfg_hold$(comma)delay_step

# $(call rh_before_run,LIST,TEST,LOG,TARGET): TEST after the new tests, as sign-off runs it
define rh_before_run
status=0; timeout 600 $(call SIM_RTL_RUN,$(1),bagan_jc_tb,+test=$(2) +before=$(RH_BEFORE) +seed=1 $(CROSSING_BENCH_ARGS)) \
  > $(3) 2>&1 || status=$$?; \
grep -E '^(FIGURE|BENCH)' $(3) | sed 's/^/$(2) after $(RH_BEFORE): /'; \
grep -q '^BENCH PASS$$' $(3) && test $$status -eq 0 || { echo "$(4): $(2) after $(RH_BEFORE) failed (exit $$status)"; exit 1; }
endef

# A new run that takes this long has lost the room that sign-off's budget needs
RH_RUN_LIMIT_MS := 20000

# $(call rh_timed_runs,LIST,DIR,RUNS,TARGET): crossing_runs, one run at a time, each
# with its wall time
define rh_timed_runs
for timed in $(3); do \
  start=$$(date +%s%N); \
  ( $(call crossing_runs,$(1),$(2),$$timed,$(4)) ) || exit 1; \
  wall=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  echo "$$timed: wall time $$wall ms"; \
  test $$wall -lt $(RH_RUN_LIMIT_MS) || { echo "$(4): $$timed took $$wall ms, limit $(RH_RUN_LIMIT_MS)"; exit 1; }; \
done
endef

reset-hold-model: reset-hold-src
	python3 -m pytest -q -p no:cacheprovider $(RH_SRC)/tests/test_model.py

reset-hold-bench-test: reset-hold-src
	rm -rf $(RH_BENCH_DIR) && mkdir -p $(RH_BENCH_DIR)
	$(call crossing_sim_list,$(RH_SRC)/rtl/files.f,$(RH_SRC)/tb,fakeregfile_64x64,$(RH_BENCH_DIR)/sim.f)
	$(call rh_timed_runs,$(RH_BENCH_DIR)/sim.f,$(RH_BENCH_DIR),$(RH_NEW_TESTS),reset-hold-bench-test)
	$(call rh_before_run,$(RH_BENCH_DIR)/sim.f,reset_core,$(RH_BENCH_DIR)/before.log,reset-hold-bench-test)

# The whole bench, release 1.6's runs included
reset-hold-bench: reset-hold-src
	rm -rf $(RH_FULL_DIR) && mkdir -p $(RH_FULL_DIR)
	$(call crossing_sim_list,$(RH_SRC)/rtl/files.f,$(RH_SRC)/tb,fakeregfile_64x64,$(RH_FULL_DIR)/sim.f)
	$(call crossing_runs,$(RH_FULL_DIR)/sim.f,$(RH_FULL_DIR),$(CROSSING_OLD_TESTS) $(CROSSING_NEW_TESTS) $(RH_NEW_TESTS),reset-hold-bench)
	grep -q '^FIGURE samples_per_cycle 16.000$$' $(RH_FULL_DIR)/workload.log \
	  || { echo "reset-hold-bench: the workload run is not at 16 samples a cycle"; exit 1; }

# Bad inputs: the earlier release's RTL under this release's bench, and faults planted
# at the AXI port. Each run must fail with its own kind of error and no other.
rh_hold_expected  := : (AWREADY|WREADY|ARREADY|BVALID|RVALID)[A-Z ]* high at clk_cfg edge [0-9]+ of the configuration reset$$|: taken at clk_cfg edge [0-9]+ of the configuration reset$$|: (ALIGN|BYPASS) acted in core cycle [0-9]+, as for a take at clk_cfg edge [0-9]+ of the configuration reset$$
rh_step_expected  := : DELAY of (xi|xq|yi|yq) from [0-9]+ to [0-9]+, (last output of the old|first output of the new) DELAY: valid
rh_reset_expected := : AXI handshake during rst_cfg_n: awready

# $(call rh_bad_run,NAME,LIST,RUN,DIR,EXPECTED,INPUT): the run must fail, and every
# error must be of the expected kind. The errors are left in DIR/RUN.errors.
define rh_bad_run
$(call crossing_run,$(2),$(3),$(4)/$(3).log); \
log=$(4)/$(3).log; status=$$(cat $$log.status); \
grep -E '^FIGURE|^BENCH' $$log; \
if grep -q '^BENCH PASS' $$log; then echo "$(1): $(6) passed $(3)"; exit 1; fi; \
errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors in test $(3)$$/\1/p' $$log); \
grep -E '^ERROR' $$log > $(4)/$(3).errors; \
expected=$$(grep -cE '$(5)' $(4)/$(3).errors); \
test -n "$$errors" && test "$$errors" -eq "$$expected" && test "$$errors" -eq $$(wc -l < $(4)/$(3).errors) \
  || { echo "$(1): $(6) did not fail $(3) as expected ($${errors:-no} errors, $$expected of the expected kinds, exit $$status)"; exit 1; }; \
echo "$(1): $(6) failed $(3) with $$errors errors, all of the expected kinds (exit $$status)"
endef

# $(call rh_hold_bad,NAME,DIR): the signature of a request taken inside the reset. A
# request raised with the fall is taken at the reset's second clk_cfg edge, a ready
# high at the fall is used at its first, and the commands taken there act.
define rh_hold_bad
for line in 'ALIGN write with rst_cfg_n falling 0.0 clk_cfg cycles after the request: AWREADY WREADY high at clk_cfg edge 2 of' \
            'ALIGN write with rst_cfg_n falling 0.0 clk_cfg cycles after the request: taken at clk_cfg edge 2 of' \
            'ALIGN write with rst_cfg_n falling 0.0 clk_cfg cycles after the request: ALIGN acted in core cycle [0-9]+, as for a take at clk_cfg edge 2 of' \
            'CONTROL write with rst_cfg_n falling 1.0 clk_cfg cycles after the request: taken at clk_cfg edge 1 of' \
            'CONTROL write with rst_cfg_n falling 1.0 clk_cfg cycles after the request: BYPASS acted in core cycle [0-9]+, as for a take at clk_cfg edge 1 of' \
            'OFFSET_CK read with rst_cfg_n falling 0.5 clk_cfg cycles after the request: taken at clk_cfg edge 2 of' \
            'TAP read with rst_cfg_n falling 2.0 clk_cfg cycles after the request: RVALID high at clk_cfg edge 1 of' \
            'CONTROL write with rst_cfg_n falling 2.0 clk_cfg cycles after the request: BVALID high at clk_cfg edge 1 of'; do \
  grep -qE "$$line" $(2)/reset_cfg_hold.errors || { echo "$(1): no error like '$$line'"; exit 1; }; \
done
endef

# Planted at the port (tests/cases/reset_hold/planted_port.sv): handshake outputs held
# low in the reset around release 1.6's RTL, whose slave still takes and acts there,
# and late, wrong, slow, repeated, missing and split answers around this release's
rh_planted_masked := : (ALIGN|BYPASS) acted in core cycle [0-9]+, as for a take at clk_cfg edge [0-9]+ of the configuration reset$$
rh_planted_late   := : taken 8 clk_cfg edges after the release, later than 6$$
rh_planted_answer := : answered 10, expected OKAY$$|: read data [0-9a-f]{8}, expected [0-9a-f]{8}$$
rh_planted_slow   := : answered [23] clk_cfg edges after the take, not [12]$$
rh_planted_echo   := : a stray response [0-9]+ clk_cfg edges after the request$$
rh_planted_mute   := : no response after the take$$
rh_planted_split  := : AWREADY [01] and WREADY [01] differ at a clk_cfg edge$$|: (ALIGN|BYPASS) acted in core cycle [0-9]+, -?[0-9]+ core cycles after the take, not [0-9]+$$|: a stray response [0-9]+ clk_cfg edges after the request$$|: taken [0-9]+ clk_cfg edges after the release, later than 6$$

RH_BAD_DIR     := $(RH_DIR)/bench_bad
RH_PLANTED_DIR := $(RH_BAD_DIR)/planted

# $(call rh_planted,FAULT,SRC): reset_cfg_hold on SRC's RTL, its top renamed, under the port
define rh_planted
rm -rf $(RH_PLANTED_DIR)/$(1) && mkdir -p $(RH_PLANTED_DIR)/$(1)
cp -r $(2)/rtl $(RH_PLANTED_DIR)/$(1)/
sed -i 's|^.*/rtl/|$(RH_PLANTED_DIR)/$(1)/rtl/|' $(RH_PLANTED_DIR)/$(1)/rtl/files.f
sed -i 's/^module bagan_jc #($$/module bagan_jc_planted #(/' $(RH_PLANTED_DIR)/$(1)/rtl/bagan_jc.sv
grep -q '^module bagan_jc_planted #($$' $(RH_PLANTED_DIR)/$(1)/rtl/bagan_jc.sv
echo tests/cases/reset_hold/planted_port.sv >> $(RH_PLANTED_DIR)/$(1)/rtl/files.f
$(call crossing_sim_list,$(RH_PLANTED_DIR)/$(1)/rtl/files.f,$(RH_SRC)/tb,fakeregfile_64x64,$(RH_PLANTED_DIR)/$(1)/sim.f)
echo +planted=$(1) >> $(RH_PLANTED_DIR)/$(1)/sim.f
$(call rh_bad_run,reset-hold-bench-bad,$(RH_PLANTED_DIR)/$(1)/sim.f,reset_cfg_hold,$(RH_PLANTED_DIR)/$(1),$(rh_planted_$(1)),the $(1) port)
endef

# delay_step must fail once on each lane at each change, in the last output of the
# old DELAY or the first of the new one, where the half select and the valid tap of
# release 1.6 part from the read address.
reset-hold-bench-bad: reset-hold-src crossing-src
	rm -rf $(RH_BAD_DIR) && mkdir -p $(RH_BAD_DIR)
	$(call crossing_sim_list,$(CROSSING_SRC)/rtl/files.f,$(RH_SRC)/tb,fakeregfile_64x64,$(RH_BAD_DIR)/sim.f)
	$(call rh_bad_run,reset-hold-bench-bad,$(RH_BAD_DIR)/sim.f,reset_cfg_hold,$(RH_BAD_DIR),$(rh_hold_expected),release 1.6)
	$(call rh_hold_bad,reset-hold-bench-bad,$(RH_BAD_DIR))
	$(call rh_bad_run,reset-hold-bench-bad,$(RH_BAD_DIR)/sim.f,delay_step,$(RH_BAD_DIR),$(rh_step_expected),release 1.6)
	changes=$$(sed -n 's/^FIGURE delay_step_lane_changes \([0-9]*\)$$/\1/p' $(RH_BAD_DIR)/delay_step.log); \
	errors=$$(wc -l < $(RH_BAD_DIR)/delay_step.errors); \
	test -n "$$changes" && test "$$errors" -eq "$$changes" \
	  || { echo "reset-hold-bench-bad: delay_step has $$errors errors for $${changes:-no} lane changes"; exit 1; }
	$(call rh_bad_run,reset-hold-bench-bad,$(RH_BAD_DIR)/sim.f,reset_cfg,$(RH_BAD_DIR),$(rh_reset_expected),release 1.6)
	$(call rh_planted,masked,$(CROSSING_SRC))
	$(call rh_planted,late,$(RH_SRC))
	$(call rh_planted,answer,$(RH_SRC))
	$(call rh_planted,slow,$(RH_SRC))
	$(call rh_planted,echo,$(RH_SRC))
	$(call rh_planted,mute,$(RH_SRC))
	$(call rh_planted,split,$(RH_SRC))
