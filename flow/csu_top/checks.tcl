# =============================================================================
# checks.tcl : top floorplan, pin and chain checks
# =============================================================================

# =============================================================================
# Macros
# =============================================================================

# Slices take their quadrant's orientation, meet the east or west die edge
# and stand a port strip from the north or south one. Record
# banks stand upright. Every macro is fixed, on the manufacturing grid, inside
# the die and clear of the others, and every slice's M5 pin is on a track.
proc check_top_macros {} {
  set block [ord::get_db_block]
  set tech  [[$block getDataBase] getTech]
  set grid  [$tech getManufacturingGrid]
  set die   [$block getDieArea]
  set slice_orient {0 R0 1 MY 2 MX 3 R180}
  set faults {}
  set boxes {}
  set slices 0
  set banks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    switch -- [$master getName] {
      csu_slice {
        incr slices
        regexp {([0-3])$} $name -> quadrant
        if {$orient ne [dict get $slice_orient $quadrant]} {
          lappend faults "$name is $orient, not [dict get $slice_orient $quadrant]"
        }
        set strip [expr {round($::env(PORT_STRIP) * [$block getDbUnitsPerMicron])}]
        set on_y [expr {[$box yMin] == [$die yMin] + $strip || [$box yMax] == [$die yMax] - $strip}]
        set track [$block findTrackGrid [$tech findLayer M5]]
        set track_x [lindex [$track getGridX] 0]
        set pitch [expr {[lindex [$track getGridX] 1] - $track_x}]
        set near_x [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax]) < $pitch}]
        if {!$on_y || !$near_x} {
          lappend faults "$name does not stand at its port strip and die edge"
        }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          set pin_box [$iterm getBBox]
          set centre  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          if {($centre - $track_x) % $pitch != 0} {
            lappend faults "$name pin [[$iterm getMTerm] getName] is off the M5 tracks"
            break
          }
        }
      }
      fakeram_256x128 {
        incr banks
        if {$orient ni {R0 MY}} {
          lappend faults "$name is turned $orient"
        }
      }
      default {
        lappend faults "$name is an unexpected macro [$master getName]"
      }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$slices != 4 || $banks != 4} {
    lappend faults "found $slices slices and $banks record banks, expected 4 and 4"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 241 "illegal macros: [join [lrange $faults 0 9] {; }]"
  }
  utl::info FLW 242 "4 slices and 4 record banks placed and oriented, slice pins on track"
}

# =============================================================================
# Keep-out
# =============================================================================

proc check_keepout {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set half  [expr {$::env(KEEPOUT_SIDE) / 2.0}]
  set x0 [expr {round(($::env(KEEPOUT_X) - $half) * $dbu)}]
  set x1 [expr {round(($::env(KEEPOUT_X) + $half) * $dbu)}]
  set y0 [expr {round(($::env(KEEPOUT_Y) - $half) * $dbu)}]
  set y1 [expr {round(($::env(KEEPOUT_Y) + $half) * $dbu)}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend inside [$inst getName]
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 &&
        [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set blocked 1
    }
  }
  if {!$blocked} {
    utl::error FLW 243 "no hard placement blockage covers the keep-out"
  }
  if {[llength $inside] > 0} {
    utl::error FLW 244 "[llength $inside] instances lie in the keep-out: [lrange $inside 0 9]"
  }
  utl::info FLW 245 "keep-out is blocked and empty"

  check_keepout_wires [list $x0 $y0 $x1 $y1]
}

