# =============================================================================
# top_route_repair.tcl : repair of the routed top on extracted wires
# =============================================================================

# As in the slice, the routed top is repaired once on extracted wires and
# rerouted where cells changed.
repair_routed_timing -setup_margin 5 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
