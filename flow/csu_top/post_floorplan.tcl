# =============================================================================
# post_floorplan.tcl : scan swap and constraint checks
# =============================================================================

source $::env(SLICE_SCRIPTS)/scan_swap.tcl
source $::env(SLICE_SCRIPTS)/checks.tcl

check_constraint_matches $::env(TOP_SDC_FILE)
check_endpoints $::env(REPORTS_DIR)/2_floorplan_endpoints.rpt 1

# =============================================================================
# Scheduler nets
# =============================================================================

# Each scheduler port lies over its slice pin, so its net has no length.
# The placement estimates lead such a net round the slice's obstructions,
# and repair then buffered it from the band, so these nets are kept as
# they are.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(call|ret|issue|frame)_.*_q[0-3](\[[0-9]+\])?$} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 226 "$kept scheduler nets kept from repair"
