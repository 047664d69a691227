# Clock pair: sign-off's slack with clk_cfg's source latency moved to each
# edge of the window that the chip keeps (constraints/clk_cfg_late.sdc and
# clk_cfg_early.sdc), on a routed layout. Setup at SS and hold at SS and FF
# in the functional mode must pass on the current releases (1.7 and
# bagan_jc_lr 1.2), and the same timing must fail on release 1.5 and
# bagan_jc_lr 1.0, which cross without the core copies.
CLOCK_PAIR_DIR      ?= $(BUILD)/clock_pair
CLOCK_PAIR_THREADS  ?= 4
CLOCK_PAIR_CONFIGS  ?= $(DESIGN_NAME)-reset_hold $(LR_TOP)-reset_hold
CLOCK_PAIR_EARLIER  ?= $(DESIGN_NAME)-align $(LR_TOP)

clock_pair_run = \
  run_edge() { \
    name=$$1-clk_cfg_$$2; \
    python3 scripts/clock_pair.py config signoff/$$1.toml constraints/clk_cfg_$$2.sdc clk_cfg_$$2 \
      $(CLOCK_PAIR_DIR)/$$name.toml || return 2; \
    signoff run $(CLOCK_PAIR_DIR)/$$name.toml --only slack -j $(CLOCK_PAIR_THREADS) \
      --out $(CLOCK_PAIR_DIR)/$$name > $(CLOCK_PAIR_DIR)/$$name.log 2>&1; \
    tail -1 $(CLOCK_PAIR_DIR)/$$name.log; \
    python3 scripts/clock_pair.py judge $(CLOCK_PAIR_DIR)/$$name/report.json $$name; \
  }

.PHONY: clock-pair clock-pair-bad
clock-pair:
	mkdir -p $(CLOCK_PAIR_DIR)
	@$(clock_pair_run); status=0; \
	for config in $(CLOCK_PAIR_CONFIGS); do for edge in late early; do \
	  run_edge $$config $$edge || status=1; \
	done; done; exit $$status

# Each earlier layout must miss at one edge at least, and every run must be
# judged.
clock-pair-bad:
	mkdir -p $(CLOCK_PAIR_DIR)
	@$(clock_pair_run); status=0; \
	for config in $(CLOCK_PAIR_EARLIER); do missed=0; \
	  for edge in late early; do \
	    run_edge $$config $$edge; result=$$?; \
	    if [ $$result -eq 1 ]; then missed=$$((missed + 1)); elif [ $$result -ne 0 ]; then status=1; fi; \
	  done; \
	  if [ $$missed -eq 0 ]; then echo "clock-pair-bad: $$config met both edges"; status=1; \
	  else echo "clock-pair-bad: $$config missed at $$missed of 2 edges"; fi; \
	done; exit $$status
