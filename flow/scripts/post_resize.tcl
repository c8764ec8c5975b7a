# =============================================================================
# post_resize.tcl : output buffers and repair after global placement
# =============================================================================

# =============================================================================
# Scheduler output buffers
# =============================================================================

# The placer put each output's port buffer beside its driver, up to 143 um
# from the pin, so the buffer drove the whole wire and the slice's outputs
# reached the top's port strip with slews near 300 ps at SS. Each output's
# buffer is therefore an LVT BUFx4, sized for the strip's input, and stands
# in the rows under its pin. The rows are taken in turn in pin order, as in
# the top's strip, and the wire from the driver is left to repair.
# call_ready's decode crosses the strip twice in one cycle, so its buffer
# is an SLVT BUFx6f, as repair had made it before.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ready_master  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set output_rows 4

set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [expr {[$core yMax] - [$box yMax]}] $row]
}
set depths [lrange [lsort -integer -unique [lmap pair $row_list {lindex $pair 0}]] 0 [expr {$output_rows - 1}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [$master isBlock] ||
      [string match ENDCAP* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]} {
    set box [$inst getBBox]
    lappend ::output_taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc output_site_free {x0 y0 x1 y1} {
  foreach box $::output_taken_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(call_ready|ret_ready|issue_|frame_)} [$bterm getName]]} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 293 "output [$bterm getName] has no port buffer"
  }
  set box [$bterm getBBox]
  set master $output_master
  if {[$bterm getName] eq "call_ready"} {
    set master $ready_master
  }
  lappend outputs [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer $master]
}

set placed 0
set worst  0
set rank   0
foreach pair [lsort -integer -index 0 $outputs] {
  lassign $pair pin_x buffer master
  $buffer swapMaster $master
  set depth [lindex $depths [expr {$rank % $output_rows}]]
  incr rank
  set found ""
  foreach row_pair $row_list {
    lassign $row_pair row_depth row
    set box [$row getBBox]
    if {$row_depth != $depth || $pin_x < [$box xMin] || $pin_x > [$box xMax]} {
      continue
    }
    set site_w [$row getSpacing]
    set width  [$master getWidth]
    set origin [lindex [$row getOrigin] 0]
    set want   [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / double($site_w)) * $site_w}]
    for {set step 0} {$step < 400 && $found eq ""} {incr step} {
      foreach x [list [expr {$want + $step * $site_w}] [expr {$want - $step * $site_w}]] {
        if {$found eq "" && $x >= [$box xMin] && $x + $width <= [$box xMax] &&
            [output_site_free $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
          set found [list $x [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 294 "no free site under the pin of [$buffer getName]"
  }
  lassign $found x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend ::output_taken_boxes [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  set worst [expr {max($worst, abs($x + [$master getWidth] / 2.0 - $pin_x) / $dbu)}]
  incr placed
}
utl::info FLW 295 [format "%d scheduler output buffers placed under their pins, at most %.2f um off" $placed $worst]

estimate_parasitics -placement
repair_design

# =============================================================================
# Setup repair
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
# Call input buffers
# =============================================================================

# The header's decode and the beat registers hang on the call inputs' port
# buffers, which are kept from later repair below. A BUFx2 there took 35 ps
# into 9.6 fF on the path to the free count, so a call input's buffer that
# drives more than 4 fF is made a BUFx4f before it is kept.
set call_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set call_sized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^call_(valid|data)} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" &&
          [get_property [get_nets [[$out getNet] getName]] capacitance] > 4.0} {
        $inst swapMaster $call_master
        incr call_sized
      }
    }
  }
}
utl::info FLW 296 "$call_sized call input buffers sized up"
estimate_parasitics -placement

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
