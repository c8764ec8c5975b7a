# =============================================================================
# reserve.mk : revision 2 (frame reserve), patched copy of the RTL and bench
# =============================================================================

# Included ahead of the tool includes, which use the patched tree. The default
# goal is handed back at the end so that a plain make still builds the base.
reserve_saved_goal := $(.DEFAULT_GOAL)

RESERVE_DIR     := $(BUILD_DIR)/reserve
RESERVE_SUM     := $(RESERVE_DIR)/inputs.sha256
RESERVE_STAMP   := $(RESERVE_DIR)/patched.stamp
RESERVE_PATCHES := eco/frame_reserve_rtl.patch eco/frame_reserve_tb.patch

.PHONY: reserve-copy

reserve-copy: $(RESERVE_STAMP)

# =============================================================================
# Inputs by content
# =============================================================================

# The sum is made on every run and replaced only when a frozen source or a
# patch changes in content, or a file comes or goes, so the copy below is
# redone on content and not on dates.
$(RESERVE_SUM): reserve-force
	mkdir -p $(RESERVE_DIR)
	{ find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; \
	  for patch in $(RESERVE_PATCHES); do \
	    if [ -f $$patch ]; then sha256sum $$patch; else echo "absent $$patch"; fi; \
	  done; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

reserve-force:

# =============================================================================
# Copy and patch
# =============================================================================

# Each patch is a -p1 diff against the frozen rtl/ and tb/, applied in the
# copy. A patch that is absent is skipped, and one that does not apply cleanly
# stops the build.
$(RESERVE_STAMP): $(RESERVE_SUM)
	rm -rf $(RESERVE_DIR)/rtl $(RESERVE_DIR)/tb $@
	cp -r rtl tb $(RESERVE_DIR)/
	for patch in $(RESERVE_PATCHES); do \
	  if [ ! -f $$patch ]; then echo "reserve-copy: $$patch absent, skipped"; continue; fi; \
	  echo "reserve-copy: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RESERVE_DIR) < $$patch \
	    || { echo "reserve-copy: ERROR $$patch does not apply to the frozen sources" >&2; exit 1; }; \
	done
	touch $@

.DEFAULT_GOAL := $(reserve_saved_goal)