# The keep-out has a routing obstruction on each of its layers and the
# corridor one on its layer, and no special wire of the top lies in either.
# A via counts on both of its metal layers. Every strap cut at them must
# still meet a via of its net on its own layer, and its end toward them
# must lie on that via. Rails end with their rows, at the end caps.
proc check_keepout_wires {hole} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  lassign $hole x0 y0 x1 y1
  set hole_layers $::env(KEEPOUT_LAYERS)
  set corridor_layer $::env(CORRIDOR_LAYER)

  set covered {}
  set corridor ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend covered $layer
    }
    if {$layer eq $corridor_layer && [$box xMin] == $x1 && [$box xMax] == [$die xMax] &&
        [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set open {}
  foreach layer $hole_layers {
    if {$layer ni $covered} {
      lappend open $layer
    }
  }
  if {[llength $open] > 0 || $corridor eq ""} {
    utl::error FLW 212 "keep-out unobstructed on [list $open], corridor [expr {$corridor eq {} ? {missing} : {present}}]"
  }
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $corridor_layer]]
  set pitch [expr {[lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]}]
  set tracks [expr {([lindex $corridor 3] - [lindex $corridor 1]) / double($pitch)}]
  if {$tracks != $::env(CORRIDOR_TRACKS)} {
    utl::error FLW 213 "corridor holds $tracks tracks, not $::env(CORRIDOR_TRACKS)"
  }

  lassign $corridor cx0 cy0 cx1 cy1
  set faults {}
  set straps {}
  set vias {}
  set clearance {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$wire getTechLayer] getName]]
        }
        set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        lassign $box wx0 wy0 wx1 wy1
        foreach layer $layers {
          if {$layer in $hole_layers} {
            if {$wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} {
              lappend faults "[$net getName] $layer in the keep-out"
            } else {
              set gap [expr {max($x0 - $wx1, $wx0 - $x1, $y0 - $wy1, $wy0 - $y1)}]
              if {![dict exists $clearance $layer] || $gap < [dict get $clearance $layer]} {
                dict set clearance $layer $gap
              }
            }
          }
          if {$layer eq $corridor_layer && $wx0 < $cx1 && $wx1 > $cx0 && $wy0 < $cy1 && $wy1 > $cy0} {
            lappend faults "[$net getName] $layer in the corridor"
          }
          if {[$wire isVia]} {
            dict lappend vias "[$net getName] $layer" $box
          }
        }
        if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE" && [lindex $layers 0] in $hole_layers} {
          lappend straps [list [$net getName] [lindex $layers 0] $box]
        }
      }
    }
  }

  # A strap end faces an opening when it stops within 10 um of it, the
  # pitch of one net's M8 straps, since pdngen trims a cut strap back to its
  # last via.
  set reach [expr {10 * $dbu}]
  set openings [list $hole $corridor]
  set cut 0
  foreach strap $straps {
    lassign $strap net_name layer box
    lassign $box wx0 wy0 wx1 wy1
    set across [expr {$wx1 - $wx0 > $wy1 - $wy0}]
    set ends {}
    foreach opening $openings {
      lassign $opening ox0 oy0 ox1 oy1
      if {$across && $wy0 < $oy1 && $wy1 > $oy0} {
        if {$wx1 <= $ox0 && $ox0 - $wx1 <= $reach} { lappend ends east }
        if {$wx0 >= $ox1 && $wx0 - $ox1 <= $reach} { lappend ends west }
      }
      if {!$across && $wx0 < $ox1 && $wx1 > $ox0} {
        if {$wy1 <= $oy0 && $oy0 - $wy1 <= $reach} { lappend ends north }
        if {$wy0 >= $oy1 && $wy0 - $oy1 <= $reach} { lappend ends south }
      }
    }
    if {[llength $ends] == 0} {
      continue
    }
    incr cut
    set landing {}
    if {[dict exists $vias "$net_name $layer"]} {
      foreach via [dict get $vias "$net_name $layer"] {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < $wx1 && $vx1 > $wx0 && $vy0 < $wy1 && $vy1 > $wy0} {
          lappend landing $via
        }
      }
    }
    if {[llength $landing] == 0} {
      lappend faults [format "%s %s strap at (%.3f %.3f) meets no via" $net_name $layer \
        [expr {$wx0 / double($dbu)}] [expr {$wy0 / double($dbu)}]]
      continue
    }
    foreach end $ends {
      set on_via 0
      foreach via $landing {
        lassign $via vx0 vy0 vx1 vy1
        switch -- $end {
          east  { set on_via [expr {$on_via || $vx1 >= $wx1}] }
          west  { set on_via [expr {$on_via || $vx0 <= $wx0}] }
          north { set on_via [expr {$on_via || $vy1 >= $wy1}] }
          south { set on_via [expr {$on_via || $vy0 <= $wy0}] }
        }
      }
      if {!$on_via} {
        lappend faults [format "%s %s strap at (%.3f %.3f) ends %s of its last via" $net_name $layer \
          [expr {$wx0 / double($dbu)}] [expr {$wy0 / double($dbu)}] $end]
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 214 "[llength $faults] keep-out wire faults: [lrange [lsort -unique $faults] 0 9]"
  }
  set clear {}
  foreach layer $hole_layers {
    if {[dict exists $clearance $layer]} {
      lappend clear [format "%s %.3f" $layer [expr {[dict get $clearance $layer] / double($dbu)}]]
    }
  }
  utl::info FLW 215 "no special wire in the keep-out or corridor, $cut straps end at them on a via"
  utl::info FLW 216 "special wires clear of the keep-out by (um): [join $clear {, }]"
}

# =============================================================================
# Pins
# =============================================================================

