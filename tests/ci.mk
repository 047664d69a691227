# Checks run on every landing. Each step is a make target so that a failure
# names itself; `make ci` runs them all and stops at none. The delivered
# configurations' flow runs in a lane of its own beside the other steps, one
# lane for bagan_jc_lr 1.2, with a pinned thread count each.

CI_STEPS = ci-model ci-unit eco-model eco-bench eco-bench-bad eco-equiv align-model align-bench-test align-bench-bad \
           lr-lock lr-model lr-bench-test lr-bench-160-bad lr-delay-change-bad \
           crossing-lock crossing-model crossing-bench-test crossing-bench-bad \
           lr-crossing-lock lr-crossing-model lr-crossing-bench-test lr-crossing-bench-bad \
           reset-hold-model reset-hold-bench-test reset-hold-bench-bad \
           lr-reset-hold-model lr-reset-hold-bench-test lr-reset-hold-bench-bad \
           ci-sync-random ci-sync-random-bad check-floorplan-fit-bad \
           reset-hold-ci-bench reset-hold-ci-place reset-hold-ci-check-place reset-hold-ci-equiv reset-hold-ci-early
CI_LANE  = lr-reset-hold-ci-bench lr-reset-hold-ci-place lr-reset-hold-ci-check-place lr-reset-hold-ci-equiv \
           lr-reset-hold-ci-early
CI_BENCH_THREADS ?= 6
CI_LANE_LOG       = $(BUILD)/ci/lane.log

.PHONY: ci ci-model ci-unit ci-bench ci-sync-random ci-sync-random-bad ci-equiv ci-early

ci_steps = passed=0; failed=0; \
  for step in $(1); do \
    echo "=== $$step"; \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
  done; \
  echo "$(2): $$passed passed, $$failed failed"

