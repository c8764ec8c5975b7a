# =============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# =============================================================================
#
# openroad -no_init -exit scripts/check_floorplan.tcl with, in the environment:
#   LEVEL      csu_slice or csu_top
#   DEF        placed DEF of that level
#   LEFS       technology LEF first, then cell, macro and block LEFs
#   FLOW_CONFIG  the level's flow config.mk (for the routing layer setting)
#   CHAINS     1 to require stitched scan chains
#   ROUTED     1 for a routed DEF, whose slice must fill 54% of its core
#              within half a point
#   ABSTRACT   csu_top only: the top's LEF, held to the monitor keep-out
# Prints one line a check and exits 1 if any check fails.

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set level     $::env(LEVEL)
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_x0    [expr {[$die xMin] / double($dbu)}]
set die_y0    [expr {[$die yMin] / double($dbu)}]
set die_x1    [expr {[$die xMax] / double($dbu)}]
set die_y1    [expr {[$die yMax] / double($dbu)}]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set core_x1   [expr {[$core xMax] / double($dbu)}]
set core_y1   [expr {[$core yMax] / double($dbu)}]
set core_w    [expr {$core_x1 - $core_x0}]
set core_h    [expr {$core_y1 - $core_y0}]
set die_w     [expr {$die_x1 - $die_x0}]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) == 1}]
if {$level eq "csu_slice"} {
  set util_low         [expr {$routed ? 0.535 : 0.49}]
  set util_high        [expr {$routed ? 0.545 : 0.59}]
  set aspect_low       1.35
  set aspect_high      1.65
  set top_layer        M6
  set chain_count      4
} else {
  set util_low         0.0
  set util_high        0.90
  set aspect_low       1.05
  set aspect_high      1.20
  set top_layer        M7
  set chain_count      4
}

# Chains of this level: the slice's own four, and the top's three on clk and
# one on reg_clk after the sixteen that run through the slices
set first_chain [expr {$level eq "csu_slice" ? 0 : 16}]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set aspect [expr {$core_w / $core_h}]
result outline_aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "core %.2f x %.2f um, aspect %.3f (%.2f to %.2f)" $core_w $core_h $aspect $aspect_low $aspect_high]

set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set util [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
result placed_instances [expr {$unplaced == 0}] "$unplaced unplaced"
if {$level eq "csu_slice"} {
  result utilization [expr {$util >= $util_low && $util <= $util_high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2; target 54%%, %.1f to %.1f)" \
       [expr {100 * $util}] $cell_area $macro_area [expr {100 * $util_low}] [expr {100 * $util_high}]]
} else {
  result utilization [expr {$util <= $util_high}] [format "%.1f%% (at most %.0f)" [expr {100 * $util}] [expr {100 * $util_high}]]
}

# -----------------------------------------------------------------------------
# Macro orientation and position
# -----------------------------------------------------------------------------

set bad_orient {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match "fakeram*" $name] && [lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    lappend bad_orient "[$inst getName]:[$inst getOrient]"
  }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] "SRAMs upright (R0 or MY); wrong: [join $bad_orient {, }]"

proc pin_side {bterm} {
  global dbu die_x0 die_y0 die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set layer [[$box getTechLayer] getName]
      set cx [expr {($x0 + $x1) / 2.0}]
      if {abs($y1 - $die_y1) < 0.01} {
        return [list north $layer $cx]
      }
      if {abs($y0 - $die_y0) < 0.01} {
        return [list south $layer $cx]
      }
      if {abs($x0 - $die_x0) < 0.01} {
        return [list west $layer $cx]
      }
      if {abs($x1 - $die_x1) < 0.01} {
        return [list east $layer $cx]
      }
      return [list inside $layer $cx]
    }
  }
  return [list none none 0]
}

