# =============================================================================
# call_sizing.tcl : faster cells on the call paths, in place
# =============================================================================

# The ECO puts new loads on the header's decode and the free count, which
# slows the call paths into registers. call_sizing swaps the cells of the
# worst call path into a register for a faster threshold or a larger size
# of the same function, one cell at a time, until the path keeps TARGET ps
# at the slow corner or no swap gains. Each cell stays where it is:
# a wider one takes the fill on its right, which gives way. A swap is kept
# only where it gains at least 0.3 ps on the call paths, adds no slew or
# capacitance violation, and keeps the block's worst setup at each corner at
# or above the lower of its value before and 0, and its worst hold at or
# above the lower of its value before and HOLD_FLOOR ps: a swap may spend
# slack that is not needed, but makes no miss. Registers, macros, clock cells,
# spare and tie cells (spare_*) and fill are never swapped.
#
# Needs: the block in ::block, fill listed by row in ::spacers (as the ECO
# stage keeps it), the dont-use patterns, setup_slack.tcl, and timing loaded
# at the corners slow and fast. Worst setup is judged without call_ready's
# feedthrough, which may not fall below the lower of its value before and 0.
# Returns the swapped instances.
#
# With legalize set, a stage that has taken its fill out and legalizes
# afterwards (the closure stage) lets a cell of any width in, and the
# placer makes room; fill is neither read nor removed.

namespace eval call_sizing {
  variable ports {call_valid call_data*}
  variable sinks {}
  variable legalize 0
}

# Worst setup slack at SS from the call inputs into register and gate pins,
# or into the pins in sinks from anywhere where sinks is set.
proc call_sizing::worst_path {} {
  variable ports
  variable sinks
  if {[llength $sinks] > 0} {
    set paths [find_timing_paths -path_delay max -corner slow -to $sinks -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -corner slow -from [get_ports $ports] \
      -to [all_registers -data_pins] -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc call_sizing::worst_slack {} {
  set path [worst_path]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc call_sizing::state {} {
  unset_case_analysis [get_ports scan_en]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  lassign [::setup_slack slow] setup_ss feedthrough
  if {$feedthrough eq ""} {
    set feedthrough 1e9
  }
  return [list $setup_ss [lindex [::setup_slack fast] 0] \
    [::worst_slack -min -corner slow] [::worst_slack -min -corner fast] $limits $feedthrough]
}

# Function and size are read from the name: FUNCxSIZE_ASAP7_75t_VT.
proc call_sizing::family {master_name} {
  if {[regexp {^([A-Z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master_name -> function size vt]} {
    return $function
  }
  return ""
}

proc call_sizing::candidates {master dont_use} {
  set function [family [$master getName]]
  if {$function eq ""} {
    return {}
  }
  set result {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$name eq [$master getName] || [family $name] ne $function ||
          [$other getHeight] != [$master getHeight] || [$other getType] ne [$master getType]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
          break
        }
      }
      if {!$barred} {
        lappend result $other
      }
    }
  }
  return $result
}

# Fill that starts where the cell ends, in its row, as far as it runs on.
proc call_sizing::room_right {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  set end [$box xMax]
  set room {}
  if {![dict exists $::spacers $y]} {
    return [list 0 {}]
  }
  foreach spacer [dict get $::spacers $y] {
    lassign $spacer low high spacer_inst
    if {$low == $end} {
      lappend room $spacer
      set end $high
    }
  }
  return [list [expr {$end - [$box xMax]}] $room]
}

proc call_sizing::swappable {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    return 0
  }
  if {[$master isSequential] || [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc call_sizing::run {target dont_use hold_floor} {
  variable legalize
  set swapped {}
  set rounds 0
  while {$rounds < 60} {
    incr rounds
    set path [worst_path]
    if {$path eq ""} {
      utl::warn FLW 290 "call sizing: no path from the call inputs into a register"
      break
    }
    set slack [get_property $path slack]
    if {$slack >= $target} {
      break
    }
    set cells {}
    foreach point [get_property $path points] {
      set sta_inst [[get_property $point pin] instance]
      if {$sta_inst eq "NULL"} {
        continue
      }
      set inst [$::block findInst [get_full_name $sta_inst]]
      if {$inst ne "NULL" && $inst ni $cells && [swappable $inst]} {
        lappend cells $inst
      }
    }
    lassign [state] setup_ss setup_ff hold_ss hold_ff limits feed_ss
    set best ""
    foreach inst $cells {
      set master [$inst getMaster]
      if {$legalize} {
        set room [expr {1 << 30}]
      } else {
        lassign [room_right $inst] room runs
      }
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach other [candidates $master $dont_use] {
        if {[$other getWidth] > [$master getWidth] + $room} {
          continue
        }
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[$other getName]]
        set gain [expr {[worst_slack] - $slack}]
        lassign [state] s_ss s_ff h_ss h_ff l f_ss
        if {$gain >= 0.3 && $s_ss >= min($setup_ss, 0) && $s_ff >= min($setup_ff, 0) && $f_ss >= min($feed_ss, 0) &&
            $h_ss >= min($hold_ss, $hold_floor) && $h_ff >= min($hold_ff, $hold_floor) && $l <= $limits &&
            ($best eq "" || $gain > [lindex $best 0])} {
          set best [list $gain $inst $other]
        }
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[$master getName]]
      }
      $inst setDoNotTouch $dont_touch
    }
    if {$best eq ""} {
      break
    }
    lassign $best gain inst other
    set before [[$inst getMaster] getName]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [get_lib_cells */[$other getName]]
    $inst setDoNotTouch $dont_touch
    if {!$legalize} {
      give_way $inst
    }
    if {$inst ni $swapped} {
      lappend swapped $inst
    }
    utl::info FLW 291 [format "call sizing: %s %s -> %s, call paths %.1f -> %.1f ps" \
      [$inst getName] $before [$other getName] $slack [expr {$slack + $gain}]]
  }
  utl::info FLW 292 [format "call sizing: %d cells swapped, worst call path into a register %.1f ps (aim %.1f ps)" \
    [llength $swapped] [worst_slack] $target]
  return $swapped
}

# Fill under the swapped cell's new width is taken out.
proc call_sizing::give_way {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $::spacers $y]} {
    return
  }
  set kept {}
  foreach spacer [dict get $::spacers $y] {
    lassign $spacer low high spacer_inst
    if {$high > [$box xMin] && $low < [$box xMax]} {
      odb::dbInst_destroy $spacer_inst
      incr ::spacers_removed
    } else {
      lappend kept $spacer
    }
  }
  dict set ::spacers $y $kept
}
