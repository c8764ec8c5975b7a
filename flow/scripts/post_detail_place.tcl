# =============================================================================
# post_detail_place.tcl : placement checks and DEF hand-off
# =============================================================================

source $::env(SLICE_SCRIPTS)/checks.tcl

# Repair adds buffers after the grid is built, so their supply pins are
# joined here.
global_connect

source $::env(SLICE_SCRIPTS)/spare_areas.tcl
source $::env(SLICE_SCRIPTS)/spare_place.tcl

check_macros
check_supplies
check_legal_placement $::env(REPORTS_DIR)/3_placement_faults.rpt
check_endpoints $::env(REPORTS_DIR)/3_place_endpoints.rpt

write_def $::env(RESULTS_DIR)/3_place.def
