# =============================================================================
# metal_route_detail.tcl : detail routing and wiring check of the metal ECO
# =============================================================================

# Antenna cures are left out, because they add cells and may move wires
# that came from the DEF. The route carries no timing, so none is read.
proc metal_route_detail {low high} {
  detailed_route -bottom_routing_layer $low -top_routing_layer $high \
    -skip_antennas -no_timing -verbose 1
}

proc metal_route_check {} {
  set faults [check_wiring -verbose]
  if {$faults > 0} {
    utl::error FLW 421 "$faults wiring faults after the route"
  }
}

# The wiring check of a whole routed DEF, with its fault list, one fault a
# line ("Open NET LAYER (x, y)", "DeadEnd NET LAYER (x, y)"), for the rule
# check of the route's output to read.
proc metal_route_wiring_faults {} {
  utl::redirectStringBegin
  set count [check_wiring -verbose]
  set text [utl::redirectStringEnd]
  return [list $count $text]
}