ci:
	@mkdir -p $(dir $(CI_LANE_LOG)); \
	( $(call ci_steps,$(CI_LANE),ci lane) ) > $(CI_LANE_LOG) 2>&1 & lane=$$!; \
	$(call ci_steps,$(CI_STEPS),ci steps); \
	wait $$lane; \
	cat $(CI_LANE_LOG); \
	lane_counts=$$(sed -n 's/^ci lane: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(CI_LANE_LOG)); \
	test -n "$$lane_counts" || { echo "ci: the lane printed no summary"; exit 1; }; \
	read -r lane_passed lane_failed <<< "$$lane_counts"; \
	passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

ci-unit:
	BUILD_DIR=$(BUILD)/ci/unit tests/unit/run_unit.sh

ci-bench: $(macro_views)
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench

# Bench runs with the synchronizer models of tb/sim in place of the RTL's, whose first
# stages resolve a late input at random, on several seeds. Every run must pass and make
# random decisions; the count of each kind is printed per run.
SYNC_RANDOM_DIR   ?= $(BUILD)/ci/sync_random
SYNC_RANDOM_SEEDS ?= 1 2 3 4
SYNC_WINDOW_PS    ?= 10
sync_random_rtl   ?= $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' rtl/files.f)
sync_random_files  = $(foreach file,$(sync_random_rtl),$(or $(wildcard tb/sim/$(notdir $(file))),$(file)))
sync_random_model  = ^SYNC MODEL seed [0-9]+ window [0-9]+ ps: data old ([0-9]+) new ([0-9]+), release old ([0-9]+) new ([0-9]+)$$

ci-sync-random:
	rm -rf $(SYNC_RANDOM_DIR) && mkdir -p $(SYNC_RANDOM_DIR)
	printf '%s\n' models/fakeregfile_32x46.v models/fakeregfile_64x64.v tb/sim/jc_sync_sim_pkg.sv \
	  $(sync_random_files) tb/jc_tb_pkg.sv tb/bagan_jc_tb.sv > $(SYNC_RANDOM_DIR)/sim.f
	@failed=0; \
	for run in align reset_adc; do \
	  case $$run in \
	    align) args="+test=align";; \
	    reset_adc) args="+test=reset_adc +near_edge_ps=3";; \
	  esac; \
	  for seed in $(SYNC_RANDOM_SEEDS); do \
	    log=$(SYNC_RANDOM_DIR)/$$run.$$seed.log; \
	    status=0; \
	    timeout 600 $(call SIM_RTL_RUN,$(SYNC_RANDOM_DIR)/sim.f,bagan_jc_tb,$$args +period_ns=0.8889 +sync_seed=$$seed \
	      +sync_window_ps=$(SYNC_WINDOW_PS)) > $$log 2>&1 || status=$$?; \
	    counts=$$(sed -nE 's/$(sync_random_model)/\1 \2 \3 \4/p' $$log); \
	    read -r data_old data_new release_old release_new <<< "$$counts"; \
	    if [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
	    elif ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL' $$log; then verdict="FAIL (no BENCH PASS)"; \
	    elif [ -z "$$counts" ]; then verdict="FAIL (no model summary)"; \
	    elif [ $$((data_old + data_new + release_old + release_new)) -eq 0 ]; then verdict="FAIL (no random decision)"; \
	    else verdict=PASS; fi; \
	    printf '%-9s seed %-3s %-26s data old %-7s new %-7s release old %-3s new %s\n' $$run $$seed "$$verdict" \
	      "$${data_old:--}" "$${data_new:--}" "$${release_old:--}" "$${release_new:--}"; \
	    [ "$$verdict" = PASS ] || { failed=$$((failed + 1)); grep -m 5 -E 'ERROR|Error|BENCH FAIL' $$log; }; \
	  done; \
	done; \
	echo "sync random: $$failed runs failed"; \
	test $$failed -eq 0

# Two planted faults: a design whose xq lane aligns on its own pointer, which only a
# random resolution shows, and a window of zero, in which the models never draw.
ci-sync-random-bad:
	mkdir -p $(SYNC_RANDOM_DIR)-bad
	sed -f tests/cases/sync_random_bad.sed rtl/bagan_jc.sv > $(SYNC_RANDOM_DIR)-bad/bagan_jc.sv
	! cmp -s rtl/bagan_jc.sv $(SYNC_RANDOM_DIR)-bad/bagan_jc.sv
	$(call expect_failure,$(MAKE) --no-print-directory ci-sync-random SYNC_RANDOM_DIR=$(SYNC_RANDOM_DIR)-bad/pair \
	  sync_random_rtl="$(patsubst rtl/bagan_jc.sv,$(SYNC_RANDOM_DIR)-bad/bagan_jc.sv,$(sync_random_rtl))",$(SYNC_RANDOM_DIR)-bad/pair.txt,^align .*FAIL)
	$(call expect_failure,$(MAKE) --no-print-directory -f Makefile -f tests/cases/sync_random_bad.settings.mk ci-sync-random \
	  SYNC_RANDOM_DIR=$(SYNC_RANDOM_DIR)-bad/window,$(SYNC_RANDOM_DIR)-bad/window.txt,FAIL \(no random decision\))

ci-equiv: $(BUILD)/place/placed.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/place/placed.v EQUIV_DIR=$(BUILD)/ci/equiv

ci-early: $(BUILD)/place/placed.odb $(macro_views)
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/place/placed.def --out $(BUILD)/ci/early

# The delivered configurations, release 1.7 and bagan_jc_lr 1.2: sign-off's
# bench with coverage and mutants, the flow through global placement and its
# gate, equivalence of the placed netlist with the patched RTL, and the early
# sign-off on the placed layout.
.PHONY: reset-hold-ci-bench reset-hold-ci-place reset-hold-ci-check-place reset-hold-ci-checks lr-reset-hold-ci-checks reset-hold-ci-equiv reset-hold-ci-early \
        lr-reset-hold-ci-bench lr-reset-hold-ci-place lr-reset-hold-ci-check-place lr-reset-hold-ci-equiv lr-reset-hold-ci-early

reset-hold-ci-bench: reset-hold-src
	signoff run signoff/$(DESIGN_NAME)-reset_hold.toml --only lock,design,bench,coverage,mutants -j $(CI_BENCH_THREADS) --out $(RH_DIR)/ci/bench

reset-hold-ci-place: reset-hold-place
	$(rh_make) macro-views

reset-hold-ci-check-place:
	$(rh_make) -o $(RH_DIR)/place/placed.odb check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory reset-hold-ci-checks

reset-hold-ci-checks:
	$(MAKE) --no-print-directory check-place check-place-bad check-reset-x check-reset-x-bad \
	  CHECK_DIR=$(RH_DIR)/ci/checks FLOW_VARIANT=$(RH) PLACE_DB=$(RH_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(RH_SRC)/rtl/files.f | tr '\n' ' ')"

reset-hold-ci-equiv: reset-hold-src
	@$(call need_hints,$(RH_SYNTH_DIR)/hints,reset-hold-synth)
	$(rh_equiv) EQUIV_NETLIST=$(RH_DIR)/place/placed.v EQUIV_DIR=$(RH_DIR)/ci/equiv

reset-hold-ci-early:
	test -f $(RH_DIR)/place/placed.def || { echo "no placed layout of release 1.7: run make reset-hold-ci-place"; exit 1; }
	signoff run signoff/$(DESIGN_NAME)-reset_hold.toml --early $(RH_DIR)/place/placed.def --out $(RH_DIR)/ci/early

lr-reset-hold-ci-bench: lr-reset-hold-src
	signoff run signoff/$(LR_TOP)-reset_hold.toml --only lock,design,bench,coverage,mutants -j $(CI_BENCH_THREADS) --out $(LRH_DIR)/ci/bench

lr-reset-hold-ci-place: lr-reset-hold-place
	$(lrh_make) macro-views

lr-reset-hold-ci-check-place:
	$(lrh_make) -o $(LRH_DIR)/place/placed.odb check-floorplan lr-reset-hold-floorplan-bad-run
	$(MAKE) --no-print-directory lr-reset-hold-ci-checks

lr-reset-hold-ci-checks:
	$(MAKE) --no-print-directory check-place check-place-bad check-reset-x check-reset-x-bad \
	  CHECK_DIR=$(LRH_DIR)/ci/checks FLOW_VARIANT=$(LRH) PLACE_DB=$(LRH_DIR)/place/placed.odb \
	  reset_x_rtl="$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(LRH_SRC)/rtl/files.f | tr '\n' ' ')"

lr-reset-hold-ci-equiv: lr-reset-hold-src
	@$(call need_hints,$(LRH_SYNTH_DIR)/hints,lr-reset-hold-synth)
	$(lrh_equiv) EQUIV_NETLIST=$(LRH_DIR)/place/placed.v EQUIV_DIR=$(LRH_DIR)/ci/equiv

lr-reset-hold-ci-early:
	test -f $(LRH_DIR)/place/placed.def || { echo "no placed layout of bagan_jc_lr 1.2: run make lr-reset-hold-ci-place"; exit 1; }
	signoff run signoff/$(LR_TOP)-reset_hold.toml --early $(LRH_DIR)/place/placed.def --out $(LRH_DIR)/ci/early
