# Reference model and bench of bagan_jc_lr, on the patched copy in $(LR_SRC)

.PHONY: lr-model lr-bench-test lr-bench lr-bench-160-bad lr-align-random-1.5 lr-vectors

LR_BENCH_DIR   := $(LR_DIR)/bench
LR_BENCH_ARGS   = +period_ns=0.8333 +print_limit=100000
LR_CASES       := tests/cases/long_reach
# A run is TEST or TEST:SEED. Seeds 1 and 4 place the random runs' timed writes on
# the two parities of the configuration edges.
LR_NEW_TESTS   := lr_delay_limits lr_delay_sweep lr_delay_change lr_lag160 lr_lead control_align_random:1 \
                  control_align_random:4
LR_OLD_TESTS   := workload lms delay tone align reset_core reset_cfg reset_adc reset_all status terr_invert \
                  control_align

# $(call lr_sim_list,RTL_FILES,BENCH_DIR,MACRO,LIST)
define lr_sim_list
printf '%s\n' models/fakeregfile_32x46.v models/$(3).v $$(cat $(1)) \
  +incdir+$(2) +incdir+derivative/$(LR) $(2)/jc_tb_pkg.sv $(2)/bagan_jc_tb.sv > $(4)
endef

# $(call lr_run,LIST,RUN,LOG): the run's exit status goes to LOG.status
define lr_run
run=$(2); bench_test=$${run%%:*}; seed=1; case $$run in *:*) seed=$${run#*:};; esac; \
status=0; timeout 600 $(call SIM_RTL_RUN,$(1),bagan_jc_tb,+test=$$bench_test +seed=$$seed $(LR_BENCH_ARGS)) > $(3) 2>&1 \
  || status=$$?; echo $$status > $(3).status
endef

lr-model: lr-src
	python3 -m pytest -q -p no:cacheprovider $(LR_SRC)/tests/test_model.py

lr-vectors: lr-src
	python3 $(LR_CASES)/gen_long_reach.py --model $(LR_SRC)

# Each new run once
lr-bench-test: lr-src
	rm -rf $(LR_BENCH_DIR) && mkdir -p $(LR_BENCH_DIR)
	$(call lr_sim_list,$(LR_SRC)/rtl/files.f,$(LR_SRC)/tb,fakeregfile_128x64,$(LR_BENCH_DIR)/sim.f)
	failed=; for name in $(LR_NEW_TESTS); do \
	  $(call lr_run,$(LR_BENCH_DIR)/sim.f,$$name,$(LR_BENCH_DIR)/$$name.log); \
	  grep -E '^(FIGURE|BENCH)' $(LR_BENCH_DIR)/$$name.log | sed "s/^/$$name: /"; \
	  grep -q '^BENCH PASS$$' $(LR_BENCH_DIR)/$$name.log && test $$(cat $(LR_BENCH_DIR)/$$name.log.status) -eq 0 \
	    || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "lr-bench-test: failed:$$failed"; exit 1; }

# The whole bench, the release runs included. The workload run must keep every
# output valid in its steady window, 16 samples a cycle.
LR_FULL_DIR := $(LR_DIR)/bench_full

lr-bench: lr-src
	rm -rf $(LR_FULL_DIR) && mkdir -p $(LR_FULL_DIR)
	$(call lr_sim_list,$(LR_SRC)/rtl/files.f,$(LR_SRC)/tb,fakeregfile_128x64,$(LR_FULL_DIR)/sim.f)
	failed=; for name in $(LR_OLD_TESTS) $(LR_NEW_TESTS); do \
	  $(call lr_run,$(LR_FULL_DIR)/sim.f,$$name,$(LR_FULL_DIR)/$$name.log); \
	  grep -E '^(FIGURE|BENCH)' $(LR_FULL_DIR)/$$name.log | sed "s/^/$$name: /"; \
	  grep -q '^BENCH PASS$$' $(LR_FULL_DIR)/$$name.log && test $$(cat $(LR_FULL_DIR)/$$name.log.status) -eq 0 \
	    || failed="$$failed $$name"; \
	done; \
	grep -q '^FIGURE samples_per_cycle 16.000$$' $(LR_FULL_DIR)/workload.log || failed="$$failed samples_per_cycle"; \
	test -z "$$failed" || { echo "lr-bench: failed:$$failed"; exit 1; }

# The 160 ns run on release 1.5. Its model must refuse DELAY 211, and its RTL, under
# the derivative's name and bench, must keep 211 as 83 in the 7-bit field: the read-back
# fails and the outputs differ from the model. No other kind of error may appear.
LR_BAD_DIR := $(LR_DIR)/bench_160_bad
LR_BAD_SRC := $(LR_BAD_DIR)/src
lr_bad_expected := DELAY of the 160 ns run: register 008 reads|model cycle [0-9]+: out_(xi|xq|yi|yq) valid|residual window [01]:|160 ns run removes|cycles compared with the model

