# =============================================================================
# post_pdn.tcl : macro and supply checks
# =============================================================================

source $::env(SLICE_SCRIPTS)/checks.tcl

check_macros
check_supplies
