# =============================================================================
# setup_slack.tcl : worst setup without the call_ready feedthrough
# =============================================================================

# The path from the call inputs through call_ready's decode starts and ends
# on the same reference register, whose clock the layout tool's timer takes
# late for the launch and early for the capture, with no credit for the
# common path. It reads that path some 40 ps worse than sign-off does (CSU
# Design Review, R24), so the stages judge it apart from the rest, and
# sign-off and the flat check judge it whole.
proc feedthrough_path {path} {
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  return [expr {[llength [get_ports -quiet $from]] && [llength [get_ports -quiet $to]]}]
}

# Worst path but the feedthrough, or "", and the feedthrough's slack, or "".
proc worst_setup_path {corner} {
  set feedthrough ""
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 20 -sort_by_slack] {
    if {[feedthrough_path $path]} {
      if {$feedthrough eq ""} {
        set feedthrough [get_property $path slack]
      }
      continue
    }
    return [list $path $feedthrough]
  }
  return [list "" $feedthrough]
}

proc setup_slack {corner} {
  lassign [worst_setup_path $corner] path feedthrough
  if {$path eq ""} {
    return [list 1e9 $feedthrough]
  }
  return [list [get_property $path slack] $feedthrough]
}
