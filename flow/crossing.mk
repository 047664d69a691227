# Release 1.6: release 1.5's function with the configuration crossing
# registered on the core side, in $(CROSSING_DIR)

CROSSING          := crossing
CROSSING_DIR      := $(BUILD)/$(CROSSING)
CROSSING_SRC      := $(CROSSING_DIR)/src
CROSSING_PATCHES  := $(sort $(wildcard eco/$(CROSSING)/*.patch))

# patched sources
# Release 1.1's patches, then release 1.5's, then this release's, on a copy
# of the released sources.
.PHONY: crossing-src
crossing-src: $(CROSSING_SRC)/rtl/files.f

$(CROSSING_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ALIGN_PATCHES) $(CROSSING_PATCHES) $(eco_copied_files) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(CROSSING_SRC)/rtl/files.f: $(CROSSING_DIR)/src.sha
	rm -rf $(CROSSING_SRC) && mkdir -p $(CROSSING_SRC)
	cp -r --parents $(ECO_COPIED) $(CROSSING_SRC)/
	find $(CROSSING_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO_PATCHES) $(ALIGN_PATCHES) $(CROSSING_PATCHES); do patch -d $(CROSSING_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done
	sed -i 's|^rtl/|$(CROSSING_SRC)/rtl/|' $@
