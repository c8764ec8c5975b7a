# =============================================================================
# slice_route.tcl : extraction, routed repair and route mending, slice stages
# =============================================================================

proc route_extract_for_timing {rules} {
  extract_parasitics -for_timing -exact -ext_model_file $rules
}

proc route_extract {rules} {
  extract_parasitics -exact -ext_model_file $rules
}

# The same margins as the flow's repair on extracted wires.
proc route_repair_routed {rules} {
  repair_routed_timing -setup_margin 5 -hold_margin 8 \
    -extract_args [list -exact -ext_model_file $rules]
}

proc route_finish {} {
  set markers [finish_route]
  if {$markers > 0} {
    utl::error FLW 193 "$markers router markers left"
  }
}

proc route_check_wiring {} {
  set faults [check_wiring]
  if {$faults > 0} {
    utl::error FLW 194 "$faults wiring faults"
  }
}