# x of the slice pin that a port buffer drives or is driven by, through
# any hold buffers on the way
proc slice_pin_x {buffer port_net} {
  global dbu
  set from $port_net
  for {set step 0} {$step < 8} {incr step} {
    set next ""
    foreach iterm [$buffer getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $from || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      foreach load [$other getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "csu_slice"} {
          set box [$load getBBox]
          return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
        if {$inst ne $buffer && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [list $inst $other]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    lassign $next buffer from
  }
  return ""
}

proc inst_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

if {$level eq "csu_slice"} {
  set west 0
  set east 0
  set facing 1
  set flush 1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    set low [expr {$y0 < $core_y0 + ($core_h / 2.0)}]
    if {!$low} {
      set flush 0
    }
    if {abs($x0 - $core_x0) < 0.5} {
      incr west
      if {[$inst getOrient] ne "MY"} {
        set facing 0
      }
    } elseif {abs($x1 - $core_x1) < 0.5} {
      incr east
      if {[$inst getOrient] ne "R0"} {
        set facing 0
      }
    } else {
      set flush 0
    }
  }
  result frame_banks [expr {$west == 2 && $east == 2 && $flush && $facing}] \
    "two in each south corner, flush with the core edge, pins toward the centre (west $west, east $east)"
}

if {$level eq "csu_top"} {
  # slice rows, channels and mirroring
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csu_slice"} {
      lappend slices $inst
    }
  }
  result slice_count [expr {[llength $slices] == 4}] "[llength $slices] slices placed"
  set expect_orient {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
  set wrong {}
  foreach inst $slices {
    set want [dict get $expect_orient [$inst getName]]
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName]:[$inst getOrient]"
    }
  }
  result slice_orientation [expr {[llength $wrong] == 0}] "scheduler edge toward the die edge; wrong: [join $wrong {, }]"
  set boxes {}
  foreach inst $slices {
    dict set boxes [$inst getName] [inst_box $inst]
  }
  if {[dict size $boxes] == 4} {
    set gap_north [expr {[lindex [dict get $boxes u_slice1] 0] - [lindex [dict get $boxes u_slice0] 2]}]
    set gap_south [expr {[lindex [dict get $boxes u_slice3] 0] - [lindex [dict get $boxes u_slice2] 2]}]
    result slice_channels [expr {$gap_north > 0 && $gap_north <= 12.0 && $gap_south > 0 && $gap_south <= 12.0}] \
      [format "north %.2f um, south %.2f um (at most 12)" $gap_north $gap_south]
  }

  # port strips: every scheduler port on its edge meets one buffer, which
  # stands in the strip between the die edge and its slice and drives or is
  # driven by the slice pin across from the port
  set strip_w [expr {$die_y1 - [lindex [dict get $boxes u_slice0] 3]}]
  set strip_s [expr {[lindex [dict get $boxes u_slice2] 1] - $die_y0}]
  set strip_faults {}
  set strip_ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(call|ret|issue|frame)_.*_q([0-3])(\[[0-9]+\])?$} $name -> prefix quadrant]} {
      continue
    }
    incr strip_ports
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $loads] != 1} {
      lappend strip_faults "$name meets [llength $loads] cells"
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      lappend strip_faults "$name meets [[$buffer getMaster] getName]"
      continue
    }
    lassign [inst_box $buffer] bx0 by0 bx1 by1
    set in_strip [expr {$quadrant < 2 ? $by0 >= $die_y1 - $strip_w : $by1 <= $die_y0 + $strip_s}]
    if {!$in_strip} {
      lappend strip_faults "[$buffer getName] outside the strip"
    }
    set pin_x [slice_pin_x $buffer $net]
    lassign [pin_side $bterm] side layer port_x
    if {$pin_x eq "" || abs($pin_x - $port_x) > 1.0 || abs(($bx0 + $bx1) / 2.0 - $pin_x) > 5.0} {
      lappend strip_faults "$name not across from its slice pin"
    }
  }
  result port_strip [expr {[llength $strip_faults] == 0 && $strip_ports == 2916 && $strip_w <= 3.0 && $strip_s <= 3.0}] \
    [format "%d scheduler ports, strips %.2f and %.2f um (at most 3), %d faults %s" \
       $strip_ports $strip_w $strip_s [llength $strip_faults] [lrange $strip_faults 0 3]]

  # monitor keep-out
  set keepout_x [expr {$die_x1 - $die_w / 3.0}]
  set keepout_y [expr {($die_y0 + $die_y1) / 2.0}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set w [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set h [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set cx [expr {([$box xMax] + [$box xMin]) / 2.0 / $dbu}]
    set cy [expr {([$box yMax] + [$box yMin]) / 2.0 / $dbu}]
    if {$w >= 25.0 && $h >= 25.0 && abs($cx - $keepout_x) <= 1.0 && abs($cy - $keepout_y) <= 1.0} {
      set found 1
      set kx0 [expr {[$box xMin] / double($dbu)}]
      set ky0 [expr {[$box yMin] / double($dbu)}]
      set kx1 [expr {[$box xMax] / double($dbu)}]
      set ky1 [expr {[$box yMax] / double($dbu)}]
    }
  }
  set inside 0
  if {$found} {
    foreach inst [$block getInsts] {
      lassign [inst_box $inst] x0 y0 x1 y1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        incr inside
      }
    }
  }
  result monitor_keepout [expr {$found && $inside == 0}] \
    [format "25 x 25 um at (%.1f, %.1f): %s, %d instances inside" $keepout_x $keepout_y [expr {$found ? "present" : "missing"}] $inside]
}

