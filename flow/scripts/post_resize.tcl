# =============================================================================
# post_resize.tcl : setup repair after global placement
# =============================================================================

# The flow repairs timing only from the clock tree on, by which time the
# placement of the merge and grouper loops is fixed. A first setup repair on
# the global placement lets the legalizer and the tree see the resized cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
