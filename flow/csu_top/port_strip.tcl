# =============================================================================
# port_strip.tcl : scheduler port buffers placed by their pins
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set strip [expr {round($::env(PORT_STRIP) * $dbu)}]
set depth $::env(PORT_STRIP_ROWS)

# =============================================================================
# Strip rows
# =============================================================================

# The row at the die edge is left free for the ports' wires. The next rows
# inward take the buffers, and the rows beside the slice are the macro halo.
foreach side {north south} {
  set rows($side) {}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$die yMin] + $strip} {
    lappend rows(south) [list [expr {[$box yMin] - [$die yMin]}] $row]
  } elseif {[$box yMin] >= [$die yMax] - $strip} {
    lappend rows(north) [list [expr {[$die yMax] - [$box yMax]}] $row]
  }
}

proc row_depths {pairs} {
  set depths {}
  foreach pair $pairs {
    lappend depths [lindex $pair 0]
  }
  return [lsort -integer -unique $depths]
}

foreach side {north south} {
  set depths [row_depths $rows($side)]
  if {[llength $depths] < $depth + 1} {
    utl::error FLW 260 "the $side port strip has [llength $depths] rows, [expr {$depth + 1}] are needed"
  }
  set buffer_depths($side) [lrange $depths 1 $depth]
}

# =============================================================================
# Occupied sites
# =============================================================================

# Taps and end caps are fixed already, while the logic is only roughly
# placed. Each row keeps a list of the fixed spans, to which the buffers
# are added as they are placed. The flow sources this file inside a
# procedure, so the list is global for span_free to see it.
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getType]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && ![string match ENDCAP* $kind] &&
      ![string match CORE_WELLTAP* $kind]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc span_free {y x0 x1} {
  if {![info exists ::taken($y)]} {
    return 1
  }
  foreach span $::taken($y) {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Buffers by pin
# =============================================================================

proc slice_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "csu_slice"} {
        return $other
      }
    }
  }
  return ""
}

foreach side {north south} {
  set buffers($side) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^port_buffer_(call|ret|issue|frame)_} [$inst getName]]} {
    continue
  }
  set pin [slice_pin_of $inst]
  if {$pin eq ""} {
    utl::error FLW 261 "[$inst getName] reaches no slice pin"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  lappend buffers($side) [list $x $inst]
}

# Along each strip the buffers take the rows in turn in pin order, so that
# neighbours in a row stand four pins apart. Each goes to the free site
# nearest its pin.
set placed 0
set worst 0
foreach side {north south} {
  set rank 0
  foreach pair [lsort -integer -index 0 $buffers($side)] {
    lassign $pair pin_x inst
    set depth_here [lindex $buffer_depths($side) [expr {$rank % $depth}]]
    incr rank
    set row ""
    foreach row_pair $rows($side) {
      lassign $row_pair row_depth candidate
      set box [$candidate getBBox]
      if {$row_depth == $depth_here && $pin_x >= [$box xMin] && $pin_x <= [$box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      utl::error FLW 262 "no $side strip row under [$inst getName]"
    }
    set box    [$row getBBox]
    set site_w [$row getSpacing]
    set width  [[$inst getMaster] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set y      [$box yMin]
    set want   [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / double($site_w)) * $site_w}]
    set found ""
    for {set step 0} {$step < 200 && $found eq ""} {incr step} {
      foreach x [list [expr {$want + $step * $site_w}] [expr {$want - $step * $site_w}]] {
        if {$found eq "" && $x >= [$box xMin] && $x + $width <= [$box xMax] &&
            [span_free $y $x [expr {$x + $width}]]} {
          set found $x
        }
      }
    }
    if {$found eq ""} {
      utl::error FLW 263 "no free site in the $side strip for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $found $y
    $inst setPlacementStatus FIRM
    lappend ::taken($y) [list $found [expr {$found + $width}]]
    set offset [expr {abs($found + $width / 2.0 - $pin_x) / $dbu}]
    set worst [expr {max($worst, $offset)}]
    incr placed
  }
}
utl::info FLW 264 [format "%d scheduler port buffers placed in the strips, at most %.2f um from their pins" $placed $worst]