lr-bench-160-bad: lr-src align-src
	rm -rf $(LR_BAD_DIR) && mkdir -p $(LR_BAD_SRC)
	status=0; python3 $(LR_CASES)/gen_long_reach.py --model $(ALIGN_SRC) --only lag160 \
	  > $(LR_BAD_DIR)/model.log 2>&1 || status=$$?; \
	tail -1 $(LR_BAD_DIR)/model.log; \
	test $$status -ne 0 && grep -q 'ValueError: DELAY field 211 outside 4 to 127$$' $(LR_BAD_DIR)/model.log \
	  || { echo "lr-bench-160-bad: release 1.5's model did not refuse DELAY 211 (exit $$status)"; exit 1; }
	cp -r $(ALIGN_SRC)/rtl $(LR_BAD_SRC)/
	sed -i 's|^$(ALIGN_SRC)/rtl/|$(LR_BAD_SRC)/rtl/|' $(LR_BAD_SRC)/rtl/files.f
	sed -i 's/^module bagan_jc #(/module $(LR_TOP) #(/' $(LR_BAD_SRC)/rtl/bagan_jc.sv
	grep -q '^module $(LR_TOP) #(' $(LR_BAD_SRC)/rtl/bagan_jc.sv
	$(call lr_sim_list,$(LR_BAD_SRC)/rtl/files.f,$(LR_SRC)/tb,fakeregfile_64x64,$(LR_BAD_DIR)/sim.f)
	$(call lr_run,$(LR_BAD_DIR)/sim.f,lr_lag160,$(LR_BAD_DIR)/run.log); \
	log=$(LR_BAD_DIR)/run.log; status=$$(cat $$log.status); \
	grep -E '^FIGURE|^BENCH|DELAY of the 160 ns' $$log; \
	if grep -q '^BENCH PASS' $$log; then echo "lr-bench-160-bad: release 1.5 passed the 160 ns run"; exit 1; fi; \
	errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors in test lr_lag160$$/\1/p' $$log); \
	expected=$$(grep '^ERROR' $$log | grep -cE '$(lr_bad_expected)'); \
	grep -q 'DELAY of the 160 ns run: register 008 reads 53535353' $$log \
	  && grep -qE 'model cycle [0-9]+: out_xi valid' $$log \
	  && test -n "$$errors" && test "$$errors" -eq "$$expected" \
	  || { echo "lr-bench-160-bad: not the expected failure ($${errors:-no} errors, $$expected of the expected kinds, exit $$status)"; exit 1; }; \
	echo "lr-bench-160-bad: release 1.5 failed with $$errors errors, all of the expected kinds (exit $$status)"

# The widened control_align run on release 1.5's RTL and a copy of its bench. The copy
# gets the run's name and include, and release 1.5's tb patch stays as it is.
LR_ALIGN_DIR := $(LR_DIR)/align_random_1.5

lr-align-random-1.5: align-src
	rm -rf $(LR_ALIGN_DIR) && mkdir -p $(LR_ALIGN_DIR)
	cp -r $(ALIGN_SRC)/tb $(LR_ALIGN_DIR)/tb
	sed -i -e 's|^    "control_align": test_control_align();$$|&\n    "control_align_random": test_control_align_random();|' \
	  -e 's|^    "control_align": return 150000;$$|&\n    "control_align_random": return 150000;|' \
	  $(LR_ALIGN_DIR)/tb/bagan_jc_tb_tests.svh
	echo '`include "control_align_random.svh"' >> $(LR_ALIGN_DIR)/tb/bagan_jc_tb_tests.svh
	test $$(grep -c control_align_random $(LR_ALIGN_DIR)/tb/bagan_jc_tb_tests.svh) -eq 3
	$(call lr_sim_list,$(ALIGN_SRC)/rtl/files.f,$(LR_ALIGN_DIR)/tb,fakeregfile_64x64,$(LR_ALIGN_DIR)/sim.f)
	failed=; for seed in 1 4; do \
	  $(call lr_run,$(LR_ALIGN_DIR)/sim.f,control_align_random:$$seed,$(LR_ALIGN_DIR)/run$$seed.log); \
	  grep -E '^(FIGURE|BENCH)|cycle late' $(LR_ALIGN_DIR)/run$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -q '^BENCH PASS$$' $(LR_ALIGN_DIR)/run$$seed.log && test $$(cat $(LR_ALIGN_DIR)/run$$seed.log.status) -eq 0 \
	    || failed="$$failed $$seed"; \
	done; \
	test -z "$$failed" || { echo "lr-align-random-1.5: no BENCH PASS with seeds$$failed"; exit 1; }

# The mid-traffic DELAY changes on the derivative with bagan_jc's half select
# and valid tap, which take DELAY a cycle late: an odd step must fail.
LR_CHANGE_BAD_DIR := $(LR_DIR)/delay_change_bad

.PHONY: lr-delay-change-bad
lr-delay-change-bad: lr-src
	rm -rf $(LR_CHANGE_BAD_DIR) && mkdir -p $(LR_CHANGE_BAD_DIR)/src
	cp -r $(LR_SRC)/rtl $(LR_CHANGE_BAD_DIR)/src/
	sed -i 's|^$(LR_SRC)/rtl/|$(LR_CHANGE_BAD_DIR)/src/rtl/|' $(LR_CHANGE_BAD_DIR)/src/rtl/files.f
	sed -i -f tests/cases/delay_change_bad.sed $(LR_CHANGE_BAD_DIR)/src/rtl/jc_delay_buf.sv
	test $$(diff $(LR_SRC)/rtl/jc_delay_buf.sv $(LR_CHANGE_BAD_DIR)/src/rtl/jc_delay_buf.sv | grep -c '^>') -eq 3
	$(call lr_sim_list,$(LR_CHANGE_BAD_DIR)/src/rtl/files.f,$(LR_SRC)/tb,fakeregfile_128x64,$(LR_CHANGE_BAD_DIR)/sim.f)
	$(call lr_run,$(LR_CHANGE_BAD_DIR)/sim.f,lr_delay_change,$(LR_CHANGE_BAD_DIR)/run.log); \
	log=$(LR_CHANGE_BAD_DIR)/run.log; grep -E '^BENCH' $$log; \
	if grep -q '^BENCH PASS' $$log; then echo "lr-delay-change-bad: the late half select passed"; exit 1; fi; \
	grep -q '^BENCH FAIL: [0-9]* errors in test lr_delay_change$$' $$log \
	  || { echo "lr-delay-change-bad: no bench verdict"; tail -5 $$log; exit 1; }; \
	echo "lr-delay-change-bad: failed as expected"
