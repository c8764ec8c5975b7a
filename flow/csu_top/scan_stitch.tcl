# =============================================================================
# scan_stitch.tcl : top chains on clk and reg_clk by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 15 belong to the slices and are wired in the netlist. The top's
# own flops form chains 16 to 18 on clk and chain 19 on reg_clk.
set chain_ports {
  clk     {16 17 18}
  reg_clk {19}
}

# =============================================================================
# Flops by clock
# =============================================================================

set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock ""
  if {$clock_net ne "NULL"} {
    foreach bterm [$clock_net getBTerms] {
      set clock [$bterm getName]
    }
  }
  if {![dict exists $flops $clock]} {
    utl::error FLW 231 "scan flop [$inst getName] is clocked by neither clk nor reg_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first stage of a synchronizer samples the other clock or a reset pin,
# so it must not drive a scan output: the crossing check would see the port
# fed from a metastable stage.
proc is_sync_first_stage {name} {
  return [regexp {sync[a-z_]*[./]meta} $name]
}

# =============================================================================
# Chain order
# =============================================================================

# Each clock's flops are cut into horizontal strips of equal count, one
# chain each, south to north. A chain starts at the west edge where the scan
# ports are, runs east through the south half of its strip in columns of
# 10 um, and returns west through the north half, so both ends lie west.
proc serpentine {members column_width eastward} {
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {[lindex $member 1] / $column_width}] $member
  }
  set order [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set order [lreverse $order]
  }
  set path {}
  set upward 1
  foreach column $order {
    set line [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set line [lreverse $line]
    }
    lappend path {*}$line
    set upward [expr {!$upward}]
  }
  return $path
}

proc scan_net {block bterm name} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# =============================================================================
# Stitching
# =============================================================================

# The top's scan outputs are tied low until stitched. They are taken off
# their tie net first, so that each can get a net of its own name below.
set db [ord::get_db]
set tied_nets {}
foreach chains [dict values $chain_ports] {
  foreach chain $chains {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
      lappend tied_nets [$scan_out getNet]
      $scan_out disconnect
    }
  }
}
foreach net [lsort -unique $tied_nets] {
  if {[$net getBTermCount] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

set column_width [expr {10 * $dbu}]
set lengths {}
dict for {clock chains} $chain_ports {
  set by_y [lsort -integer -index 2 [dict get $flops $clock]]
  set per_chain [expr {int(ceil([llength $by_y] / double([llength $chains])))}]
  if {[llength $by_y] < [llength $chains]} {
    utl::error FLW 232 "only [llength $by_y] scan flops on $clock"
  }

  foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set strip [lrange $by_y [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set path  [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $column_width 1] \
      [serpentine [lrange $strip $half end] $column_width 0]]

    if {[is_sync_first_stage [[lindex $path end 0] getName]]} {
      set path [concat [lrange $path 0 end-2] [list [lindex $path end] [lindex $path end-1]]]
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 233 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous [scan_net $block $scan_in "scan_in_$chain"]

    # SDFH has QN only, so each stage shifts on the complement of the one
    # before it.
    foreach member $path {
      set flop [lindex $member 0]
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $qn connect $previous
      }
    }

    # The output port gets a net of its own name, driven by a kept buffer
    # from the last flop's QN. Put on the QN net itself, the port was
    # written to the netlist behind an assign, under another net name than
    # in the parasitics.
    set own [odb::dbNet_create $block [$scan_out getName]]
    if {$own eq "NULL"} {
      utl::error FLW 235 "a net named [$scan_out getName] is left over"
    }
    $scan_out connect $own
    set last [lindex $path end 0]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $own
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend lengths "$chain:[llength $path]"
  }
}

utl::info FLW 234 "top scan chains stitched, lengths [join $lengths { }]"
