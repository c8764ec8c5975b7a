# =============================================================================
# scratch_spares.tcl : test slice with spare cells put into the fill
# =============================================================================

# Three clusters of spare gates, each with one tie cell a gate and one scan
# flop on a clock leaf and in a scan chain, are put into the fill at the
# refusal flops, at the free count and midway between them. The result
# stands in for a layout with spares when the metal-only patch step is
# tested. Its spares are not routed.

read_db $::env(SCRATCH_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

set kinds {
  NAND2x1 2  NAND3x1 1  NOR2x1 2  NOR3x1 1  AOI21x1 2  OAI21x1 2  AOI22x1 1
  OAI22x1 1  XOR2x1 1   XNOR2x1 1 INVx1 3   BUFx2 1    BUFx4 1    SDFHx1 1
}

# =============================================================================
# Cluster centres
# =============================================================================

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_of {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [center $inst] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  if {$count == 0} {
    error "scratch_spares: no instance matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set stack [mean_of {u_stack.refuse_q*}]
set alloc [mean_of {u_alloc.free_count_q*}]
set clusters [dict create stack $stack alloc $alloc \
  mid [list [expr {([lindex $stack 0] + [lindex $alloc 0]) / 2}] [expr {([lindex $stack 1] + [lindex $alloc 1]) / 2}]]]

# =============================================================================
# Room in the fill
# =============================================================================

set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [list [$row getOrient] [[$row getSite] getWidth]]
}
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y list} $spacers {
  dict set spacers $y [lsort -integer -index 0 $list]
}

# The nearest run of fill at least as wide as the cell and one site on each
# side takes it, and the fill that it covers is removed.
proc take_room {cell target} {
  lassign $target center_x center_y
  set width [[$cell getMaster] getWidth]
  set best ""
  dict for {y list} $::spacers {
    set site [lindex [dict get $::rows $y] 1]
    set start ""
    foreach spacer [concat $list [list {-1 -1 {}}]] {
      lassign $spacer low high
      if {$start ne "" && $low == $end} {
        set end $high
        continue
      }
      if {$start ne "" && $end - $start >= $width + 2 * $site} {
        set low [expr {$start + $site}]
        set high [expr {$end - $site - $width}]
        set x [expr {$low + round(($center_x - $width / 2 - $low) / double($site)) * $site}]
        set x [expr {max($low, min($x, $high))}]
        set cost [expr {abs($y - $center_y) + abs($x - $center_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
      set start $low
      set end $high
    }
  }
  if {$best eq ""} {
    error "scratch_spares: no room for [$cell getName]"
  }
  lassign $best cost x y
  set kept {}
  foreach spacer [dict get $::spacers $y] {
    lassign $spacer low high inst
    if {$high > $x && $low < $x + $width} {
      odb::dbInst_destroy $inst
    } else {
      lappend kept $spacer
    }
  }
  dict set ::spacers $y $kept
  $cell setOrient [lindex [dict get $::rows $y] 0]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
}

# =============================================================================
# Spares
# =============================================================================

proc driver_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc nearest_flop {target} {
  lassign $target tx ty
  set best ""
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [center $inst] x y
      set cost [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
  }
  return [lindex $best 1]
}

set added 0
dict for {cluster target} $clusters {
  foreach {kind count} $kinds {
    for {set n 1} {$n <= $count} {incr n} {
      set name spare_${cluster}_[string tolower [regsub {x[0-9]+$} $kind {}]]_$n
      if {$kind eq "BUFx4"} {
        set name spare_${cluster}_buf4_$n
      }
      set cell [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] $name]
      take_room $cell $target
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie_${cluster}_[string range $name [string length spare_${cluster}_] end]]
      take_room $tie [center $cell]
      set tie_net [odb::dbNet_create $block [$tie getName]_net]
      [$tie findITerm L] connect $tie_net
      if {[string match SDFH* $kind]} {
        set flop [nearest_flop $target]
        [$cell findITerm D] connect $tie_net
        [$cell findITerm CLK] connect [[$flop findITerm CLK] getNet]
        [$cell findITerm SE] connect [[$flop findITerm SE] getNet]
        set chain [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
        [$cell findITerm SI] connect $chain
        set scan_net [odb::dbNet_create $block ${name}_scan]
        [$cell findITerm QN] connect $scan_net
        [$flop findITerm SI] connect $scan_net
      } else {
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      $cell setDoNotTouch 1
      $tie setDoNotTouch 1
      incr added 2
    }
  }
}

filler_placement -prefix SCRATCH_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 310 "$added spare and tie cells put into the fill"
write_db $::env(SCRATCH_OUTPUT)
