# =============================================================================
# post_pdn.tcl : macro, keep-out and supply checks
# =============================================================================

source $::env(SLICE_SCRIPTS)/checks.tcl
source $::env(TOP_SCRIPTS)/checks.tcl

check_top_macros
check_keepout
check_supplies

# =============================================================================
# Bumps
# =============================================================================

# The grid is fed from bumps on the M9 straps, not along the whole length
# of every strap, because a strap feed hides most of the drop. Until the
# package plan gives the core's bump map, each rail has a 16 um pad every
# 50 um in columns 50 um apart, ground from x = 11 um and supply from
# x = 36 um. Both rails use the same rows, 25 um apart along a row, because
# a checkerboard left one rail's outer rows 49 um from the die's north and
# south edges, and that rail dropped 4.4% at the slices (run
# csu_top_route_03). Each column must have a strap of its rail under it.
# Each pad is written as a source for the drop analysis (x, y, size, volts)
# and as three points on the strap under it for the sign-off configuration.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set bump_pitch 50.0
set bump_size  16.0
set bump_first [dict create VDD 25.0 VSS 25.0]
set bump_x0    [dict create VDD 36.0 VSS 11.0]
set rail_volts [dict create VDD 0.63 VSS 0.0]

set sources {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set columns {}
  for {set column [dict get $bump_x0 $net_name]} {$column < [$die xMax] / double($dbu)} {set column [expr {$column + $bump_pitch}]} {
    set nearest ""
    foreach x $straps {
      if {abs($x - $column) <= 1.0 && ($nearest eq "" || abs($x - $column) < abs($nearest - $column))} {
        set nearest $x
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 254 "no M9 strap on $net_name under the bump column at x = $column um"
    }
    lappend columns $nearest
  }
  set vsrc [open $::env(RESULTS_DIR)/bumps_$net_name.vsrc w]
  set count 0
  foreach x $columns {
    for {set y [dict get $bump_first $net_name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_size [dict get $rail_volts $net_name]]
      foreach dy {-6.0 0.0 6.0} {
        lappend sources [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]] $net_name
      }
      incr count
    }
  }
  close $vsrc
  utl::info FLW 255 "$count bumps on $net_name"
}

# Four points a line, in the form that the sign-off configuration's
# [power] section takes them.
set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach {point net} $sources {
    if {$net eq $net_name} {
      lappend points $point
    }
  }
  puts $toml "sources.$net_name = \["
  for {set first 0} {$first < [llength $points]} {incr first 4} {
    puts $toml "  [join [lrange $points $first [expr {$first + 3}]] {, }],"
  }
  puts $toml "\]"
}
close $toml
