# =============================================================================
# spares.tcl : spare cell clusters after global placement
# =============================================================================

# The level's hook sets, before sourcing this file:
#   ::spare_focus   {label pattern clusters ...}, register name patterns of
#                   the logic where late changes land
#   ::spare_pitch   spread grid pitch in um
#   ::spare_cover   distance in um within which a tile counts as covered
#   ::spare_margin_um  distance in um that cluster centres keep from
#                   blockages and kept-free areas
#   ::spare_tile_cells fewest logic cells for a grid tile to get a cluster
#   ::spare_keepout {x0 y0 x1 y1 ...} in um, extra areas kept free of spares
#   ::spare_flop_clocks {label {port ...}}, focus clusters that get one
#                   spare flop on each of these clock ports

set ::block [ord::get_db_block]
set block $::block
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set core  [$block getCoreArea]

# =============================================================================
# Cluster contents
# =============================================================================

# Kinds and counts are derived in the specification. Every focus cluster
# holds the dense set and every grid cluster the sparse one.
set spare_dense {
  NAND2x1 4  NAND3x1 3  NOR2x1 3  NOR3x1 3  AOI21x1 1  OAI21x1 1  AOI22x1 1
  OAI22x1 1  XOR2x1 1   XNOR2x1 1 INVx1 3   BUFx2 6    BUFx4 1    SDFHx1 1
}
set spare_sparse {
  NAND2x1 1  NAND3x1 1  NOR2x1 1  NOR3x1 1  AOI21x1 1  OAI21x1 1  AOI22x1 1
  OAI22x1 1  XOR2x1 1   XNOR2x1 1 INVx1 2   BUFx2 2   BUFx4 1    SDFHx1 1
}
set spare_vt _ASAP7_75t_L

# =============================================================================
# Logic cells and their places
# =============================================================================

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    return 0
  }
  return [expr {[$master getType] eq "CORE"}]
}

set ::logic_places {}
foreach inst [$block getInsts] {
  if {[spare_is_logic $inst]} {
    lappend ::logic_places [spare_center $inst]
  }
}

# =============================================================================
# Areas kept free
# =============================================================================

# Hard and soft placement blockages (macro halos, port strips, the monitor's
# hole) and the level's own areas, each widened by ::spare_margin_um, since
# the legalizer ignores soft blockages and spreads a cluster over a few rows.
set ::spare_margin [expr {round($::spare_margin_um * $dbu)}]
set ::keepout_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {x0 y0 x1 y1} $::spare_keepout {
  lappend ::keepout_boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

proc spare_place_free {x y} {
  foreach box $::keepout_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::spare_margin && $x < $x1 + $::spare_margin &&
        $y > $y0 - $::spare_margin && $y < $y1 + $::spare_margin} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Focus clusters
# =============================================================================

# Each focus is the set of its registers, whose input cones the placer keeps
# beside them. Their places are split into clusters by a few rounds of
# k-means, started from quantiles along x so that runs repeat exactly.
proc spare_focus_places {pattern} {
  set places {}
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $pattern [$inst getName]] && [spare_is_logic $inst] &&
        ([string match SDF* $master_name] || [string match DFF* $master_name])} {
      lappend places [spare_center $inst]
    }
  }
  return $places
}

proc spare_kmeans {places count} {
  set sorted [lsort -integer -index 0 $places]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centers [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centers $k] cx cy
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
        lset centers $k [list [expr {round($sx / double($n))}] [expr {round($sy / double($n))}]]
      }
    }
  }
  return $centers
}

# A center that falls in a kept-free area moves to the nearest logic cell
# place outside it.
proc spare_settle {center} {
  lassign $center x y
  if {[spare_place_free $x $y]} {
    return $center
  }
  set best ""
  set best_distance -1
  foreach place $::logic_places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {[spare_place_free $px $py] && ($best_distance < 0 || $distance < $best_distance)} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

set clusters {}
foreach {label pattern count} $::spare_focus {
  set places [spare_focus_places $pattern]
  if {[llength $places] < $count} {
    utl::error FLW 301 "spare focus $label ($pattern) finds [llength $places] cells"
  }
  set index 0
  foreach center [spare_kmeans $places $count] {
    lappend clusters [list ${label}$index dense [spare_settle $center]]
    incr index
  }
  utl::info FLW 302 "spare focus $label: [llength $places] registers, $count clusters"
}

# =============================================================================
# Grid clusters
# =============================================================================

# A grid tile with ::spare_tile_cells logic cells or more gets a cluster at
# the mean of its cells when one of them lies farther than ::spare_cover
# from every cluster so far. Every tenth cell is measured, which keeps the search short.
set pitch [expr {round($::spare_pitch * $dbu)}]
set cover [expr {round($::spare_cover * $dbu)}]
set tiles [dict create]
foreach place $::logic_places {
  lassign $place x y
  dict lappend tiles [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] $place
}

proc spare_uncovered {members clusters cover} {
  for {set i 0} {$i < [llength $members]} {incr i 10} {
    lassign [lindex $members $i] x y
    set covered 0
    foreach cluster $clusters {
      lassign [lindex $cluster 2] cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $cover} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 1
    }
  }
  return 0
}

