# =============================================================================
# post_detail_place.tcl : placement checks and DEF hand-off
# =============================================================================

source $::env(SLICE_SCRIPTS)/checks.tcl
source $::env(TOP_SCRIPTS)/checks.tcl

# Repair adds buffers after the grid is built, so their supply pins are
# joined here.
global_connect

source $::env(TOP_SCRIPTS)/spare_areas.tcl
source $::env(SLICE_SCRIPTS)/spare_place.tcl

check_top_macros
check_keepout
check_top_pins
check_top_chains
check_top_flops_lvt
check_supplies
check_legal_placement $::env(REPORTS_DIR)/3_placement_faults.rpt
check_endpoints $::env(REPORTS_DIR)/3_place_endpoints.rpt

write_def $::env(RESULTS_DIR)/3_place.def
