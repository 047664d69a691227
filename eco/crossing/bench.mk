# Reference model and bench of release 1.6, on the patched copy in $(CROSSING_SRC)

.PHONY: crossing-model crossing-vectors crossing-bench-test crossing-bench crossing-bench-bad

CROSSING_BENCH_DIR  := $(CROSSING_DIR)/bench
CROSSING_BENCH_ARGS  = +period_ns=0.8333 +print_limit=100000
CROSSING_CASES      := tests/cases/crossing

# A run is TEST or TEST:SEED. Seeds 1 and 4 place the timed accesses on the two
# parities of the clk_cfg edges.
CROSSING_NEW_TESTS := crossing_latency:1 crossing_latency:4 crossing_core_reset \
                      crossing_read_after_write:1 crossing_read_after_write:4
CROSSING_OLD_TESTS := workload lms delay tone align reset_core reset_cfg reset_adc reset_all status \
                      terr_invert control_align:1 control_align:4

# $(call crossing_sim_list,RTL_FILES,BENCH_DIR,MACRO,LIST)
define crossing_sim_list
printf '%s\n' models/fakeregfile_32x46.v models/$(3).v $$(cat $(1)) \
  +incdir+$(2) +incdir+derivative/long_reach $(2)/jc_tb_pkg.sv $(2)/bagan_jc_tb.sv > $(4)
endef

