# Reference model and bench of bagan_jc_lr 1.1, on the patched copy in $(LRC_SRC),
# with the run lists and tasks of eco/crossing/bench.mk

.PHONY: lr-crossing-model lr-crossing-bench-test lr-crossing-bench lr-crossing-bench-bad

LRC_BENCH_DIR := $(LRC_DIR)/bench
LRC_FULL_DIR  := $(LRC_DIR)/bench_full
LRC_OLD_TESTS := $(filter-out control_align,$(LR_OLD_TESTS)) control_align:1 control_align:4 $(LR_NEW_TESTS)

lr-crossing-model: lr-crossing-src
	python3 -m pytest -q -p no:cacheprovider $(LRC_SRC)/tests/test_model.py

# The new runs on both parities
lr-crossing-bench-test: lr-crossing-src
	rm -rf $(LRC_BENCH_DIR) && mkdir -p $(LRC_BENCH_DIR)
	$(call crossing_sim_list,$(LRC_SRC)/rtl/files.f,$(LRC_SRC)/tb,fakeregfile_128x64,$(LRC_BENCH_DIR)/sim.f)
	$(call crossing_runs,$(LRC_BENCH_DIR)/sim.f,$(LRC_BENCH_DIR),$(CROSSING_NEW_TESTS),lr-crossing-bench-test)

# The whole bench, bagan_jc_lr 1.0's runs included
lr-crossing-bench: lr-crossing-src
	rm -rf $(LRC_FULL_DIR) && mkdir -p $(LRC_FULL_DIR)
	$(call crossing_sim_list,$(LRC_SRC)/rtl/files.f,$(LRC_SRC)/tb,fakeregfile_128x64,$(LRC_FULL_DIR)/sim.f)
	$(call crossing_runs,$(LRC_FULL_DIR)/sim.f,$(LRC_FULL_DIR),$(LRC_OLD_TESTS) $(CROSSING_NEW_TESTS),lr-crossing-bench)
	grep -q '^FIGURE samples_per_cycle 16.000$$' $(LRC_FULL_DIR)/workload.log \
	  || { echo "lr-crossing-bench: the workload run is not at 16 samples a cycle"; exit 1; }

# bagan_jc_lr 1.0's RTL on crossing_latency, and 1.1's with reads through reset copies
# on crossing_core_reset
lr-crossing-bench-bad: lr-crossing-src lr-src
	$(call crossing_bench_bad,lr-crossing-bench-bad,$(LRC_SRC),$(LR_SRC)/rtl,$(LRC_SRC)/rtl,fakeregfile_128x64,$(LRC_DIR)/bench_bad)
