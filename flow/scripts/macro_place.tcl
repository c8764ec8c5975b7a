# =============================================================================
# macro_place.tcl : frame banks and stack macros by query
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {block master_name} {
  set master [[$block getDataBase] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# =============================================================================
# Frame banks
# =============================================================================

# Every macro is placed without -exact, so that place_macro moves it by a
# few nm until its M4 pins lie on tracks. Placed exactly, no pin of any
# macro had an access point and global routing stopped.

# Two banks stand stacked in each south corner, flush with the core edges.
# The pins lie on the macro's west edge, so the west pair is mirrored (MY)
# to turn them toward the centre.
set banks [macros_of $block fakeram7_64x256]
if {[llength $banks] != 4} {
  utl::error FLW 101 "expected 4 frame banks (fakeram7_64x256), found [llength $banks]"
}
lassign [master_size $block fakeram7_64x256] bank_w bank_h

set bank_x(west) $core_x0
set bank_x(east) [expr {$core_x1 - $bank_w}]
set bank_orient(west) MY
set bank_orient(east) R0

# The upper bank stands 2.16 um (eight rows) above the lower one. Abutted,
# the lower bank's clock pin at its top corner had no room for a wire, and
# the router left spacing faults and shorts there.
set bank_gap 2.16

foreach name $banks side {west west east east} level {0 1 0 1} {
  set y [expr {$core_y0 + $level * ($bank_h + $bank_gap)}]
  place_macro -macro_name $name -location [list $bank_x($side) $y] \
    -orientation $bank_orient($side)
}

# =============================================================================
# Stack macros
# =============================================================================

# The two level macros stand back to back on the vertical centreline, south
# of the core centre, with their pins facing out to either side. The merge
# logic and the stack top entries are kept just north of them by guides.
set levels [macros_of $block fakeram7_128x64]
if {[llength $levels] != 2} {
  utl::error FLW 102 "expected 2 stack macros (fakeram7_128x64), found [llength $levels]"
}
lassign [master_size $block fakeram7_128x64] level_w level_h

set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set level_y  [expr {$core_y0 + round(($centre_y - 6.0 - $level_h - $core_y0) / 0.27) * 0.27}]

place_macro -macro_name [lindex $levels 0] -location [list [expr {$centre_x - $level_w}] $level_y] \
  -orientation R0
place_macro -macro_name [lindex $levels 1] -location [list $centre_x $level_y] \
  -orientation MY

foreach name [concat $banks $levels] {
  [$block findInst $name] setPlacementStatus FIRM
}