# $(call crossing_run,LIST,RUN,LOG): the run's exit status goes to LOG.status
define crossing_run
run=$(2); bench_test=$${run%%:*}; seed=1; case $$run in *:*) seed=$${run#*:};; esac; \
status=0; timeout 600 $(call SIM_RTL_RUN,$(1),bagan_jc_tb,+test=$$bench_test +seed=$$seed $(CROSSING_BENCH_ARGS)) \
  > $(3) 2>&1 || status=$$?; echo $$status > $(3).status
endef

# $(call crossing_runs,LIST,DIR,RUNS,TARGET): every run must end in BENCH PASS
define crossing_runs
failed=; for name in $(3); do \
  $(call crossing_run,$(1),$$name,$(2)/$$name.log); \
  grep -E '^(FIGURE|BENCH)' $(2)/$$name.log | sed "s/^/$$name: /"; \
  grep -q '^BENCH PASS$$' $(2)/$$name.log && test $$(cat $(2)/$$name.log.status) -eq 0 \
    || failed="$$failed $$name"; \
done; \
test -z "$$failed" || { echo "$(4): failed:$$failed"; exit 1; }
endef

crossing-model: crossing-src
	python3 -m pytest -q -p no:cacheprovider $(CROSSING_SRC)/tests/test_model.py

# The crossing cases come from release 1.6's model, and bagan_jc_lr 1.1's must agree
crossing-vectors: crossing-src lr-crossing-src
	python3 $(CROSSING_CASES)/gen_crossing.py --model $(CROSSING_SRC) --check-model $(LRC_SRC)

# The new runs on both parities
crossing-bench-test: crossing-src
	rm -rf $(CROSSING_BENCH_DIR) && mkdir -p $(CROSSING_BENCH_DIR)
	$(call crossing_sim_list,$(CROSSING_SRC)/rtl/files.f,$(CROSSING_SRC)/tb,fakeregfile_64x64,$(CROSSING_BENCH_DIR)/sim.f)
	$(call crossing_runs,$(CROSSING_BENCH_DIR)/sim.f,$(CROSSING_BENCH_DIR),$(CROSSING_NEW_TESTS),crossing-bench-test)

# The whole bench, release 1.5's runs included. The workload run must keep every
# output valid in its steady window, 16 samples a cycle.
CROSSING_FULL_DIR := $(CROSSING_DIR)/bench_full

crossing-bench: crossing-src
	rm -rf $(CROSSING_FULL_DIR) && mkdir -p $(CROSSING_FULL_DIR)
	$(call crossing_sim_list,$(CROSSING_SRC)/rtl/files.f,$(CROSSING_SRC)/tb,fakeregfile_64x64,$(CROSSING_FULL_DIR)/sim.f)
	$(call crossing_runs,$(CROSSING_FULL_DIR)/sim.f,$(CROSSING_FULL_DIR),$(CROSSING_OLD_TESTS) $(CROSSING_NEW_TESTS),crossing-bench)
	grep -q '^FIGURE samples_per_cycle 16.000$$' $(CROSSING_FULL_DIR)/workload.log \
	  || { echo "crossing-bench: the workload run is not at 16 samples a cycle"; exit 1; }

# Two bad inputs, each of which must fail with its own errors and no other kind.
# crossing_latency on an RTL without the copies (PREV_RTL) must show outputs and reads
# that differ from the model, from the first timed write on, and each command's first
# read two core cycles after its take. crossing_core_reset on the crossing's RTL with
# the configuration registers read through reset copies must show reset values during
# the core reset and in the first clk_cfg cycle after it.
crossing_latency_expected := model cycle [0-9]+: (out_(xi|xq|yi|yq) valid|register [0-9a-f]{3} reads)|the first read to show it has its address edge 2 core cycles after the take, not 4$$
crossing_reset_expected   := (during a core reset|in the first clk_cfg cycle after a core reset|at the end of the core resets): .*reads
# First timed write of the latency case, and the last model cycle at which its effect
# must have reached an output
crossing_first_write      := 400
crossing_first_mismatch   := 420

# $(call crossing_bench_bad,NAME,BENCH_SRC,PREV_RTL,NEW_RTL,MACRO,DIR)
define crossing_bench_bad
rm -rf $(6) && mkdir -p $(6)/prev $(6)/planted
@echo "$(1): crossing_latency on the earlier release's RTL"
$(call crossing_sim_list,$(3)/files.f,$(2)/tb,$(5),$(6)/prev/sim.f)
$(call crossing_run,$(6)/prev/sim.f,crossing_latency:1,$(6)/prev/run.log); \
log=$(6)/prev/run.log; status=$$(cat $$log.status); \
grep -E '^FIGURE|^BENCH' $$log; \
if grep -q '^BENCH PASS' $$log; then echo "$(1): the earlier release passed crossing_latency"; exit 1; fi; \
errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors in test crossing_latency$$/\1/p' $$log); \
expected=$$(grep -E '^ERROR' $$log | grep -cE '$(crossing_latency_expected)'); \
first=$$(grep -E '^ERROR' $$log | sed -nE 's/.*model cycle ([0-9]+): out_.*/\1/p' | head -1); \
for command in 'tap write' 'STATUS clear' 'ALIGN'; do \
  grep -q "$$command: the first read to show it has its address edge 2 core cycles after the take, not 4" $$log \
    || { echo "$(1): no sweep failure of the $$command"; exit 1; }; \
done; \
grep -qE 'model cycle [0-9]+: register [0-9a-f]{3} reads' $$log \
  && test -n "$$first" && test "$$first" -gt $(crossing_first_write) && test "$$first" -le $(crossing_first_mismatch) \
  && test -n "$$errors" && test "$$errors" -eq "$$expected" \
  || { echo "$(1): not the expected failure ($${errors:-no} errors, $$expected of the expected kinds, first output mismatch in model cycle $${first:-none}, exit $$status)"; exit 1; }; \
echo "$(1): the earlier release failed crossing_latency with $$errors errors, all of the expected kinds, the first output mismatch in model cycle $$first (exit $$status)"
@echo "$(1): crossing_core_reset with the configuration registers read through reset copies"
cp -r $(4) $(6)/planted/rtl
sed -i 's|^.*/rtl/|$(6)/planted/rtl/|' $(6)/planted/rtl/files.f
for file in bagan_jc.sv jc_crossing.sv jc_regs.sv; do \
  sed -i -f $(CROSSING_CASES)/copy_read_bad.sed $(6)/planted/rtl/$$file; \
  ! cmp -s $(4)/$$file $(6)/planted/rtl/$$file || { echo "$(1): $$file is unchanged"; exit 1; }; \
done
$(call crossing_sim_list,$(6)/planted/rtl/files.f,$(2)/tb,$(5),$(6)/planted/sim.f)
$(call crossing_run,$(6)/planted/sim.f,crossing_core_reset,$(6)/planted/run.log); \
log=$(6)/planted/run.log; status=$$(cat $$log.status); \
grep -E '^BENCH' $$log; \
if grep -q '^BENCH PASS' $$log; then echo "$(1): reads through reset copies passed crossing_core_reset"; exit 1; fi; \
errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors in test crossing_core_reset$$/\1/p' $$log); \
expected=$$(grep -E '^ERROR' $$log | grep -cE '$(crossing_reset_expected)'); \
grep -q 'register 008 during a core reset: register 008 reads 13131313, expected 28282828' $$log \
  && grep -qE 'register 008 read in the first clk_cfg cycle after a core reset: reads 13131313' $$log \
  && test -n "$$errors" && test "$$errors" -eq "$$expected" \
  || { echo "$(1): not the expected failure ($${errors:-no} errors, $$expected of the expected kinds, exit $$status)"; exit 1; }; \
echo "$(1): reads through reset copies failed crossing_core_reset with $$errors errors, all of the expected kinds (exit $$status)"
endef

crossing-bench-bad: crossing-src align-src
	$(call crossing_bench_bad,crossing-bench-bad,$(CROSSING_SRC),$(ALIGN_SRC)/rtl,$(CROSSING_SRC)/rtl,fakeregfile_64x64,$(CROSSING_DIR)/bench_bad)
