# Reference model and bench of bagan_jc_lr 1.2, on the patched copy in $(LRH_SRC),
# with the run lists and tasks of eco/crossing/bench.mk and eco/reset_hold/bench.mk

.PHONY: lr-reset-hold-model lr-reset-hold-bench-test lr-reset-hold-bench lr-reset-hold-bench-bad

LRH_BENCH_DIR := $(LRH_DIR)/bench
LRH_FULL_DIR  := $(LRH_DIR)/bench_full
LRH_BAD_DIR   := $(LRH_DIR)/bench_bad

lr-reset-hold-model: lr-reset-hold-src
	python3 -m pytest -q -p no:cacheprovider $(LRH_SRC)/tests/test_model.py

lr-reset-hold-bench-test: lr-reset-hold-src
	rm -rf $(LRH_BENCH_DIR) && mkdir -p $(LRH_BENCH_DIR)
	$(call crossing_sim_list,$(LRH_SRC)/rtl/files.f,$(LRH_SRC)/tb,fakeregfile_128x64,$(LRH_BENCH_DIR)/sim.f)
	$(call rh_timed_runs,$(LRH_BENCH_DIR)/sim.f,$(LRH_BENCH_DIR),$(RH_NEW_TESTS),lr-reset-hold-bench-test)
	$(call rh_before_run,$(LRH_BENCH_DIR)/sim.f,lr_delay_change,$(LRH_BENCH_DIR)/before.log,lr-reset-hold-bench-test)

# The whole bench, bagan_jc_lr 1.1's runs included
lr-reset-hold-bench: lr-reset-hold-src
	rm -rf $(LRH_FULL_DIR) && mkdir -p $(LRH_FULL_DIR)
	$(call crossing_sim_list,$(LRH_SRC)/rtl/files.f,$(LRH_SRC)/tb,fakeregfile_128x64,$(LRH_FULL_DIR)/sim.f)
	$(call crossing_runs,$(LRH_FULL_DIR)/sim.f,$(LRH_FULL_DIR),$(LRC_OLD_TESTS) $(CROSSING_NEW_TESTS) $(RH_NEW_TESTS),lr-reset-hold-bench)
	grep -q '^FIGURE samples_per_cycle 16.000$$' $(LRH_FULL_DIR)/workload.log \
	  || { echo "lr-reset-hold-bench: the workload run is not at 16 samples a cycle"; exit 1; }

# bagan_jc_lr 1.1's RTL under this release's bench. Its delay buffers already follow
# a DELAY step, so only the runs of the configuration reset must fail.
lr-reset-hold-bench-bad: lr-reset-hold-src lr-crossing-src
	rm -rf $(LRH_BAD_DIR) && mkdir -p $(LRH_BAD_DIR)
	$(call crossing_sim_list,$(LRC_SRC)/rtl/files.f,$(LRH_SRC)/tb,fakeregfile_128x64,$(LRH_BAD_DIR)/sim.f)
	$(call rh_bad_run,lr-reset-hold-bench-bad,$(LRH_BAD_DIR)/sim.f,reset_cfg_hold,$(LRH_BAD_DIR),$(rh_hold_expected),bagan_jc_lr 1.1)
	$(call rh_hold_bad,lr-reset-hold-bench-bad,$(LRH_BAD_DIR))
	$(call rh_bad_run,lr-reset-hold-bench-bad,$(LRH_BAD_DIR)/sim.f,reset_cfg,$(LRH_BAD_DIR),$(rh_reset_expected),bagan_jc_lr 1.1)
