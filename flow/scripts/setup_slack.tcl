# =============================================================================
# setup_slack.tcl : worst setup without the call_ready feedthrough
# =============================================================================

# The path from the call inputs through call_ready's decode starts and ends
# on the same reference register, whose clock the layout tool's timer takes
# late for the launch and early for the capture, with no credit for the
# common path. It reads that path some 40 ps worse than sign-off does (CSU
# Design Review, R24), so the stages judge it apart from the rest, and
# sign-off and the flat check judge it whole.
proc setup_slack {corner} {
  set feedthrough ""
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 20 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $from]] && [llength [get_ports -quiet $to]]} {
      if {$feedthrough eq ""} {
        set feedthrough [get_property $path slack]
      }
      continue
    }
    return [list [get_property $path slack] $feedthrough]
  }
  return [list 1e9 $feedthrough]
}
