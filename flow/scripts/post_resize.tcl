# =============================================================================
# post_resize.tcl : setup repair after global placement
# =============================================================================

# The flow repairs timing only from the clock tree on, by which time the
# placement of the merge and grouper loops is fixed. A first setup repair on
# the global placement lets the legalizer and the tree see the resized cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# =============================================================================
# Port buffers
# =============================================================================

# The setup repair after global routing removed call_data[41]'s buffer
# together with the hold buffer put ahead of it, and left logic on the
# port. Every buffer on a port is kept from later repairs.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      incr port_buffers
    }
  }
}
utl::info FLW 198 "$port_buffers port buffers kept from repair"

# =============================================================================
# Scan enable limits
# =============================================================================

# The timer leaves out the limits on nets that case analysis holds
# constant, and sign-off does not. The scan enable's tree is repaired with
# its case analysis lifted, since an INVx1 on ten INVx4 there reached
# 483 ps of slew at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
