# =============================================================================
# post_cts.tcl : SRAM clocks, constraints and repair after the tree
# =============================================================================

source $::env(SLICE_SCRIPTS)/checks.tcl

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================

# Each SRAM clock pin joins the leaf net whose driver is nearest to it. The
# leaves are searched from the clock port through buffers and inverters
# only, so that no SRAM lands behind a clock gate of the stack or the
# depth counters.
set clock_port [$block findBTerm clk]
set pending [list [$clock_port getNet]]
set leaves {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flop_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match SDF* $master_name]} {
      incr flop_sinks
    }
  }
  if {$flop_sinks > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 183 "no ungated leaf of the clock tree found"
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name old_net
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 184 [format "%s/clk on %s, driver %.1f um away" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# =============================================================================
# Constraints with the tree built
# =============================================================================

# Port delays count from the mean clock arrival at the registers, which the
# constraint file can only find once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Port register clock arrival
# =============================================================================

# The tree builder balances gated branches coarsely, and the depth
# counters' branches reached the port registers up to 80 ps after the mean
# once routed. Late leaves are lifted here, ahead of the repair, with the
# same 20 ps in hand as the routed ECO keeps.
source $::env(SLICE_SCRIPTS)/port_clock.tcl
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[lift_late_leaves "tree pass $pass" 20.0] == 0} {
    break
  }
  estimate_parasitics -placement
}

# =============================================================================
# Setup and hold repair
# =============================================================================

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
check_legal_placement $::env(REPORTS_DIR)/4_cts_placement_faults.rpt

# =============================================================================
# Spare flops
# =============================================================================

# The spare flops are on their leaves now and join the other spares, kept
# from every later repair and stage.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
    incr spare_flops
  }
}
utl::info FLW 305 "$spare_flops spare flops kept from repair"
