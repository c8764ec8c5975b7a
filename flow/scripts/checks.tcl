# =============================================================================
# checks.tcl : stage checks that stop the flow
# =============================================================================

# =============================================================================
# Constraints
# =============================================================================

# The constraint file is read a second time with the object queries watched,
# so that a pattern that matches nothing stops the flow, also where other
# patterns of the same query match. Reading it twice
# applies the same values again and changes nothing.
proc check_constraint_matches {sdc_file} {
  set ::unmatched_patterns {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unwatched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unwatched_QUERY {*}$args]
      if {[lsearch -exact $args -quiet] < 0 && [lsearch -exact $args -of_objects] < 0} {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
          if {[llength [::unwatched_QUERY -quiet {*}$options $pattern]] == 0} {
            lappend ::unmatched_patterns "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unwatched_$query ::$query
  }
  if {$failed} {
    utl::error FLW 141 "constraints could not be read again: $message"
  }
  if {[llength $::unmatched_patterns] > 0} {
    utl::error FLW 142 "[llength $::unmatched_patterns] constraint queries match nothing: [lrange $::unmatched_patterns 0 9]"
  }
  utl::info FLW 143 "every constraint query in [file tail $sdc_file] matches"
}

# Before the chains are stitched, scan inputs (SI) drive nothing and are
# let pass with their count. After stitching every endpoint counts.
proc check_endpoints {report_file {unstitched 0}} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
  set handle [open $report_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set faults {}
  set warnings 0
  set scan_inputs 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "Warning: *" $line]} {
      incr warnings
    } elseif {$unstitched && [string match */SI $line]} {
      incr scan_inputs
    } else {
      lappend faults $line
    }
  }
  if {$warnings > 0 && [llength $faults] == 0 && $scan_inputs == 0} {
    lappend faults "a warning without a list of pins"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 144 "[llength $faults] unconstrained or unclocked endpoints, see $report_file: [lrange $faults 0 9]"
  }
  utl::info FLW 145 "no unconstrained or unclocked endpoint ($scan_inputs unstitched scan inputs let pass)"
}

# =============================================================================
# Macros
# =============================================================================

proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[$block getDataBase] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 151 "illegal macros: [join $faults {; }]"
  }
  utl::info FLW 152 "[llength $boxes] macros placed upright inside the core without overlap"
}

# =============================================================================
# Supplies
# =============================================================================

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 161 "[llength $open] supply pins are not on a supply net: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 162 "power grid check failed on $net: $message"
    }
  }
  utl::info FLW 163 "every supply pin is on its net and both grids are connected"
}

# =============================================================================
# Placement
# =============================================================================

proc check_legal_placement {report_file} {
  if {[catch {check_placement -verbose -report_file_name $report_file} message]} {
    utl::error FLW 171 "placement is not legal, see $report_file: $message"
  }
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    utl::error FLW 172 "$unplaced instances are not placed"
  }
  utl::info FLW 173 "placement is legal"
}
