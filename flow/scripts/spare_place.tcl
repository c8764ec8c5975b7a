# =============================================================================
# spare_place.tcl : spares moved out of kept-free areas
# =============================================================================

# The legalizer ignores soft blockages, and in a dense area it spread a
# cluster up to 10 um into a macro pin strip. Each spare that overlaps a
# blockage or a kept-free area goes to the nearest free site outside them,
# searched row by row from its own place, first within 30 um. Where none is
# free that near, the search widens to 60 and then 120 um, with a warning:
# at the top of the release run signoff_clean_35, a record cluster's
# centre fell in the pocket between a record bank, the monitor's hole and a
# slice, which logic filled, and its spares went into the bank's blockage
# with no free site within 30 um. The floorplan check still holds every
# logic cell to its reach of a cluster. ::spare_keepout comes from the
# level's spare_areas.tcl.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::spare_bars {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_bars [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {x0 y0 x1 y1} $::spare_keepout {
  lappend ::spare_bars [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

proc spare_barred {x0 y0 x1 y1} {
  foreach bar $::spare_bars {
    lassign $bar bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# A spare in a guide's group stays inside the guide, and any other stays
# out of every guide.
set ::spare_guides {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend ::spare_guides [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc spare_guide_fits {inst x0 y0 x1 y1} {
  set own [$inst getGroup]
  foreach guide $::spare_guides {
    lassign $guide group gx0 gy0 gx1 gy1
    set inside [expr {$x0 >= $gx0 && $x1 <= $gx1 && $y0 >= $gy0 && $y1 <= $gy1}]
    set touches [expr {$x0 < $gx1 && $x1 > $gx0 && $y0 < $gy1 && $y1 > $gy0}]
    if {$own ne "NULL" && $group eq $own && $inside} {
      return 1
    }
    if {($own eq "NULL" || $group ne $own) && $touches} {
      return 0
    }
  }
  return [expr {$own eq "NULL"}]
}

# =============================================================================
# Spares out of place
# =============================================================================

set misplaced {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    if {[spare_barred [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend misplaced $inst
    }
  }
}

if {[llength $misplaced] > 0} {

  # Occupied stretches of each row, from every placed instance
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row {}]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach y $row_ys {
      if {$y >= [$box yMax]} {
        break
      }
      lassign [dict get $rows $y] row taken
      if {[[$row getBBox] yMax] > [$box yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
        dict set rows $y [list $row $taken]
      }
    }
  }

  foreach inst $misplaced {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] home_x home_y
    foreach reach_um {30 60 120} {
      set reach [expr {round($reach_um * $dbu)}]
      set best ""
      set best_cost -1
      foreach y $row_ys {
        set dy [expr {abs($y - $home_y)}]
        if {$dy > $reach || ($best_cost >= 0 && $dy >= $best_cost)} {
          continue
        }
        lassign [dict get $rows $y] row taken
        set row_box [$row getBBox]
        set site  [$row getSpacing]
        set start [lindex [$row getOrigin] 0]
        for {set step 0} {$step * $site <= $reach} {incr step} {
          foreach x [list [expr {$home_x + $step * $site}] [expr {$home_x - $step * $site}]] {
            set x [expr {$start + (($x - $start) / $site) * $site}]
            set cost [expr {abs($x - $home_x) + $dy}]
            if {($best_cost >= 0 && $cost >= $best_cost) || $x < [$row_box xMin] || $x + $width > [$row_box xMax] ||
                [spare_barred $x $y [expr {$x + $width}] [expr {$y + $height}]] ||
                ![spare_guide_fits $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
              continue
            }
            set free 1
            foreach span $taken {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
                break
              }
            }
            if {$free} {
              set best [list $x $y $row]
              set best_cost $cost
            }
          }
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 306 "no free site outside the kept-free areas within $reach_um um of [$inst getName]"
    }
    if {$reach_um > 30} {
      utl::warn FLW 308 [format "%s moved %.1f um, beyond 30 um: no free site nearer" [$inst getName] \
        [expr {$best_cost / double($dbu)}]]
    }
    lassign $best x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    lassign [dict get $rows $y] row taken
    lappend taken [list $x [expr {$x + $width}]]
    dict set rows $y [list $row $taken]
  }
}
utl::info FLW 307 "[llength $misplaced] spares moved out of blockages and kept-free areas"
