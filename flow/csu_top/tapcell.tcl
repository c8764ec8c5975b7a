# =============================================================================
# tapcell.tcl : rows cut at the keep-out, then taps
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Rows around the keep-out
# =============================================================================

# The rows are cut at the keep-out, so that each half gets its own end taps
# and no tap is placed inside it.
set half [expr {$::env(KEEPOUT_SIDE) / 2.0}]
set keepout_x0 [expr {round(($::env(KEEPOUT_X) - $half) * $dbu)}]
set keepout_x1 [expr {round(($::env(KEEPOUT_X) + $half) * $dbu)}]
set keepout_y0 [expr {round(($::env(KEEPOUT_Y) - $half) * $dbu)}]
set keepout_y1 [expr {round(($::env(KEEPOUT_Y) + $half) * $dbu)}]

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 ||
      [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set site    [$row getSite]
  set step    [$row getSpacing]
  set orient  [$row getOrient]
  set name    [$row getName]
  lassign [$row getOrigin] x y
  set row_end [$box xMax]
  odb::dbRow_destroy $row

  # The west half stops a whole site short of the hole, because the last
  # whole site left its rails 0.018 um from the edge, inside the M1 and M2
  # end-of-line rules for a monitor shape there.
  set west_sites [expr {($keepout_x0 - $x) / $step - 1}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$x + int(ceil(($keepout_x1 - $x) / double($step))) * $step}]
  set east_sites [expr {($row_end - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
  }
  incr cut
}
utl::info FLW 211 "$cut rows cut at the keep-out"

# =============================================================================
# Taps
# =============================================================================

tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)
