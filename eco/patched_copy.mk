# =============================================================================
# patched_copy.mk : patched copy of the RTL and bench, per revision
# =============================================================================

# $(call patched_copy,PREFIX,NAME,PATCHES) gives the target NAME-copy, which
# copies rtl/ and tb/ to build/NAME/ and applies PATCHES there in order, and
# the variables PREFIX_DIR, PREFIX_SUM, PREFIX_STAMP and PREFIX_PATCHES. The
# recipes are expanded twice (call, then eval), so a shell variable is written
# with four dollar signs.
define patched_copy
$(1)_DIR     := $$(BUILD_DIR)/$(2)
$(1)_SUM     := $$($(1)_DIR)/inputs.sha256
$(1)_STAMP   := $$($(1)_DIR)/patched.stamp
$(1)_PATCHES := $(3)

.PHONY: $(2)-copy

$(2)-copy: $$($(1)_STAMP)

# Inputs by content

# The sum is made on every run and replaced only when a frozen source or a
# patch changes in content, or a file comes or goes, so the copy below is
# redone on content and not on dates.
$$($(1)_SUM): $(2)-force
	mkdir -p $$($(1)_DIR)
	{ find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; \
	  for patch in $$($(1)_PATCHES); do \
	    if [ -f $$$$patch ]; then sha256sum $$$$patch; else echo "absent $$$$patch"; fi; \
	  done; } > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)-force:

# Copy and patch

# Each patch is a -p1 diff against the tree that the patches before it leave.
# A patch that is absent is skipped, and one that does not apply cleanly
# stops the build.
$$($(1)_STAMP): $$($(1)_SUM)
	rm -rf $$($(1)_DIR)/rtl $$($(1)_DIR)/tb $$@
	cp -r rtl tb $$($(1)_DIR)/
	for patch in $$($(1)_PATCHES); do \
	  if [ ! -f $$$$patch ]; then echo "$(2)-copy: $$$$patch absent, skipped"; continue; fi; \
	  echo "$(2)-copy: applying $$$$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$($(1)_DIR) < $$$$patch \
	    || { echo "$(2)-copy: ERROR $$$$patch does not apply to the frozen sources" >&2; exit 1; }; \
	done
	touch $$@
endef
