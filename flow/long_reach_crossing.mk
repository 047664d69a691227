# bagan_jc_lr 1.1: bagan_jc_lr 1.0 with the configuration crossing registered
# on the core side, in $(LRC_DIR)

LRC          := long_reach_crossing
LRC_DIR      := $(BUILD)/$(LRC)
LRC_SRC      := $(LRC_DIR)/src
LRC_PATCHES  := $(sort $(wildcard derivative/$(LRC)/*.patch))

# patched sources
# bagan_jc_lr 1.0's patches, then this release's, on a copy of the released
# sources.
.PHONY: lr-crossing-src
lr-crossing-src: $(LRC_SRC)/rtl/files.f

$(LRC_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES) $(LRC_PATCHES) $(eco_copied_files) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(LRC_SRC)/rtl/files.f: $(LRC_DIR)/src.sha
	rm -rf $(LRC_SRC) && mkdir -p $(LRC_SRC)
	cp -r --parents $(ECO_COPIED) $(LRC_SRC)/
	find $(LRC_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES) $(LR_PATCHES) $(LRC_PATCHES); do patch -d $(LRC_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(LRC_SRC)/rtl/|' $@
