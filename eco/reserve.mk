# =============================================================================
# reserve.mk : revision 2 (frame reserve), patched copy of the RTL and bench
# =============================================================================

# Included ahead of the tool includes, which use the patched tree. The default
# goal is handed back at the end so that a plain make still builds the base.
reserve_saved_goal := $(.DEFAULT_GOAL)

$(eval $(call patched_copy,RESERVE,reserve,eco/frame_reserve_rtl.patch eco/frame_reserve_tb.patch))

.DEFAULT_GOAL := $(reserve_saved_goal)