# -----------------------------------------------------------------------------
# Monitor hole and corridor
# -----------------------------------------------------------------------------

# The monitor uses M1 to M7 inside the keep-out, and its signals leave on
# M6 along a corridor to the east die edge, wide enough for 16 signals and a
# ground shield at each side, every wire at twice the M6 pitch, with one
# free track at each edge (2 x 18 + 1 = 37 tracks). The corridor's place
# comes from the flow settings. The top may have no wire of its own there,
# and its LEF must leave both open, with M8 supply pins over the keep-out.

proc config_value {name} {
  set value ""
  if {[info exists ::env(FLOW_CONFIG)] && [file readable $::env(FLOW_CONFIG)]} {
    set handle [open $::env(FLOW_CONFIG)]
    foreach line [split [read $handle] "\n"] {
      regexp "^\\s*export\\s+$name\\s*\[?:\]?=\\s*(\\S+)" $line -> value
    }
    close $handle
  }
  return $value
}

proc counted {items} {
  if {[llength $items] == 0} {
    return 0
  }
  return "[llength $items] ([join [lrange [lsort -unique $items] 0 3] {, }])"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Metal layers that a via or a wire shape occupies
proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

if {$level eq "csu_top"} {
  set hole_layers {M1 M2 M3 M4 M5 M6 M7}
  set corridor_signals 16
  set corridor_need [expr {2 * ($corridor_signals + 2) + 1}]
  set hole [list [expr {round(($keepout_x - 12.5) * $dbu)}] [expr {round(($keepout_y - 12.5) * $dbu)}] \
                 [expr {round(($keepout_x + 12.5) * $dbu)}] [expr {round(($keepout_y + 12.5) * $dbu)}]]
  set corridor_layer  [config_value CORRIDOR_LAYER]
  set corridor_tracks [config_value CORRIDOR_TRACKS]
  set corridor_y      [config_value CORRIDOR_Y]
  set corridor ""
  set tech_layer [expr {$corridor_layer eq "" ? "NULL" : [[ord::get_db_tech] findLayer $corridor_layer]}]
  if {$tech_layer ne "NULL" && [string is integer -strict $corridor_tracks] && [string is double -strict $corridor_y]} {
    set half [expr {$corridor_tracks * [$tech_layer getPitch] / 2}]
    set middle [expr {round($corridor_y * $dbu)}]
    set corridor [list [lindex $hole 2] [expr {$middle - $half}] [$die xMax] [expr {$middle + $half}]]
  }
  set corridor_ok [expr {$corridor ne "" && $corridor_layer eq "M6" && $corridor_tracks >= $corridor_need &&
                         [lindex $corridor 1] >= [lindex $hole 1] && [lindex $corridor 3] <= [lindex $hole 3]}]
  result keepout_corridor $corridor_ok \
    [format "%s tracks on %s about y = %s um (at least %d on M6, within the keep-out's y span)" \
       [expr {$corridor_tracks eq "" ? "no" : $corridor_tracks}] [expr {$corridor_layer eq "" ? "no layer" : $corridor_layer}] \
       [expr {$corridor_y eq "" ? "?" : $corridor_y}] $corridor_need]

  # routing obstructions that hold the routers and the grid off
  set obstructed {}
  set corridor_obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [lindex $hole 0] && [$box yMin] <= [lindex $hole 1] &&
        [$box xMax] >= [lindex $hole 2] && [$box yMax] >= [lindex $hole 3]} {
      lappend obstructed $layer
    }
    if {$corridor ne "" && $layer eq $corridor_layer && [$box xMin] <= [lindex $corridor 0] &&
        [$box yMin] <= [lindex $corridor 1] && [$box xMax] >= [lindex $corridor 2] && [$box yMax] >= [lindex $corridor 3]} {
      set corridor_obstructed 1
    }
  }
  set unobstructed {}
  foreach layer $hole_layers {
    if {$layer ni $obstructed} {
      lappend unobstructed $layer
    }
  }

  # every wire and via of the layout, signal and special
  set in_hole {}
  set in_corridor {}
  set signal_shapes 0
  foreach net [$block getNets] {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        lappend shapes [list $layers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::new_dbWirePathItr]
      set path  [odb::new_dbWirePath]
      set piece [odb::new_dbWirePathShape]
      odb::dbWirePathItr_begin $paths $wire
      while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $piece]} {
          set shape [odb::dbWirePathShape_shape_get $piece]
          set box [$shape getBox]
          lappend shapes [list [shape_layers $shape] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          incr signal_shapes
        }
      }
      odb::delete_dbWirePathItr $paths
      odb::delete_dbWirePath $path
      odb::delete_dbWirePathShape $piece
    }
    foreach item $shapes {
      lassign $item layers rect
      foreach layer $layers {
        if {$layer in $hole_layers && [overlaps $rect $hole]} {
          lappend in_hole "[$net getName]:$layer"
        }
        if {$corridor ne "" && $layer eq $corridor_layer && [overlaps $rect $corridor]} {
          lappend in_corridor "[$net getName]:$layer"
        }
      }
    }
  }
  result keepout_wires [expr {$corridor_ok && [llength $unobstructed] == 0 && $corridor_obstructed &&
                              [llength $in_hole] == 0 && [llength $in_corridor] == 0}] \
    [format "shapes in the keep-out on M1-M7: %s; in the corridor on M6: %s; unobstructed: %s (%d signal shapes read)" \
       [counted $in_hole] [counted $in_corridor] \
       [expr {[llength $unobstructed] || !$corridor_obstructed ? [concat $unobstructed [expr {$corridor_obstructed ? "" : "corridor"}]] : "none"}] \
       $signal_shapes]

  # the top's LEF: no obstruction over the keep-out up to M8 or over the
  # corridor on its layer, the rest of the die blocked on M1 to M9, and M8
  # pin shapes of both rails inside the keep-out
  set lef_faults {}
  set obs {}
  set pins {}
  set pin_counts {}
  set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : ""}]
  if {$abstract eq "" || ![file readable $abstract]} {
    lappend lef_faults "no LEF ([expr {$abstract eq {} ? {ABSTRACT unset} : $abstract}])"
  } else {
    set handle [open $abstract]
    set section ""
    set layer ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name] && $name ne "csu_top"} {
        set section skip
      } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
      } elseif {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> pin]} {
        set section $pin
      } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line] || ($section eq "obs" && [regexp {^\s*END\s*$} $line])} {
        set section ""
      } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        if {$section eq "obs"} {
          dict lappend obs $layer $rect
        } elseif {$section in {VDD VSS}} {
          dict lappend pins "$section $layer" $rect
        }
      }
    }
    close $handle
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set hole_area [expr {double([lindex $hole 2] - [lindex $hole 0]) * ([lindex $hole 3] - [lindex $hole 1])}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set rects [expr {[dict exists $obs $layer] ? [dict get $obs $layer] : {}}]
      set open_area 0.0
      set covered 0.0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, [$die xMin])}]
        set y0 [expr {max($y0, [$die yMin])}]
        set x1 [expr {min($x1, [$die xMax])}]
        set y1 [expr {min($y1, [$die yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          set covered [expr {$covered + double($x1 - $x0) * ($y1 - $y0)}]
        }
        if {$layer ne "M9" && [overlaps $rect $hole]} {
          lappend lef_faults "$layer blocked in the keep-out"
        }
        if {$corridor ne "" && $layer eq $corridor_layer && [overlaps $rect $corridor]} {
          lappend lef_faults "$layer blocked in the corridor"
        }
      }
      if {$layer ne "M9"} {
        set open_area $hole_area
      }
      if {$corridor ne "" && $layer eq $corridor_layer} {
        set open_area [expr {$open_area + double([lindex $corridor 2] - [lindex $corridor 0]) * ([lindex $corridor 3] - [lindex $corridor 1])}]
      }
      set die_area [expr {double([$die dx]) * [$die dy]}]
      if {abs($covered - ($die_area - $open_area)) > 1.0 * $dbu * $dbu} {
        lappend lef_faults [format "%s blocks %.1f um2, not the die less the openings (%.1f um2)" $layer \
          [expr {$covered / $dbu / $dbu}] [expr {($die_area - $open_area) / $dbu / $dbu}]]
      }
    }
    foreach rail {VDD VSS} {
      set inside 0
      if {[dict exists $pins "$rail M8"]} {
        foreach rect [dict get $pins "$rail M8"] {
          lassign $rect x0 y0 x1 y1
          if {$x0 >= [lindex $hole 0] && $y0 >= [lindex $hole 1] && $x1 <= [lindex $hole 2] && $y1 <= [lindex $hole 3]} {
            incr inside
          }
        }
      }
      if {$inside == 0} {
        lappend lef_faults "no $rail pin on M8 over the keep-out"
      }
      lappend pin_counts "$rail $inside"
    }
  }
  result keepout_lef [expr {[llength $lef_faults] == 0}] \
    [format "%s: M8 pins over the keep-out %s; faults %s" [file tail $abstract] \
       [expr {[llength $pin_counts] ? [join $pin_counts {, }] : "none"}] [counted $lef_faults]]
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

