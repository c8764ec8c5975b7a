# =============================================================================
# post_floorplan.tcl : scan swap and constraint checks
# =============================================================================

source $::env(SLICE_SCRIPTS)/scan_swap.tcl
source $::env(SLICE_SCRIPTS)/checks.tcl

check_constraint_matches $::env(TOP_SDC_FILE)
check_endpoints $::env(REPORTS_DIR)/2_floorplan_endpoints.rpt 1
