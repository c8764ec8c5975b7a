# =============================================================================
# floorplan.tcl : slices, record banks, keep-out and channels
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc micron_box {inst} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# =============================================================================
# Slices
# =============================================================================

# Slices 0 and 1 form the north row and 2 and 3 the south row. Each is
# mirrored so that its scheduler edge (north in the slice) faces the die
# edge across the port strip and its record edge faces the band.
set slice_w $::env(SLICE_WIDTH)
set slice_h $::env(SLICE_HEIGHT)
set strip   $::env(PORT_STRIP)
set east_x  [expr {$die_w - $slice_w}]
set north_y [expr {$die_h - $strip - $slice_h}]
set south_y $strip

set slice_place {
  0 {0 north R0}
  1 {1 north MY}
  2 {0 south MX}
  3 {1 south R180}
}

set slices [instances_of $block csu_slice]
if {[llength $slices] != 4} {
  utl::error FLW 201 "expected 4 instances of csu_slice, found [llength $slices]"
}

# The die was sized from the outline in the settings, so the abstract read
# here must have that outline.
set slice_master [[lindex $slices 0] getMaster]
set abstract_w [expr {[$slice_master getWidth] / double($dbu)}]
set abstract_h [expr {[$slice_master getHeight] / double($dbu)}]
if {abs($abstract_w - $slice_w) > 0.001 || abs($abstract_h - $slice_h) > 0.001} {
  utl::error FLW 206 "slice abstract is $abstract_w x $abstract_h um, the die was sized for $slice_w x $slice_h um"
}

# The slices meet the die's east and west edges, past the last whole site,
# where the macro placer refuses them, so they are placed through the
# database. A mirrored copy's M5 pins can lie off the top's tracks, and the
# copy is then moved toward the channel onto them (0.012 um for slices 1
# and 3 of the earlier 193.05 um slice, none for the 194.508 um slice).
set tech     [[ord::get_db] getTech]
set m5_grid  [$block findTrackGrid [$tech findLayer M5]]
set track_x  [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $track_x}]

foreach inst $slices {
  if {![regexp {([0-3])$} [$inst getName] -> quadrant]} {
    utl::error FLW 202 "slice [$inst getName] has no quadrant number"
  }
  lassign [dict get $slice_place $quadrant] column row orient
  set x [expr {round(($column ? $east_x : 0.0) * $dbu)}]
  set y [expr {round(($row eq "north" ? $north_y : $south_y) * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y

  set pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin $iterm
      break
    }
  }
  set pin_box [$pin getBBox]
  set offset [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $track_x) % $m5_pitch}]
  if {$offset != 0} {
    set shift [expr {$column ? -$offset : $m5_pitch - $offset}]
    $inst setLocation [expr {$x + $shift}] $y
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 203 [format "%s %s at (%.3f %.3f %.3f %.3f)" [$inst getName] $orient {*}[micron_box $inst]]
}

# =============================================================================
# Record banks
# =============================================================================

# Two banks stand back to back on each side of the keep-out, upright so that
# the M5 straps cross their M4 rails. The outer bank of each pair faces its
# pins toward the slices' record ports and the inner one toward the keep-out,
# where the arbiters sit in the band above and below it.
set keepout_half [expr {$::env(KEEPOUT_SIDE) / 2.0}]
set keepout_x0 [expr {$::env(KEEPOUT_X) - $keepout_half}]
set keepout_x1 [expr {$::env(KEEPOUT_X) + $keepout_half}]
set keepout_y0 [expr {$::env(KEEPOUT_Y) - $keepout_half}]
set keepout_y1 [expr {$::env(KEEPOUT_Y) + $keepout_half}]

set banks [instances_of $block fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 204 "expected 4 record banks (fakeram_256x128), found [llength $banks]"
}
set master  [[lindex $banks 0] getMaster]
set bank_w  [expr {[$master getWidth] / double($dbu)}]
set bank_h  [expr {[$master getHeight] / double($dbu)}]
set bank_gap 12.0