proc expected_side {level name} {
  if {$level eq "csu_slice"} {
    if {[regexp {^(call|ret|issue|frame)_} $name]} {
      return north
    }
    return south
  }
  if {[regexp {^(call|ret|issue|frame)_.*_q([0-3])(\[[0-9]+\])?$} $name -> prefix quadrant]} {
    return [expr {$quadrant < 2 ? "north" : "south"}]
  }
  return west
}

set wrong_side {}
set wrong_layer {}
set wrong_half {}
set middle [expr {($die_x0 + $die_x1) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  lassign [pin_side $bterm] side layer cx
  set want [expected_side $level $name]
  if {$side ne $want} {
    lappend wrong_side "$name:$side"
  }
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
    lappend wrong_layer "$name:$layer"
  }
  if {$level eq "csu_slice" && $side eq "north"} {
    if {$layer ne "M5"} {
      lappend wrong_layer "$name:$layer"
    }
    if {[regexp {^(call|frame)_} $name] && $cx > $middle} {
      lappend wrong_half $name
    }
    if {[regexp {^(issue|ret)_} $name] && $cx < $middle} {
      lappend wrong_half $name
    }
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] pins on the wrong edge [lrange $wrong_side 0 5]"
result pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins on a wrong layer (top $top_layer) [lrange $wrong_layer 0 5]"
if {$level eq "csu_slice"} {
  result pin_order [expr {[llength $wrong_half] == 0}] \
    "call and frame west, issue and return east; [llength $wrong_half] out of place [lrange $wrong_half 0 5]"
}

set config_layer none
if {[info exists ::env(FLOW_CONFIG)]} {
  set handle [open $::env(FLOW_CONFIG)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $line -> value]} {
      set config_layer $value
    }
  }
  close $handle
}
result routing_layer [expr {$config_layer eq $top_layer}] "flow setting $config_layer, target $top_layer"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc driver_of {iterm_or_net} {
  set net $iterm_or_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

set require_chains [expr {[info exists ::env(CHAINS)] && $::env(CHAINS) == 1}]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "DFF*" $master_name]} {
    lappend flops [$inst getName]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result scan_flops [expr {[llength $flops] == 0}] "$scan_flops scan flops, [llength $flops] non-scan flops [lrange $flops 0 3]"

if {$require_chains} {
  set lengths {}
  set visited [dict create]
  set broken {}
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || $out eq ""} {
      lappend broken "scan_out\[$chain\] missing"
      continue
    }
    set net [$out getNet]
    set length 0
    set reached_input 0
    for {set step 0} {$step < 100000} {incr step} {
      if {$net eq "NULL" || $net eq ""} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      if {[string match "*dbBTerm*" $driver]} {
        set reached_input [string equal [$driver getName] "scan_in\[$chain\]"]
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match "SDF*" $master_name]} {
        incr length
        dict incr visited [$inst getName]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {!$reached_input} {
      lappend broken "chain $chain"
    }
    lappend lengths $length
  }
  set repeated 0
  dict for {name count} $visited {
    if {$count > 1} {
      incr repeated
    }
  }
  set covered [dict size $visited]
  result scan_chains [expr {[llength $broken] == 0 && $covered == $scan_flops && $repeated == 0}] \
    "lengths [join $lengths { }], $covered of $scan_flops scan flops on a chain, broken: [join $broken {, }]"
} else {
  puts "NOTE  scan_chains            not required at this stage"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Cluster contents, focus clusters, reach and the change that the spares
# near the focus must be able to build, as the specification gives them.
set spare_dense {
  NAND2x1 4  NAND3x1 3  NOR2x1 3  NOR3x1 3  AOI21x1 1  OAI21x1 1  AOI22x1 1
  OAI22x1 1  XOR2x1 1   XNOR2x1 1 INVx1 3   BUFx2 6    BUFx4 1    SDFHx1 1
}
set spare_sparse {
  NAND2x1 1  NAND3x1 1  NOR2x1 1  NOR3x1 1  AOI21x1 1  OAI21x1 1  AOI22x1 1
  OAI22x1 1  XOR2x1 1   XNOR2x1 1 INVx1 2   BUFx2 2   BUFx4 1    SDFHx1 1
}
set spare_need {
  NAND2x1 38 NAND3x1 36 NOR2x1 31 NOR3x1 27 AOI21x1 7  OAI21x1 2  AOI22x1 2
  OAI22x1 4  XOR2x1 11  XNOR2x1 5 INVx1 31  BUFx2 67  BUFx4 3
}
if {$level eq "csu_slice"} {
  set spare_focus {alloc {^u_alloc\.} 4 intake {^u_intake\.} 4 refuse {^u_stack\.refuse_q} 4}
  set spare_flop_clocks {}
  set spare_reach 30.0
  set focus_reach 30.0
} else {
  set spare_focus {record {^u_record_store\.} 5 fill {^u_fill\.} 4 regport {^u_reg_port\.} 3}
  set spare_flop_clocks {regport {clk reg_clk}}
  set spare_reach 55.0
  set focus_reach 40.0
}

proc spare_box_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Cells in a blockage (the top's port strips, the slice's hold-buffer room
# at the SRAM pins) are port and hold buffers, which no late change
# rebuilds, and are left out of the reach.
set buffer_areas {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend buffer_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_buffer_area {inst} {
  set box [$inst getBBox]
  foreach area $::buffer_areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

set clusters [dict create]
set cluster_ties [dict create]
set focus_labels [dict create]
foreach {label pattern count} $spare_focus {
  dict set focus_labels $label $count
}
set spare_faults {}
set spare_count 0

# Spares that a metal-only change of the slice took (SPARE_PATCH_REPORT,
# the patch step's report, its table of gates and spares) are on the change's nets,
# not their tie: they are counted by kind and cluster as the others, and
# their pins are not held to the tie. The report must name at least one
# spare, and each one must be in the layout.
set spare_used [dict create]
if {$level eq "csu_slice" && [info exists ::env(SPARE_PATCH_REPORT)] && $::env(SPARE_PATCH_REPORT) ne ""} {
  set handle [open $::env(SPARE_PATCH_REPORT)]
  set in_table 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^Gate\s+Cell\s+Spare\s} $line]} {
      set in_table 1
    } elseif {$in_table && [llength $line] < 3} {
      set in_table 0
    } elseif {$in_table} {
      dict set spare_used [lindex $line 2] 1
    }
  }
  close $handle
  if {[dict size $spare_used] == 0} {
    lappend spare_faults "no spare read from $::env(SPARE_PATCH_REPORT)"
  }
  foreach name [dict keys $spare_used] {
    if {[$block findInst $name] eq "NULL"} {
      lappend spare_faults "used spare $name is not in the layout"
    }
  }
}
set logic_places {}
set focus_places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^spare_tie_(.+)$} $name -> cluster]} {
    dict set cluster_ties $cluster $inst
  } elseif {[regexp {^spare_(.+)_([a-z0-9]+x[0-9]+)_[0-9]+$} $name -> cluster kind]} {
    regsub {_ASAP7_75t_L$} $master_name {} base
    if {[string tolower $base] ne $kind} {
      lappend spare_faults "$name is $master_name"
    }
    dict lappend clusters $cluster $inst
    incr spare_count
  } elseif {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" &&
            ![in_buffer_area $inst]} {
    lappend logic_places [spare_box_center $inst]
    foreach {label pattern count} $spare_focus {
      if {[regexp $pattern $name] && [regexp {^(SDF|DFF)} $master_name]} {
        dict lappend focus_places $label [spare_box_center $inst]
      }
    }
  }
}

