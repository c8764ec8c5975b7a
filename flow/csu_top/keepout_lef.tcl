# =============================================================================
# keepout_lef.tcl : top LEF opened over the monitor keep-out
# =============================================================================

# write_views.tcl sets lef_file with the layout loaded. Run alone, the
# script takes both from the environment.
if {![info exists lef_file]} {
  read_db $::env(TOP_LAYOUT)/final.odb
  set lef_file $::env(LEF_FILE)
}

# The bloated abstract blocks every layer over the whole die, and the
# unbloated one lists every shape of the layout. The bloated one is written
# and its obstructions are cut below: on each layer the layout's routing
# obstructions, and on every layer up to M8 the keep-out, whose M8 straps
# become supply pin shapes for the monitor.
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Openings
# =============================================================================

set openings {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend openings [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict exists $openings M1] || [llength [dict get $openings M1]] != 1} {
  utl::error FLW 217 "expected one routing obstruction on M1, the keep-out"
}
set hole [lindex [dict get $openings M1] 0]

# An outline less the boxes, as rectangles in bands between their edges
proc rect_difference {outline boxes} {
  lassign $outline x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    if {$low < $y0 || $high > $y1} {
      continue
    }
    set spans [list [list $x0 $x1]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 >= $high || $by1 <= $low} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$bx0 > $sx0} {
          lappend kept [list $sx0 [expr {min($sx1, $bx0)}]]
        }
        if {$bx1 < $sx1} {
          lappend kept [list [expr {max($sx0, $bx1)}] $sx1]
        }
      }
      set spans {}
      foreach span $kept {
        if {[lindex $span 1] > [lindex $span 0]} {
          lappend spans $span
        }
      }
    }
    foreach span $spans {
      lassign $span sx0 sx1
      set above -1
      for {set index 0} {$index < [llength $rects]} {incr index} {
        lassign [lindex $rects $index] rx0 ry0 rx1 ry1
        if {$rx0 == $sx0 && $rx1 == $sx1 && $ry1 == $low} {
          set above $index
        }
      }
      if {$above >= 0} {
        lset rects $above 3 $high
      } else {
        lappend rects [list $sx0 $low $sx1 $high]
      }
    }
  }
  return $rects
}

proc lef_rect {box dbu} {
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# =============================================================================
# Obstructions
# =============================================================================

set handle [open $lef_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set obs_start [lsearch -exact $lines "  OBS"]
set obs_end   [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
  utl::error FLW 218 "no OBS section in $lef_file"
}
set tech [ord::get_db_tech]
set m8_number [[$tech findLayer M8] getNumber]
set obs {}
set layer ""
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> rx0 ry0 rx1 ry1] || $layer eq ""} {
    utl::error FLW 219 "unexpected line in the OBS section of $lef_file: $line"
  }
  set outline [lmap value [list $rx0 $ry0 $rx1 $ry1] {expr {round($value * $dbu)}}]
  set cut {}
  if {[dict exists $openings $layer]} {
    set cut [dict get $openings $layer]
  }
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getNumber] <= $m8_number} {
    lappend cut $hole
  }
  lappend obs "    LAYER $layer ;"
  foreach rect [rect_difference $outline $cut] {
    lappend obs [lef_rect $rect $dbu]
  }
}

# =============================================================================
# Supply pins over the keep-out
# =============================================================================

lassign $hole hx0 hy0 hx1 hy1
set ports {}
foreach net_name {VDD VSS} {
  set port [list "    PORT" "      LAYER M8 ;"]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
        continue
      }
      set box [list [expr {max([$wire xMin], $hx0)}] [expr {max([$wire yMin], $hy0)}] \
                    [expr {min([$wire xMax], $hx1)}] [expr {min([$wire yMax], $hy1)}]]
      if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
        lappend port "   [lef_rect $box $dbu]"
      }
    }
  }
  if {[llength $port] == 2} {
    utl::error FLW 225 "no M8 strap of $net_name over the keep-out"
  }
  dict set ports $net_name [concat $port [list "    END"]]
  utl::info FLW 228 "$net_name: [expr {[llength $port] - 2}] M8 pin shapes over the keep-out"
}

# =============================================================================
# Rewrite
# =============================================================================

set out [concat [lrange $lines 0 $obs_start] $obs [lrange $lines $obs_end end]]
foreach net_name {VDD VSS} {
  set end [lsearch -exact $out "  END $net_name"]
  if {$end < 0} {
    utl::error FLW 229 "no pin $net_name in $lef_file"
  }
  set out [linsert $out $end {*}[dict get $ports $net_name]]
}
set out [linsert $out 1 "# OBS and the M8 supply pins over the monitor keep-out written by flow/csu_top/keepout_lef.tcl"]

set handle [open $lef_file w]
puts $handle [join $out "\n"]
close $handle
utl::info FLW 230 "$lef_file open over the keep-out up to M8 and over the obstructions on [join [dict keys $openings] {, }]"
