# =============================================================================
# post_cts.tcl : macro clock pins joined, repair after the tree
# =============================================================================

set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

# =============================================================================
# Record banks and slices
# =============================================================================

# A bank's clock pin joins the leaf net of the nearest flop on clk, so that
# the bank is clocked with the registers around it. A slice's clock pin
# joins the root net, the earliest point of the tree, because its own tree
# must end with the top's flops.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach pin $::macro_clock_pins {
  lassign $pin inst_name term
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $term]
  if {[[$inst getMaster] getName] eq "csu_slice"} {
    $iterm connect $root_net
    continue
  }
  lassign [centre [$iterm getBBox]] x y
  set nearest ""
  set best 0
  foreach flop_name $::core_flops {
    set flop [$block findInst $flop_name]
    lassign [centre [$flop getBBox]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  $iterm connect [[$nearest findITerm CLK] getNet]
}
utl::info FLW 252 "[llength $::macro_clock_pins] macro clock pins joined to the tree"

# =============================================================================
# Repair with the built tree
# =============================================================================

# The flow's own repair in this stage is skipped, so that it runs here on
# the finished tree with the constraints read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_latency -clock clk -include_internal_latency