# kinds and counts by cluster
set scan_net [[$block findBTerm scan_en] getNet]
set dense_labels [dict create]
set centers [dict create]
dict for {cluster cells} $clusters {
  if {![dict exists $cluster_ties $cluster]} {
    lappend spare_faults "cluster $cluster has no tie"
    continue
  }
  set tie [dict get $cluster_ties $cluster]
  set tie_net [[$tie findITerm L] getNet]
  set kind_count [dict create]
  set sx 0.0
  set sy 0.0
  foreach inst $cells {
    regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {} base
    dict incr kind_count $base
    lassign [spare_box_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || [dict exists $spare_used [$inst getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$pin ne "QN" && $net ne "NULL"} {
          lappend spare_faults "[$inst getName]/$pin connected"
        }
      } elseif {$pin eq "CLK"} {
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
          lappend spare_faults "[$inst getName]/CLK not on a clock net"
        }
      } elseif {$pin eq "SE"} {
        set source $net
        for {set step 0} {$step < 20 && $source ne "NULL" && [llength [$source getBTerms]] == 0} {incr step} {
          set driver [driver_of $source]
          set source [expr {$driver eq "" || [string match "*dbBTerm*" $driver] ? "NULL" : [[[$driver getInst] findITerm A] getNet]}]
        }
        if {$source ne $scan_net} {
          lappend spare_faults "[$inst getName]/SE not on scan_en"
        }
      } elseif {$pin ne "SI" && $net ne $tie_net} {
        lappend spare_faults "[$inst getName]/$pin not on its tie"
      }
    }
  }
  set count [llength $cells]
  dict set centers $cluster [list [expr {$sx / $count}] [expr {$sy / $count}]]
  set label ""
  regexp {^([a-z]+)[0-9]+$} $cluster -> label
  set template $spare_sparse
  if {[dict exists $focus_labels $label]} {
    set template $spare_dense
    dict incr dense_labels $label
  }
  if {[dict exists $spare_flop_clocks $label]} {
    dict set template SDFHx1 [llength [dict get $spare_flop_clocks $label]]
  }
  foreach {kind want} $template {
    set have [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
    if {$have != $want} {
      lappend spare_faults "cluster $cluster has $have $kind, not $want"
    }
  }
  set template_count [tcl::mathop::+ {*}[dict values $template]]
  if {$count != $template_count} {
    lappend spare_faults "cluster $cluster has $count cells, not $template_count"
  }
}
result spare_kinds [expr {[llength $spare_faults] == 0 && [dict size $clusters] > 0}] \
  "[dict size $clusters] clusters, $spare_count cells ([dict size $spare_used] used by a metal-only change), ties, pins and kinds: [llength $spare_faults] faults [lrange $spare_faults 0 4]"

