# =============================================================================
# metal_route.tcl : routes an ECO's touched nets, all else held
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set input    $::env(METAL_ROUTE_INPUT)
set output   $::env(METAL_ROUTE_OUTPUT)
set scratch  [file rootname $output]_scratch.def
lassign [split $::env(METAL_ROUTE_LAYERS) -] low_layer high_layer

# The detail step and the wiring check come from the layout tool's hook.
source $::env(METAL_ROUTE_TCL)

set started [clock milliseconds]

# =============================================================================
# Design
# =============================================================================

# The session reads the DEF rather than the routed database, because the
# output is that DEF's own text with the touched nets' entries replaced.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $input

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Layers
# =============================================================================

# Wires may lie on the routing layers given and on M1 inside the pins'
# reach, and vias may join any two of those.
set low  [$tech findLayer $low_layer]
set high [$tech findLayer $high_layer]
if {$low eq "NULL" || $high eq "NULL" || [$low getRoutingLevel] < 1 ||
    [$low getRoutingLevel] >= [$high getRoutingLevel]} {
  utl::error FLW 401 "METAL_ROUTE_LAYERS must be two routing layers, low-high, not $::env(METAL_ROUTE_LAYERS)"
}
set allowed {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= [$high getRoutingLevel]} {
    dict set allowed [$layer getName] 1
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" &&
      [dict exists $allowed [[$layer getLowerLayer] getName]] &&
      [dict exists $allowed [[$layer getUpperLayer] getName]]} {
    dict set allowed [$layer getName] 1
  }
}

proc via_layers {via} {
  set names {}
  foreach box [$via getBoxes] {
    lappend names [[$box getTechLayer] getName]
  }
  return [lsort -unique $names]
}

# =============================================================================
# Touched nets
# =============================================================================

# Names are read as the DEF writes them, escapes and all, and compared
# without the escapes.
proc def_name {token} {
  return [string map {\\ {}} $token]
}

set touched {}
set handle [open $::env(METAL_ROUTE_NETS)]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [def_name $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 402 "touched net $name is not in $input"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 403 "touched net $name is a special or supply net"
  }
  dict set touched [def_name [$net getName]] $net
}
close $handle
if {[dict size $touched] == 0} {
  utl::error FLW 404 "no touched nets in $::env(METAL_ROUTE_NETS)"
}

# Old wiring on a held layer would leave that layer changed once it is
# taken away, so such a net stops the run before anything is routed.
set shape [odb::dbShape]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [via_layers $via]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    foreach layer $layers {
      if {![dict exists $allowed $layer]} {
        utl::error FLW 405 "touched net $name has old wiring on $layer, outside $::env(METAL_ROUTE_LAYERS)"
      }
    }
  }
  odb::dbWire_destroy $wire
}

# =============================================================================
# Held nets
# =============================================================================

# Every other net becomes special, with its exact shapes as special wires,
# so that the router neither routes nor moves it. Left regular, every net
# came under the layer limit: global routing stopped on the macros' M4 pins
# under M2-M3 (GRT-0029), and under M2-M4 the detail router began to route
# again each net with wire on M5 or M6 and had not ended after 30 minutes.
set held_nets  0
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [def_name [$net getName]]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire  [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts [format "metal_route: %d nets held with %d shapes, %d nets to route on %s" \
  $held_nets $held_boxes [dict size $touched] $::env(METAL_ROUTE_LAYERS)]

# =============================================================================
# Routing
# =============================================================================

set vias_before {}
foreach via [$block getVias] {
  dict set vias_before [$via getName] 1
}

set_routing_layers -signal $low_layer-$high_layer
global_route
metal_route_detail $low_layer $high_layer
metal_route_check

write_def $scratch

# =============================================================================
# Splice
# =============================================================================

# The output is the input DEF, line for line, with the touched nets'
# entries taken from the scratch DEF. Generated vias that the new wiring
# uses, and that the input lacks, join its VIAS section.
proc entry_connections {lines} {
  set text [lindex [split [join $lines " "] +] 0]
  set pairs {}
  foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $text] {
    lappend pairs "[def_name $inst] $pin"
  }
  return [lsort $pairs]
}

set entries {}
set via_text {}
set section ""
set capture 0
set handle [open $scratch]
while {[gets $handle line] >= 0} {
  if {[regexp {^(VIAS|NETS) } $line -> name]} {
    set section $name
    continue
  }
  if {[string match "END *" $line]} {
    set section ""
    continue
  }
  if {$section eq "VIAS"} {
    regexp {^\s*- (\S+)} $line -> via
    dict append via_text $via "$line\n"
  } elseif {$section eq "NETS"} {
    if {[regexp {^\s*- (\S+)} $line -> token]} {
      set name    [def_name $token]
      set capture [dict exists $touched $name]
    }
    if {$capture} {
      dict lappend entries $name $line
    }
  }
}
close $handle

set new_vias {}
dict for {name lines} $entries {
  foreach line $lines {
    if {[regexp {\)\s+([A-Za-z_]\S*)\s*;?\s*$} $line -> via] &&
        [$tech findVia $via] eq "NULL" && ![dict exists $vias_before $via]} {
      if {![dict exists $via_text $via]} {
        utl::error FLW 406 "via $via of the new wiring is defined nowhere"
      }
      dict set new_vias $via 1
    }
  }
}

proc write_entry {handle name old_lines} {
  set new_lines [dict get $::entries $name]
  if {[entry_connections $old_lines] ne [entry_connections $new_lines]} {
    utl::error FLW 407 "net $name: the router changed its connections"
  }
  puts $handle [join $new_lines \n]
  dict set ::written $name 1
}

set written {}
set section ""
set old_lines {}
set input_handle  [open $input]
set output_handle [open $output w]
while {[gets $input_handle line] >= 0} {
  if {[llength $old_lines] > 0} {
    lappend old_lines $line
    if {[string match "*;" [string trimright $line]]} {
      write_entry $output_handle $name $old_lines
      set old_lines {}
    }
    continue
  }
  if {[regexp {^VIAS (\d+) ;} $line -> count]} {
    set line "VIAS [expr {$count + [dict size $new_vias]}] ;"
  } elseif {$line eq "END VIAS"} {
    foreach via [dict keys $new_vias] {
      puts -nonewline $output_handle [dict get $via_text $via]
    }
  } elseif {[regexp {^NETS } $line]} {
    set section NETS
  } elseif {$line eq "END NETS"} {
    set section ""
  } elseif {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> token] &&
            [dict exists $entries [def_name $token]]} {
    set name [def_name $token]
    if {[string match "*;" [string trimright $line]]} {
      write_entry $output_handle $name [list $line]
    } else {
      set old_lines [list $line]
    }
    continue
  }
  puts $output_handle $line
}
close $input_handle
close $output_handle

if {[dict size $written] != [dict size $touched]} {
  utl::error FLW 408 "[expr {[dict size $touched] - [dict size $written]}] touched nets not written to $output"
}
puts [format "metal_route: %d nets routed and spliced, %d vias added, %.1f s" \
  [dict size $written] [dict size $new_vias] [expr {([clock milliseconds] - $started) / 1000.0}]]
