# Reference model and testbench of the functional ECO, run on the patched copy
# under $(ECO_SRC) (included by eco/eco.mk).

.PHONY: eco-model eco-bench eco-bench-bad

eco-model: eco-src
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py

# Bench, coverage and mutants of the ECO's RTL, as sign-off judges them
eco-bench: eco-src $(macro_views)
	signoff run signoff/$(DESIGN_NAME)-$(ECO).toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(ECO_DIR)/ci_bench

# The polarity run with TERR_INVERT left clear on the lanes whose error returns
# inverted. Their taps run away, and the convergence check must be the one error.
ECO_BENCH_BAD_DIR  := $(ECO_DIR)/bench_bad
ECO_BENCH_BAD_ARGS ?= +test=terr_invert +invert_bits_clear

eco-bench-bad: eco-src
	rm -rf $(ECO_BENCH_BAD_DIR) && mkdir -p $(ECO_BENCH_BAD_DIR)
	printf '%s\n' models/fakeregfile_32x46.v models/fakeregfile_64x64.v $$(cat $(ECO_SRC)/rtl/files.f) \
	  +incdir+$(ECO_SRC)/tb $(ECO_SRC)/tb/jc_tb_pkg.sv $(ECO_SRC)/tb/bagan_jc_tb.sv > $(ECO_BENCH_BAD_DIR)/sim.f
	status=0; timeout 600 $(call SIM_RTL_RUN,$(ECO_BENCH_BAD_DIR)/sim.f,bagan_jc_tb,$(ECO_BENCH_BAD_ARGS) \
	  +period_ns=0.8889) > $(ECO_BENCH_BAD_DIR)/run.log 2>&1 || status=$$?; \
	grep -E 'convergence|BENCH' $(ECO_BENCH_BAD_DIR)/run.log; \
	if grep -q '^BENCH PASS' $(ECO_BENCH_BAD_DIR)/run.log; then echo "the bench passed with the bits clear"; exit 1; fi; \
	grep -q '^BENCH FAIL: 1 errors in test terr_invert$$' $(ECO_BENCH_BAD_DIR)/run.log \
	  && grep -q 'convergence with errors returned inverted on xi and yq' $(ECO_BENCH_BAD_DIR)/run.log \
	  || { echo "the run did not end in the convergence failure alone (exit $$status)"; exit 1; }; \
	echo "eco-bench-bad: the convergence check failed as it must (exit $$status)"
