# =============================================================================
# slice_fix_route.tcl : extraction, repair and route mending of the closure fixes
# =============================================================================

proc fix_extract_for_timing {rules} {
  extract_parasitics -for_timing -exact -ext_model_file $rules
}

proc fix_extract {rules} {
  extract_parasitics -exact -ext_model_file $rules
}

# The same margins as the flow's repair on extracted wires.
proc fix_repair_routed {rules} {
  repair_routed_timing -setup_margin 5 -hold_margin 8 \
    -extract_args [list -exact -ext_model_file $rules]
}

proc fix_finish_route {} {
  set markers [finish_route]
  if {$markers > 0} {
    utl::error FLW 193 "$markers router markers left"
  }
}

proc fix_check_wiring {} {
  set faults [check_wiring]
  if {$faults > 0} {
    utl::error FLW 194 "$faults wiring faults"
  }
}
