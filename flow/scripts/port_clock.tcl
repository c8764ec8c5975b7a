# =============================================================================
# port_clock.tcl : port register clock arrival against the mean
# =============================================================================

# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival of all registers, at each corner. Arrivals are
# taken from the constraints' own helper, midway between early and late.
proc port_register_pins {} {
  set names {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] ne "input"} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set clock_pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] == 1 && ![string match ICG* [get_property [get_cells $name] ref_name]]} {
      dict set clock_pins [get_full_name $pin] 1
    }
  }
  return $clock_pins
}

# Returns the late port registers' clock pins at the slow corner.
proc port_skew {label {margin 0.0}} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set ports [port_register_pins]
  set over 0
  set late {}
  dict for {corner arrivals} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $arrivals]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $arrivals {
      set name [get_full_name $pin]
      if {![dict exists $ports $name]} {
        continue
      }
      set offset [expr {abs($time - $mean)}]
      if {$offset > $limit} {
        incr count
      }
      if {$offset > $limit - $margin && $time > $mean} {
        lappend late $name
      }
      if {$offset > $worst} {
        set worst $offset
        set worst_pin $name
      }
    }
    puts [format "%s: port registers at %s: mean %.1f ps, worst %.1f ps at %s, %d over %.1f ps" \
      $label $corner $mean $worst $worst_pin $count $limit]
    incr over $count
  }
  set ::port_skew_over $over
  return [lsort -unique $late]
}

# =============================================================================
# Leaf lifting
# =============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc move_up {iterm} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  utl::info FLW 197 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$upper getName]"
  return 1
}

# Each leaf buffer that clocks a late port register is hung one level
# higher in its branch. A leaf right under a clock gate moves the gate
# instead, so that no register changes gate. Returns the number of moves.
proc lift_late_leaves {label margin} {
  set block [ord::get_db_block]
  set moves 0
  set moved {}
  foreach name [port_skew $label $margin] {
    set register [$block findInst [file dirname $name]]
    set leaf [driver_of [[$register findITerm CLK] getNet]]
    if {$leaf eq "NULL" || [dict exists $moved [$leaf getName]]} {
      continue
    }
    dict set moved [$leaf getName] 1
    set leaf_input [$leaf findITerm A]
    set above [driver_of [$leaf_input getNet]]
    if {$above ne "NULL" && [string match ICG* [[$above getMaster] getName]]} {
      if {![dict exists $moved [$above getName]]} {
        dict set moved [$above getName] 1
        incr moves [move_up [$above findITerm CLK]]
      }
    } else {
      incr moves [move_up $leaf_input]
    }
  }
  return $moves
}
