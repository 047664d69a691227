# Liberty table ranges of every timing arc on a routed layout, included by the top Makefile

# Every input defaults to release 1.0 and can be pointed at another layout.
# The targets read what is there and never start the layout or the views.
TABLE_RANGE_DB       ?= $(BUILD)/final/$(DESIGN_NAME).odb
TABLE_RANGE_SPEF_DIR ?= $(BUILD)/signoff_full/parasitics
TABLE_RANGE_SDC      ?= constraints/bagan_jc_func.sdc
TABLE_RANGE_CORNERS  ?= SS TT FF
TABLE_RANGE_MACROS   ?= $(macro_views)
TABLE_RANGE_DIR      ?= $(BUILD)/table_range
TABLE_RANGE_THREADS  ?= 4
# --allow-below reports arcs under the smallest index without failing on them
TABLE_RANGE_OPTIONS  ?=

table_range_inputs = $(TABLE_RANGE_DB) $(TABLE_RANGE_SDC) $(TABLE_RANGE_MACROS) \
  $(foreach corner,$(TABLE_RANGE_CORNERS),$(TABLE_RANGE_SPEF_DIR)/$(corner).spef)

.PHONY: table-range table-range-bad

# One session for each corner, one after the other, each followed by the
# comparison with that corner's libraries. A session that fails stops the
# target, and every corner is compared before the verdict.
table-range:
	@for input in $(table_range_inputs); do \
	  test -f $$input || { echo "table-range: no input $$input"; exit 1; }; done
	rm -rf $(TABLE_RANGE_DIR) && mkdir -p $(TABLE_RANGE_DIR)
	failed=""; for corner in $(TABLE_RANGE_CORNERS); do \
	  libs="$${LIB_FILES//_SS_/_$${corner}_}"; \
	  run=$(TABLE_RANGE_DIR)/$$corner; \
	  STAGE_INPUT=$(TABLE_RANGE_DB) TABLE_RANGE_SDC=$(TABLE_RANGE_SDC) \
	  TABLE_RANGE_SPEF=$(TABLE_RANGE_SPEF_DIR)/$$corner.spef TABLE_RANGE_OUT=$$run.tsv \
	  LIB_FILES="$$libs" MACRO_LIB_FILES='$(TABLE_RANGE_MACROS)' \
	    $(PNR_RUN_AT) $(TABLE_RANGE_THREADS) scripts/table_range.tcl > $$run.log 2>&1 || \
	    { tail -20 $$run.log; echo "table-range: session at $$corner failed"; exit 1; }; \
	  python3 scripts/table_range.py --dump $$run.tsv --corner $$corner $(TABLE_RANGE_OPTIONS) \
	    $$(printf -- '--lib %s ' $$libs $(TABLE_RANGE_MACROS)) | tee $$run.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$corner"; \
	done; \
	cat $(addprefix $(TABLE_RANGE_DIR)/,$(addsuffix .txt,$(TABLE_RANGE_CORNERS))) > $(TABLE_RANGE_DIR)/report.txt; \
	if test -n "$$failed"; then echo "table-range: FAIL at$$failed" | tee -a $(TABLE_RANGE_DIR)/report.txt; exit 1; fi; \
	echo "table-range: PASS at $(TABLE_RANGE_CORNERS)" | tee -a $(TABLE_RANGE_DIR)/report.txt

# The SS parasitics with 500 fF more on one net, timed at SS alone. The
# default net is release 1.2's _07802_, the SN output of a full adder into a
# register-file data pin, and the arcs into that output must be reported
# above their load range.
TABLE_RANGE_BAD_NET ?= _07802_
table_range_bad_dir  = $(TABLE_RANGE_DIR)_bad

table-range-bad:
	@test -f $(TABLE_RANGE_SPEF_DIR)/SS.spef || { echo "table-range-bad: no input $(TABLE_RANGE_SPEF_DIR)/SS.spef"; exit 1; }
	rm -rf $(table_range_bad_dir) && mkdir -p $(table_range_bad_dir)/parasitics
	awk -v net='$(TABLE_RANGE_BAD_NET)' -f tests/cases/table_range_bad.awk $(TABLE_RANGE_SPEF_DIR)/SS.spef \
	  > $(table_range_bad_dir)/parasitics/SS.spef
	! cmp -s $(TABLE_RANGE_SPEF_DIR)/SS.spef $(table_range_bad_dir)/parasitics/SS.spef
	$(call expect_failure,$(MAKE) --no-print-directory table-range TABLE_RANGE_CORNERS=SS \
	  TABLE_RANGE_SPEF_DIR=$(table_range_bad_dir)/parasitics TABLE_RANGE_DIR=$(table_range_bad_dir)/run \
	  TABLE_RANGE_OPTIONS=--allow-below,$(table_range_bad_dir)/report.txt,^ +above .* load [0-9.]+ fF outside .*net $(TABLE_RANGE_BAD_NET)\b)
