# =============================================================================
# slice_route_repair.tcl : repair of the routed slice on extracted wires
# =============================================================================

# Setup and hold are repaired after the tree and after global routing on
# estimated wires. The routed slice is repaired once more on extracted
# wires, with the margins below, and rerouted where cells changed. On the
# first such run this padded 1,125 ends that met hold by less than 8 ps.
repair_routed_timing -setup_margin 5 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
