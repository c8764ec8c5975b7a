# =============================================================================
# scan_stitch.tcl : four chains stitched by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 4

# =============================================================================
# Flops and their places
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 131 "only [llength $flops] scan flops found"
}

# First stages of synchronizers (the register that samples the other side)
# never end a chain, since the crossing check would then see the scan output
# fed from a metastable stage.
proc is_sync_first_stage {name} {
  return [regexp {(^|[./])u_[a-z_]*sync[a-z_]*[./].*meta} $name]
}

# =============================================================================
# Chains
# =============================================================================

# The core is cut into four vertical bands of equal flop count, one chain
# each, west to east. A chain starts at the south edge, where the scan ports
# are, runs north through the west half of its band in rows of 10 um, and
# comes back south through the east half, so that both ends lie south.
set row_pitch [expr {10 * $dbu}]
set by_x [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $by_x] / double($chain_count)))}]

proc serpentine {members row_pitch upward} {
  set rows [dict create]
  foreach member $members {
    dict lappend rows [expr {[lindex $member 2] / $row_pitch}] $member
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set path {}
  set east 1
  foreach row $order {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {!$east} {
      set line [lreverse $line]
    }
    lappend path {*}$line
    set east [expr {!$east}]
  }
  return $path
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set path [concat \
    [serpentine [lrange $band 0 [expr {$half - 1}]] $row_pitch 1] \
    [serpentine [lrange $band $half end] $row_pitch 0]]

  set last [lindex $path end 0]
  if {[is_sync_first_stage [$last getName]]} {
    set path [concat [lrange $path 0 end-2] [list [lindex $path end] [lindex $path end-1]]]
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 132 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }

  # SDFH has QN only, so each stage passes on the complement of its state.
  # The shift test expects the data inverted once a flop.
  foreach member $path {
    set flop [lindex $member 0]
    [$flop findITerm SI] connect $previous
    set previous [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # Every scan output keeps a buffer at the port. Where port buffering has
  # put one on the tied net, the chain's last stage takes over its input,
  # and the tie goes. Otherwise a buffer is added beside the last flop.
  set old [$scan_out getNet]
  set port_buffer ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer ne ""} {
    set input [$port_buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [$tied getITermCount] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  } else {
    $scan_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [$old getITermCount] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[$old getITermCount] == 0 && [$old getBTermCount] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set port_buffer [odb::dbInst_create $block \
      [[$block getDataBase] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
    lassign [[lindex $path end 0] getLocation] x y
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
  }
  lappend lengths [llength $path]
}

utl::info FLW 133 "scan chains stitched, lengths [join $lengths { }]"