set band_y0 [expr {$south_y + $slice_h}]
set band_y1 $north_y
set bank_y  [expr {($band_y0 + $band_y1 - $bank_h) / 2.0}]

set bank_place [list \
  [list [expr {$keepout_x0 - $bank_gap - 2 * $bank_w}] R0] \
  [list [expr {$keepout_x0 - $bank_gap - $bank_w}]     MY] \
  [list [expr {$keepout_x1 + $bank_gap}]               R0] \
  [list [expr {$keepout_x1 + $bank_gap + $bank_w}]     MY]]

foreach inst $banks place $bank_place {
  lassign $place x orient
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 205 [format "%s %s at (%.3f %.3f %.3f %.3f)" [$inst getName] $orient {*}[micron_box $inst]]
}

# =============================================================================
# Keep-out and channels
# =============================================================================

# Monitor keep-out and corridor
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# The routing obstructions are made before the grid, so that pdngen cuts
# its straps around them as the routers keep their wires out. M8 and M9
# stay whole over the keep-out, where the chip feeds the monitor from M8.
set tech [[ord::get_db] getTech]
set hole [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
               [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
foreach layer_name $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$hole
}

# The corridor is an odd number of tracks about a track, so that its edges
# lie halfway between tracks.
set corridor_layer [$tech findLayer $::env(CORRIDOR_LAYER)]
set corridor_grid  [$block findTrackGrid $corridor_layer]
set track_y0       [lindex [$corridor_grid getGridY] 0]
set track_pitch    [expr {[lindex [$corridor_grid getGridY] 1] - $track_y0}]
set corridor_mid   [expr {round($::env(CORRIDOR_Y) * $dbu)}]
if {($corridor_mid - $track_y0) % $track_pitch != 0 || $::env(CORRIDOR_TRACKS) % 2 != 1} {
  utl::error FLW 207 "corridor of $::env(CORRIDOR_TRACKS) tracks about $::env(CORRIDOR_Y) um is not centred on a $::env(CORRIDOR_LAYER) track"
}
set corridor_half [expr {$::env(CORRIDOR_TRACKS) * $track_pitch / 2}]
set corridor [list [lindex $hole 2] [expr {$corridor_mid - $corridor_half}] \
                   [$die xMax] [expr {$corridor_mid + $corridor_half}]]
if {[lindex $corridor 1] < [lindex $hole 1] || [lindex $corridor 3] > [lindex $hole 3]} {
  utl::error FLW 208 "corridor leaves the keep-out's east edge outside its span"
}
odb::dbObstruction_create $block $corridor_layer {*}$corridor
utl::info FLW 209 [format "keep-out obstructed on %s, corridor on %s at y %.3f to %.3f" \
  [join $::env(KEEPOUT_LAYERS) {, }] $::env(CORRIDOR_LAYER) \
  [expr {[lindex $corridor 1] / double($dbu)}] [expr {[lindex $corridor 3] / double($dbu)}]]

# The channels between the slices of a row keep their rows, so that the
# rows span the die and the core is the whole die. Their short rows would
# collect stray logic far from the band, so global placement keeps out of
# them. The blockages are soft because the rows' end caps lie under them,
# which a hard blockage makes illegal.
set channel_x0 $slice_w
set channel_x1 [lindex [micron_box [lindex $slices 1]] 0]
create_blockage -soft -region [list $channel_x0 $south_y $channel_x1 $band_y0]
create_blockage -soft -region [list $channel_x0 $north_y $channel_x1 [expr {$north_y + $slice_h}]]

# The port strips hold the scheduler ports' buffers, which are placed by
# their pins before global placement and fixed. Other logic is kept out.
create_blockage -soft -region [list 0 0 $die_w $south_y]
create_blockage -soft -region [list 0 [expr {$die_h - $strip}] $die_w $die_h]