# focus clusters
set wrong_focus {}
foreach {label pattern count} $spare_focus {
  set have [expr {[dict exists $dense_labels $label] ? [dict get $dense_labels $label] : 0}]
  if {$have != $count} {
    lappend wrong_focus "$label $have of $count"
  }
}
result spare_clusters [expr {[llength $wrong_focus] == 0}] \
  "focus clusters [join [lmap {label pattern count} $spare_focus {string cat $label " " $count}] {, }]; wrong: [join $wrong_focus {, }]"

# reach of every logic cell
proc nearest_cluster {x y} {
  set best -1
  dict for {cluster center} $::centers {
    lassign $center cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set worst_reach 0.0
foreach place $logic_places {
  set worst_reach [expr {max($worst_reach, [nearest_cluster {*}$place])}]
}
result spare_reach [expr {[dict size $centers] > 0 && $worst_reach <= $spare_reach}] \
  [format "farthest logic cell %.1f um from a cluster's centre (at most %.0f um)" $worst_reach $spare_reach]

# a change of revision 2's size near the focus: each focus's registers are
# split into as many groups as it has clusters, and the spares counted are
# those of clusters within reach of a group's centre
proc focus_centres {places count} {
  set sorted [lsort -real -index 0 $places]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

set focus_points {}
foreach {label pattern count} $spare_focus {
  if {[dict exists $focus_places $label] && [llength [dict get $focus_places $label]] >= $count} {
    lappend focus_points {*}[focus_centres [dict get $focus_places $label] $count]
  }
}
set near_kinds [dict create]
dict for {cluster center} $centers {
  lassign $center cx cy
  set near 0
  foreach point $focus_points {
    if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $focus_reach} {
      set near 1
      break
    }
  }
  if {$near} {
    foreach inst [dict get $clusters $cluster] {
      regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {} base
      dict incr near_kinds $base
    }
  }
}
set short {}
foreach {kind want} $spare_need {
  set have [expr {[dict exists $near_kinds $kind] ? [dict get $near_kinds $kind] : 0}]
  if {$have < $want} {
    lappend short "$kind $have of $want"
  }
}
result spare_need [expr {[llength $short] == 0 && [llength $focus_points] > 0}] \
  [format "spares within %.0f um of the focus registers' %d group centres cover revision 2's change by kind; short: %s" \
     $focus_reach [llength $focus_points] [join $short {, }]]

# kept-free areas
set kept {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[info exists corridor] && $corridor ne ""} {
  lappend kept $corridor
}
set misplaced {}
dict for {cluster cells} $clusters {
  foreach inst [concat $cells [dict values [dict filter $cluster_ties key $cluster]]] {
    set box [$inst getBBox]
    foreach area $kept {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend misplaced [$inst getName]
        break
      }
    }
  }
}
result spare_keepout [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] spares in a blockage, port strip, hole or corridor [lrange $misplaced 0 4]"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
