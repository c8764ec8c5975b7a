# =============================================================================
# reserve8.mk : revision 3 (eight-frame reserve), patched copy
# =============================================================================

# Revision 3 is revision 2's copy with its own two patches on top.
reserve8_saved_goal := $(.DEFAULT_GOAL)

$(eval $(call patched_copy,RESERVE8,reserve8,$(RESERVE_PATCHES) eco/frame_reserve8_rtl.patch eco/frame_reserve8_tb.patch))

.DEFAULT_GOAL := $(reserve8_saved_goal)
