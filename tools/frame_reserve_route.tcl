# =============================================================================
# frame_reserve_route.tcl : extraction and route mending of the reserve ECO
# =============================================================================

proc eco_extract_for_timing {rules} {
  extract_parasitics -for_timing -exact -ext_model_file $rules
}

proc eco_extract {rules} {
  extract_parasitics -exact -ext_model_file $rules
}

proc eco_finish_route {} {
  set markers [finish_route]
  if {$markers > 0} {
    utl::error FLW 291 "$markers router markers left"
  }
}

proc eco_check_wiring {} {
  set faults [check_wiring]
  if {$faults > 0} {
    utl::error FLW 292 "$faults wiring faults"
  }
}
