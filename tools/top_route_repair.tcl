# =============================================================================
# top_route_repair.tcl : repair of the routed top on extracted wires
# =============================================================================

# As in the slice, the routed top is repaired once on extracted wires and
# rerouted where cells changed.
# The detailed-route stage does not set the don't-use list, and without it
# the repair took 705 HB delay cells for hold, which cost about 2.6 times
# more at SS than at FF (run csu_top_route_08).
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The layout reads the func mode, which holds scan_en at 0 by case analysis,
# so the timer carried no slew on the scan-enable tree and the repair sized
# its buffers down unseen: a BUFx2 was left driving 38 scan-enable pins at
# 0.34 ns of slew at SS, over the 0.32 ns limit that sign-off holds every
# pin to. The case is dropped for the repair, and scan_en, which has no
# input delay, starts no timed path.
unset_case_analysis [get_ports scan_en]

repair_routed_timing -setup_margin 5 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