foreach tile [lsort -dictionary [dict keys $tiles]] {
  set members [dict get $tiles $tile]
  if {[llength $members] < $::spare_tile_cells || ![spare_uncovered $members $clusters $cover]} {
    continue
  }
  set sx 0
  set sy 0
  foreach place $members {
    incr sx [lindex $place 0]
    incr sy [lindex $place 1]
  }
  set center [spare_settle [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]]
  lassign $tile column row
  lappend clusters [list g${column}_$row sparse $center]
}

# =============================================================================
# Cells
# =============================================================================

# Every input sits on the cluster's tie-low net, and gate outputs stay
# unconnected. A spare flop is on the clock port of the nearest flop that a
# port clocks directly, or one flop on each port that the level names for
# the cluster, and on scan enable, so that the tree gives it a leaf and the
# stitch a place in its clock's chain.
set ::clock_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]] > 0} {
    lappend ::clock_flops [concat [spare_center $inst] [list $clock_net]]
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]

proc spare_clock {x y} {
  set best ""
  set best_distance -1
  foreach flop $::clock_flops {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A cluster whose centre falls in a placement guide joins the guide's group,
# since the legalizer keeps every other cell out of a guide.
proc spare_group {x y} {
  foreach group [$::block getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

set ::spare_gates {}
set ::spare_flops {}
set ::spare_ties {}
set counts [dict create]
foreach cluster $clusters {
  lassign $cluster name kind center
  lassign $center x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1$spare_vt] spare_tie_$name]
  set tie_net [odb::dbNet_create $block spare_low_$name]
  [$tie findITerm L] connect $tie_net
  lappend ::spare_ties $tie
  set cells [list $tie]
  set label ""
  regexp {^([a-z]+)[0-9]+$} $name -> label
  set flop_clocks [list [spare_clock $x $y]]
  if {[dict exists $::spare_flop_clocks $label]} {
    set flop_clocks [lmap port [dict get $::spare_flop_clocks $label] {[$block findBTerm $port] getNet}]
  }
  foreach {kind_name count} [expr {$kind eq "dense" ? $spare_dense : $spare_sparse}] {
    set master [$db findMaster $kind_name$spare_vt]
    if {[string match SDF* $kind_name]} {
      set count [llength $flop_clocks]
    }
    for {set n 1} {$n <= $count} {incr n} {
      set cell [odb::dbInst_create $block $master spare_${name}_[string tolower $kind_name]_$n]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect [lindex $flop_clocks [expr {$n - 1}]] }
          SE      { $iterm connect $scan_enable }
          SI      {}
          default { $iterm connect $tie_net }
        }
      }
      if {[string match SDF* $kind_name]} {
        lappend ::spare_flops $cell
      } else {
        lappend ::spare_gates $cell
      }
      lappend cells $cell
      dict incr counts $kind_name
    }
  }
  set group [spare_group $x $y]
  foreach cell $cells {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    $cell setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $cell
    }
  }
}

# Gates and ties are kept from every repair from here on. The flops stay
# free until the tree is built, because the tree builder stops on a
# dont_touch sink.
foreach cell [concat $::spare_gates $::spare_ties] {
  set_dont_touch [$cell getName]
}
foreach tie $::spare_ties {
  set_dont_touch [[[$tie findITerm L] getNet] getName]
}

set dense_count [llength [lsearch -all -index 1 $clusters dense]]
utl::info FLW 303 "spares: [llength $clusters] clusters ($dense_count focus), [llength $::spare_gates] gates, [llength $::spare_flops] flops, [llength $::spare_ties] ties"
dict for {kind_name count} $counts {
  utl::info FLW 304 "spares: $kind_name $count"
}
