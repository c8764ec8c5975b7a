# =============================================================================
# post_pdn.tcl : macro, keep-out and supply checks
# =============================================================================

source $::env(SLICE_SCRIPTS)/checks.tcl
source $::env(TOP_SCRIPTS)/checks.tcl

check_top_macros
check_keepout
check_supplies
