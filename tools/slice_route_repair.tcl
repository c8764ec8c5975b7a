# =============================================================================
# slice_route_repair.tcl : repair of the routed slice on extracted wires
# =============================================================================

# Setup and hold are repaired after the tree and after global routing on
# estimated wires. The routed slice is repaired once more on extracted
# wires, with the margins below, and rerouted where cells changed. On the
# first such run this padded 1,125 ends that met hold by less than 8 ps.
# The detailed-route stage does not set the don't-use list, and without it
# the repair took 2 HB delay cells for hold (run csu_slice_route_11), which
# the settings bar, as in the top's hook.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

repair_routed_timing -setup_margin 5 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The repair's timer leaves out the limits on nets that case analysis holds
# constant, which sign-off judges. A last round on design rules alone is
# made with the scan enable's case analysis lifted, after the hold padding,
# which can size drivers down.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 1 -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_case_analysis 0 [get_ports scan_en]
