# Bench runs of release 1.5's control_align test (after flow/align.mk)

.PHONY: align-bench-test align-bench-bad

ALIGN_BENCH_DIR := $(ALIGN_DIR)/bench
ALIGN_BENCH_ARGS = +test=control_align +period_ns=0.8889

# $(call align_sim_list,RTL_FILES,BENCH_DIR,LIST)
define align_sim_list
printf '%s\n' models/fakeregfile_32x46.v models/fakeregfile_64x64.v $$(cat $(1)) \
  +incdir+$(2) $(2)/jc_tb_pkg.sv $(2)/bagan_jc_tb.sv > $(3)
endef

align-bench-test: align-src
	rm -rf $(ALIGN_BENCH_DIR) && mkdir -p $(ALIGN_BENCH_DIR)
	$(call align_sim_list,$(ALIGN_SRC)/rtl/files.f,$(ALIGN_SRC)/tb,$(ALIGN_BENCH_DIR)/sim.f)
	status=0; timeout 600 $(call SIM_RTL_RUN,$(ALIGN_BENCH_DIR)/sim.f,bagan_jc_tb,$(ALIGN_BENCH_ARGS)) \
	  > $(ALIGN_BENCH_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|BENCH)' $(ALIGN_BENCH_DIR)/run.log; \
	grep -q '^BENCH PASS$$' $(ALIGN_BENCH_DIR)/run.log && test $$status -eq 0 \
	  || { echo "align-bench-test: no BENCH PASS (exit $$status)"; exit 1; }

# The new bench on a copy of release 1.4's sources. Every error is printed,
# and each must be of a kind that release 1.4's timing causes: updates with
# the old sign, latencies of -1, and the model comparison after the timed
# writes. The four named below must be among them.
ALIGN_BENCH_BAD_DIR := $(ALIGN_DIR)/bench_bad
ALIGN_BAD_SRC       := $(ALIGN_BENCH_BAD_DIR)/src
align_bad_expected  := took an update with the old sign -1 cycles from BVALID$$|acts on the LMS -1 core cycles from BVALID, not 0$$|one CONTROL write acts on the LMS in different cycles|model cycle [0-9]+: (out_(xi|xq|yi|yq) valid|register 2[0-9a-f]{2} reads)

align-bench-bad: eco-src
	rm -rf $(ALIGN_BENCH_BAD_DIR) && mkdir -p $(ALIGN_BAD_SRC)
	cp -r $(ECO_SRC)/. $(ALIGN_BAD_SRC)/
	sed -i 's|^$(ECO_SRC)/rtl/|$(ALIGN_BAD_SRC)/rtl/|' $(ALIGN_BAD_SRC)/rtl/files.f
	patch -d $(ALIGN_BAD_SRC) -p1 --no-backup-if-mismatch -s < eco/$(ALIGN)/tb.patch
	$(call align_sim_list,$(ALIGN_BAD_SRC)/rtl/files.f,$(ALIGN_BAD_SRC)/tb,$(ALIGN_BENCH_BAD_DIR)/sim.f)
	status=0; timeout 600 $(call SIM_RTL_RUN,$(ALIGN_BENCH_BAD_DIR)/sim.f,bagan_jc_tb,$(ALIGN_BENCH_ARGS) \
	  +print_limit=1000) > $(ALIGN_BENCH_BAD_DIR)/run.log 2>&1 || status=$$?; \
	log=$(ALIGN_BENCH_BAD_DIR)/run.log; \
	grep -E 'old sign|different cycles|^FIGURE|^BENCH' $$log; \
	if grep -q '^BENCH PASS' $$log; then echo "align-bench-bad: release 1.4 passed the test"; exit 1; fi; \
	errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors in test control_align$$/\1/p' $$log); \
	expected=$$(grep -cE '$(align_bad_expected)' $$log); \
	grep -q "LMS_EN set with xi's bit: xi took an update with the old sign -1 cycles from BVALID" $$log \
	  && grep -q 'LMS_FREEZE cleared with the bits from 0110 to 1001: xi took an update with the old sign' $$log \
	  && grep -q 'one CONTROL write acts on the LMS in different cycles: TERR_INVERT 0, LMS_EN -1, LMS_FREEZE -1, BYPASS -1' $$log \
	  && grep -qE 'model cycle [0-9]+: register 2[0-9a-f]{2} reads' $$log \
	  && test -n "$$errors" && test "$$errors" -eq "$$expected" \
	  || { echo "align-bench-bad: not the expected failure ($${errors:-no} errors, $$expected of the expected kinds, exit $$status)"; exit 1; }; \
	echo "align-bench-bad: release 1.4 failed with $$errors errors, all of the expected kinds (exit $$status)"
