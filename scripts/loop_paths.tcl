# =============================================================================
# loop_paths.tcl : worst paths of the slice's two one-cycle loops
# =============================================================================

# Runs in OpenSTA (sta) on a signed-off slice: its netlist and sign-off's SS
# parasitics (NETLIST, SPEF). The return merge closes on the stack's top
# entries (g_top's entry_q) and the grouper on its remaining masks.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design csu_slice
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Each loop is reported closed on itself and from any start into it.
proc worst {label from to} {
  set ends [find_timing_paths {*}$from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "loop $label: no path"
    exit 1
  }
  set end [lindex $ends 0]
  puts [format "loop %s: worst slack %.1f ps at %s" $label [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  report_checks {*}$from -to $to -path_delay max -format full -digits 1
}

foreach {loop pattern} {merge u_stack.g_top*.entry_q* grouper u_grouper.remaining_q*} {
  set registers [get_cells $pattern]
  if {[llength $registers] == 0} {
    puts "loop $loop: no registers match $pattern"
    exit 1
  }
  worst "$loop closed" [list -from $registers] $registers
  worst "$loop into" {} $registers
}