# Scheduler ports of quadrants 0 and 1 lie on the north edge and those of 2
# and 3 on the south edge, on M5 within 1 um of their slice pin's x, and
# meet one port buffer, which drives or is driven by that pin. Every other
# port lies on the west edge of the band on M4 or M6.
proc check_top_pins {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set band_y0 [expr {($::env(PORT_STRIP) + $::env(SLICE_HEIGHT)) * $dbu}]
  set band_y1 [expr {[$die yMax] - $band_y0}]
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name  [$bterm getName]
    set pins  [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend faults "$name has no pin"
      continue
    }
    set pin   [lindex $pins 0]
    set box   [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
    if {[regexp {_q([0-3])(\[[0-9]+\])?$} $name -> quadrant]} {
      set on_edge [expr {$quadrant < 2 ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {!$on_edge || $layer ne "M5"} {
        lappend faults "$name is on $layer at ($x $y)"
        continue
      }
      set nearest ""
      set buffers {}
      foreach iterm [[$bterm getNet] getITerms] {
        lappend buffers [$iterm getInst]
      }
      if {[llength $buffers] != 1 || ![string match port_buffer_* [[lindex $buffers 0] getName]]} {
        lappend faults "$name does not meet exactly one port buffer"
        continue
      }
      foreach buffer_pin [[lindex $buffers 0] getITerms] {
        set side [$buffer_pin getNet]
        if {$side eq "NULL" || $side eq [$bterm getNet] || [$side getSigType] in {POWER GROUND}} {
          continue
        }
        foreach iterm [$side getITerms] {
          if {[[[$iterm getInst] getMaster] getName] eq "csu_slice"} {
            set pin_box [$iterm getBBox]
            set nearest [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x)}]
          }
        }
      }
      if {$nearest eq "" || $nearest > $dbu} {
        lappend faults "$name is not across the strip from its slice pin"
      }
    } else {
      if {[$box xMin] != [$die xMin] || $y < $band_y0 || $y > $band_y1 || $layer ni {M4 M6}} {
        lappend faults "$name is on $layer at ($x $y), not on the band's west edge"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 246 "[llength $faults] misplaced pins: [lrange $faults 0 9]"
  }
  utl::info FLW 247 "$count pins on their edges and layers"
}

# =============================================================================
# Scan chains
# =============================================================================

# Each top chain is followed from its scan input through SI and QN to its
# scan output, across any buffers that repair put on the way. It must hold
# only flops of its own clock and must not end on a synchronizer's first
# stage.
proc chain_step {net port} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set after {}
    foreach candidate $front {
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $candidate]
        }
      }
      foreach iterm [$candidate getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          return [list flop $inst]
        }
        if {$pin eq "A" && [string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend after $output
          }
        }
      }
    }
    set front $after
  }
  return [list none ""]
}

proc check_top_chains {} {
  set block [ord::get_db_block]
  set chains {16 clk 17 clk 18 clk 19 reg_clk}
  set faults {}
  set visited 0
  set lengths {}
  dict for {chain clock} $chains {
    set port "scan_out\[$chain\]"
    set net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last ""
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= 100000} {
      lassign [chain_step $net $port] kind next
      if {$kind eq "port"} {
        set reached 1
        break
      }
      if {$kind eq "none"} {
        break
      }
      incr length
      set clock_port ""
      foreach bterm [[[$next findITerm CLK] getNet] getBTerms] {
        set clock_port [$bterm getName]
      }
      if {$clock_port ne "" && $clock_port ne $clock} {
        lappend faults "chain $chain holds [$next getName] on $clock_port"
      }
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
      lappend faults "chain $chain does not reach $port after $length flops"
    }
    if {[regexp {sync[a-z_]*[./]meta} $last]} {
      lappend faults "chain $chain ends on $last"
    }
    incr visited $length
    lappend lengths $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$visited != $flops} {
    lappend faults "chains hold $visited of $flops scan flops"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 248 "scan chain faults: [lrange $faults 0 9]"
  }
  utl::info FLW 249 "chains 16 to 19 hold all $flops scan flops, lengths [join $lengths { }]"
}

# =============================================================================
# Flop threshold voltage
# =============================================================================

proc check_top_flops_lvt {} {
  set others {}
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
      continue
    }
    incr flops
    if {![string match *_ASAP7_75t_L $master]} {
      lappend others "[$inst getName] ($master)"
    }
  }
  if {[llength $others] > 0} {
    utl::error FLW 250 "[llength $others] scan flops are not LVT: [lrange $others 0 9]"
  }
  utl::info FLW 253 "all $flops scan flops are LVT"
}
