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

# Old wiring that lands on a lost pin is cut on these layers only.
set cuttable {M1 V1 M2}

# =============================================================================
# Touched nets
# =============================================================================

# Names are read as the DEF writes them, escapes and all, and compared
# without the escapes. A status after the name (new, gained, lost, changed)
# is printed beside what the wiring shows. Pins listed as lost= and gained=
# must match what the wiring shows.
proc def_name {token} {
  return [string map {\\ {}} $token]
}

set touched {}
set given {}
set listed {}
set handle [open $::env(METAL_ROUTE_NETS)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex $line 0]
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
  set name [def_name [$net getName]]
  dict set touched $name $net
  dict set given $name [lindex $line 1]
  foreach field [lrange $line 2 end] {
    if {[regexp {^(lost|gained)=(\S+)$} $field -> key pins]} {
      dict set listed $name $key [expr {$pins eq "-" ? {} : [lsort [split $pins ,]]}]
    }
  }
}
close $handle
if {[dict size $touched] == 0} {
  utl::error FLW 404 "no touched nets in $::env(METAL_ROUTE_NETS)"
}

# =============================================================================
# Old wiring
# =============================================================================

# The touched nets' entries are taken from the input's text, one statement
# a shape, so that every statement kept goes out exactly as it came in.
proc read_entries {path names} {
  set entries {}
  set section ""
  set capture 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set section NETS
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {$section ne "NETS"} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> token]} {
      set name    [def_name $token]
      set capture [dict exists $names $name]
    }
    if {$capture} {
      dict append entries $name "$line\n"
    }
  }
  close $handle
  return $entries
}

# An entry splits into its head (name, connections, attributes) and its
# routing statements.
proc split_entry {name text} {
  set text [string trimright $text]
  if {[string index $text end] ne ";"} {
    utl::error FLW 409 "net $name: entry has no end"
  }
  set text [string range $text 0 end-1]
  if {[regexp {\+\s*(FIXED|COVER|NOSHIELD)\M} $text -> kind]} {
    utl::error FLW 409 "net $name: $kind wiring is not handled"
  }
  set at [string first "+ ROUTED" $text]
  if {$at < 0} {
    return [list [string trimright $text] {}]
  }
  set routing [string range $text [expr {$at + 8}] end]
  if {[string first "+" $routing] >= 0 || [regexp -all {\+ ROUTED} $text] > 1} {
    utl::error FLW 409 "net $name: attribute or second ROUTED after the routing"
  }
  set statements {}
  foreach statement [split [regsub -all {\s+NEW\s+} $routing \x01] \x01] {
    lappend statements [string trim $statement]
  }
  return [list [string trimright [string range $text 0 [expr {$at - 1}]]] $statements]
}

proc join_entry {head statements} {
  if {[llength $statements] == 0} {
    return "$head ;"
  }
  return "$head\n      + ROUTED [join $statements "\n      NEW "] ;"
}

# Shapes of one statement, each as its kind, its boxes (layer and corners)
# and, for a via, the via and its place. Wires carry the layer's width and
# half of it as extension unless the point gives one.
proc statement_shapes {name statement} {
  set words [regexp -all -inline {\S+} $statement]
  set layer [$::tech findLayer [lindex $words 0]]
  if {$layer eq "NULL"} {
    utl::error FLW 410 "net $name: no layer in '$statement'"
  }
  set half [expr {[$layer getWidth] / 2}]
  set shapes {}
  set point {}
  set index 1
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word eq "("} {
      set end [lsearch -start $index $words ")"]
      lassign [lrange $words $index+1 $end-1] x y extension
      if {$x eq "*"} {
        set x [lindex $point 0]
      }
      if {$y eq "*"} {
        set y [lindex $point 1]
      }
      if {$extension eq ""} {
        set extension $half
      }
      if {[llength $point] > 0} {
        lassign $point x0 y0 e0
        if {$x0 != $x && $y0 != $y} {
          utl::error FLW 410 "net $name: diagonal wire in '$statement'"
        }
        if {$x0 > $x || $y0 > $y} {
          lassign [list $x $y $extension $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
        } else {
          lassign [list $x $y $extension] x1 y1 e1
        }
        if {$y0 == $y1} {
          set box [list [$layer getName] [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y1 + $half}]]
        } else {
          set box [list [$layer getName] [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x1 + $half}] [expr {$y1 + $e1}]]
        }
        lappend shapes [list wire [list $box] {}]
      }
      set point [list $x $y $extension]
      set index [expr {$end + 1}]
    } elseif {$word eq "RECT"} {
      lassign [lrange $words $index+2 $index+5] dx0 dy0 dx1 dy1
      lassign $point x y
      set box [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      lappend shapes [list rect [list $box] {}]
      incr index 7
    } elseif {$word eq "MASK"} {
      incr index 2
    } else {
      set via [$::tech findVia $word]
      if {$via eq "NULL"} {
        set via [$::block findVia $word]
      }
      if {$via eq "NULL" || [llength $point] == 0} {
        utl::error FLW 410 "net $name: unparsed word '$word' in '$statement'"
      }
      if {[lindex $words $index+1] in {S E W FN FS FE FW}} {
        utl::error FLW 410 "net $name: turned via in '$statement'"
      }
      lassign $point x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend shapes [list via $boxes [list $via $x $y]]
      incr index
    }
  }
  return $shapes
}

# Boxes that meet or touch on one layer are joined.
proc touches {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  return [expr {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc touch_layers {boxes others} {
  set layers {}
  foreach a $boxes {
    foreach b $others {
      if {[touches $a $b]} {
        lappend layers [lindex $a 0]
      }
    }
  }
  return [lsort -unique $layers]
}

proc any_touch {boxes others} {
  foreach a $boxes {
    foreach b $others {
      if {[touches $a $b]} {
        return 1
      }
    }
  }
  return 0
}

# =============================================================================
# Pins under the wiring
# =============================================================================

# Instances are kept in tiles of 10 um, so that each box is tested against
# the pins near it only. Fill and tap cells hold no signal pin.
set tile [expr {10 * [$block getDefUnits]}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set bbox [$inst getBBox]
  for {set tx [expr {[$bbox xMin] / $tile}]} {$tx <= [$bbox xMax] / $tile} {incr tx} {
    for {set ty [expr {[$bbox yMin] / $tile}]} {$ty <= [$bbox yMax] / $tile} {incr ty} {
      dict lappend tiles $tx,$ty $inst
    }
  }
}

proc pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc pin_name {iterm} {
  return [def_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Signal pins whose shapes meet a box, by instance and pin name.
proc pins_under {boxes} {
  set found {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set seen {}
    for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
      for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
        if {![dict exists $::tiles $tx,$ty]} {
          continue
        }
        foreach inst [dict get $::tiles $tx,$ty] {
          if {[dict exists $seen $inst]} {
            continue
          }
          dict set seen $inst 1
          set bbox [$inst getBBox]
          if {[$bbox xMin] > $x1 || [$bbox xMax] < $x0 || [$bbox yMin] > $y1 || [$bbox yMax] < $y0} {
            continue
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
              continue
            }
            if {[any_touch [list $box] [pin_boxes $iterm]]} {
              dict set found [pin_name $iterm] $iterm
            }
          }
        }
      }
    }
  }
  return $found
}

proc root {array i} {
  upvar $array parent
  while {$parent($i) != $i} {
    set i $parent($i)
  }
  return $i
}

# Group of each pin node, by union over nodes that touch on a layer.
proc pin_groups {nodes pins} {
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[any_touch [lindex $nodes $i] [lindex $nodes $j]]} {
        set parent([root parent $i]) [root parent $j]
      }
    }
  }
  set groups {}
  foreach i $pins {
    lappend groups [root parent $i]
  }
  return $groups
}

proc layers_of {boxes} {
  set layers {}
  foreach box $boxes {
    lappend layers [lindex $box 0]
  }
  return [lsort -unique $layers]
}

proc centre_distance {a b} {
  return [expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2) +
                abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}]
}

# =============================================================================
# Plan
# =============================================================================

# A net without wire is routed whole. A net with wire keeps it, less the
# statements cut, and the router draws only branches: from each pin that
# the wire does not reach, and between the groups of pins that a cut leaves
# apart, to one pin of each group (the anchors).
set old_entries [read_entries $input $touched]
set plan {}
set targets {}
dict for {name net} $touched {
  if {![dict exists $old_entries $name]} {
    utl::error FLW 402 "touched net $name has no entry in $input"
  }
  lassign [split_entry $name [dict get $old_entries $name]] head statements
  dict set plan $name head $head
  dict set plan $name statements $statements
  dict set plan $name cut {}
  dict set plan $name lost {}
  dict set plan $name gained {}
  dict set plan $name anchors {}
  dict set plan $name wire_anchors {}
  dict set plan $name groups 0
  dict set plan $name kind kept
  if {[llength $statements] == 0} {
    dict set plan $name kind new
    foreach iterm [$net getITerms] {
      dict set targets [pin_name $iterm] $iterm
    }
    continue
  }
  if {[dict get $given $name] eq "new"} {
    utl::error FLW 411 "net $name is given as new but has [llength $statements] wiring statements"
  }
  set shapes {}
  set nodes {}
  set all_boxes {}
  foreach statement $statements {
    set found [statement_shapes $name $statement]
    set boxes {}
    foreach shape $found {
      lappend boxes {*}[lindex $shape 1]
    }
    lappend shapes $found
    lappend nodes $boxes
    lappend all_boxes {*}$boxes
  }

  # Pins reached, lost and gained
  set under [pins_under $all_boxes]
  set own {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set own [pin_name $iterm] $iterm
    }
  }
  set reached {}
  set lost {}
  dict for {pin iterm} $under {
    if {[dict exists $own $pin]} {
      dict set reached $pin $iterm
    } else {
      dict set lost $pin $iterm
    }
  }
  set gained {}
  dict for {pin iterm} $own {
    if {![dict exists $reached $pin]} {
      dict set gained $pin $iterm
      dict set targets $pin $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![any_touch $boxes $all_boxes]} {
      utl::error FLW 412 "net $name: old wiring does not reach port [$bterm getName]"
    }
  }
  if {[dict size $reached] == 0} {
    utl::error FLW 412 "net $name: old wiring reaches none of its pins"
  }
  if {[dict exists $listed $name]} {
    foreach {key found} [list lost $lost gained $gained] {
      if {[dict exists $listed $name $key] && [dict get $listed $name $key] ne [lsort [dict keys $found]]} {
        utl::error FLW 415 "net $name: $key pins listed as [dict get $listed $name $key], wiring shows [lsort [dict keys $found]]"
      }
    }
  }
  dict set plan $name shapes $shapes
  dict set plan $name nodes $nodes
  dict set plan $name reached $reached
  dict set plan $name lost $lost
  dict set plan $name gained $gained
}

# Every statement with a shape on a lost pin is cut, and it must lie on M1
# or V1. A statement of a net that lost pins is cut too where its M2 covers
# a pin that the router must reach, since a tie net's M2 runs over the
# spares' pins and left them without access (DRT-0073). Both stay within
# the routing layers, never on a held one.
set target_boxes {}
dict for {pin iterm} $targets {
  foreach box [pin_boxes $iterm] {
    lappend target_boxes [lreplace $box 0 0 M2]
  }
}
dict for {name entry} $plan {
  if {[dict get $entry kind] eq "new"} {
    continue
  }
  set lost_boxes {}
  dict for {pin iterm} [dict get $entry lost] {
    lappend lost_boxes {*}[pin_boxes $iterm]
  }
  set cut {}
  set index 0
  foreach found [dict get $entry shapes] boxes [dict get $entry nodes] statement [dict get $entry statements] {
    if {[any_touch $boxes $lost_boxes]} {
      foreach layer [layers_of $boxes] {
        if {$layer ni $cuttable} {
          utl::error FLW 413 "net $name: '$statement' lands on a lost pin and reaches $layer"
        }
      }
      lappend cut $index
    } elseif {[dict size [dict get $entry lost]] > 0 && [any_touch $boxes $target_boxes]} {
      foreach layer [layers_of $boxes] {
        if {![dict exists $allowed $layer]} {
          utl::error FLW 413 "net $name: '$statement' covers a pin to be reached and reaches $layer"
        }
      }
      lappend cut $index
    }
    if {[llength $found] > 1 && [lindex $cut end] == $index} {
      utl::error FLW 413 "net $name: '$statement' is to be cut and holds more than one shape"
    }
    incr index
  }
  if {[llength $cut] == 0 && [dict size [dict get $entry gained]] == 0} {
    dict set plan $name kind kept
    dict set plan $name groups 1
    continue
  }

  # Stubs left by the cut are trimmed back, a dead end at a time, as far
  # as the first junction or pin, and never on a held layer.
  set nodes [dict get $entry nodes]
  set shapes [dict get $entry shapes]
  set reached [dict get $entry reached]
  set reached_boxes {}
  dict for {pin iterm} $reached {
    lappend reached_boxes {*}[pin_boxes $iterm]
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[any_touch [lindex $nodes $i] [lindex $nodes $j]]} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
      }
    }
  }
  set trimmed [expr {[llength $cut] > 0}]
  while {$trimmed} {
    set trimmed 0
    for {set i 0} {$i < $count} {incr i} {
      if {$i in $cut || [llength [lindex $shapes $i]] != 1} {
        continue
      }
      set left {}
      set beside_cut 0
      foreach j $neighbours($i) {
        if {$j in $cut} {
          set beside_cut 1
        } else {
          lappend left $j
        }
      }
      set held 0
      foreach layer [layers_of [lindex $nodes $i]] {
        if {![dict exists $allowed $layer]} {
          set held 1
        }
      }
      if {!$beside_cut || $held || [llength $left] > 1 || [any_touch [lindex $nodes $i] $reached_boxes]} {
        continue
      }

      # A via left with bare enclosure breaks the minimum area, so the last
      # wire on it stays unless another wire meets the via on that layer.
      if {[llength $left] == 1 && [lindex $shapes $left 0 0] eq "via"} {
        set j [lindex $left 0]
        set covered 0
        foreach layer [touch_layers [lindex $nodes $i] [lindex $nodes $j]] {
          foreach k $neighbours($j) {
            if {$k != $i && $k ni $cut && [lindex $shapes $k 0 0] ne "via" &&
                $layer in [touch_layers [lindex $nodes $k] [lindex $nodes $j]]} {
              set covered 1
            }
          }
        }
        if {!$covered} {
          continue
        }
      }
      lappend cut $i
      set trimmed 1
    }
  }
  array unset neighbours

  # A via that the cut left with one side joined to nothing holds a bare
  # pad, which broke the minimum area on a tie net, so it is cut too.
  set pin_boxes_all $reached_boxes
  for {set i 0} {$i < $count} {incr i} {
    if {$i in $cut || [lsearch -exact -index 0 [lindex $shapes $i] via] < 0 ||
        [lsearch -exact -not -index 0 [lindex $shapes $i] via] >= 0} {
      continue
    }
    set others $pin_boxes_all
    for {set j 0} {$j < $count} {incr j} {
      if {$j != $i && $j ni $cut} {
        lappend others {*}[lindex $nodes $j]
      }
    }
    set joined [touch_layers [lindex $nodes $i] $others]
    set bare 0
    foreach layer [layers_of [lindex $nodes $i]] {
      if {$layer ni $joined && ![string match V* $layer]} {
        set bare 1
      }
    }
    if {$bare} {
      foreach layer [layers_of [lindex $nodes $i]] {
        if {![dict exists $allowed $layer]} {
          set bare 0
        }
      }
    }
    if {$bare} {
      lappend cut $i
    }
  }

  # Groups of the pins still joined by the kept wire
  set kept_nodes {}
  set kept_wires {}
  set kept_index {}
  set index 0
  foreach boxes $nodes found $shapes {
    if {$index ni $cut} {
      lappend kept_nodes $boxes
      lappend kept_index $index
      set wires {}
      foreach shape $found {
        if {[lindex $shape 0] eq "wire"} {
          lappend wires {*}[lindex $shape 1]
        }
      }
      lappend kept_wires $wires
    }
    incr index
  }
  set lost_boxes {}
  dict for {pin iterm} [dict get $entry lost] {
    lappend lost_boxes {*}[pin_boxes $iterm]
  }
  set kept_boxes [concat {*}$kept_nodes]
  if {[any_touch $kept_boxes $lost_boxes]} {
    utl::error FLW 414 "net $name: wiring still touches a lost pin after the cut"
  }
  set wire_count [llength $kept_nodes]
  set pin_nodes {}
  dict for {pin iterm} $reached {
    lappend pin_nodes [llength $kept_nodes]
    lappend kept_nodes [pin_boxes $iterm]
  }
  set node_groups [pin_groups $kept_nodes [lsearch -all $kept_nodes *]]
  set groups [lmap node $pin_nodes {lindex $node_groups $node}]

  # Each group is anchored on one wire of its own on M2 or M3, at least
  # 0.2 um long and nearest a gained pin, which the router reaches as a
  # port of the net (a via's pad as the port left an end-of-line fault):
  # the pins that the old wire already reaches had their only access taken
  # by its vias, and the router found no access to them (DRT-0073). A port
  # of several pieces must have every piece wired, so one piece is given.
  set gained [dict get $entry gained]
  set gained_boxes {}
  dict for {pin gained_iterm} $gained {
    lappend gained_boxes {*}[pin_boxes $gained_iterm]
  }
  set wire_anchors {}
  set anchor_distance {}
  set least_run [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  for {set node 0} {$node < $wire_count} {incr node} {
    foreach box [lindex $kept_wires $node] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni {M2 M3} || max($x1 - $x0, $y1 - $y0) < $least_run} {
        continue
      }
      set group [lindex $node_groups $node]
      set distance 0
      foreach other $gained_boxes {
        lassign $other - ox0 oy0 ox1 oy1
        set d [expr {max(0, max($ox0 - $x1, $x0 - $ox1)) + max(0, max($oy0 - $y1, $y0 - $oy1))}]
        if {$distance == 0 || $d < $distance} {
          set distance $d
        }
      }
      if {![dict exists $anchor_distance $group] || $distance < [dict get $anchor_distance $group]} {
        dict set anchor_distance $group $distance
        dict set wire_anchors $group [list $box]
      }
    }
  }
  # A group without a wire anchor has its wire cut below, so every one of
  # its pins is a port for the router, not one alone: a tie net cut into
  # groups at the spares that a patch took had a group of four pins, the
  # inputs of one spare OAI22 joined by wire too short to anchor on, and
  # with one pin anchored the three others were left open.
  set bare_groups {}
  foreach pin [dict keys $reached] group $groups {
    if {![dict exists $wire_anchors $group]} {
      dict lappend bare_groups $group $pin
    }
  }
  set anchors [concat {*}[dict values $bare_groups]]
  set group_count [expr {[dict size $bare_groups] + [dict size $wire_anchors]}]
  set kind [expr {[dict size $gained] > 0 || $group_count > 1 ? "branch" : "kept"}]

  # A group without a wire anchor keeps no more than vias and pads on its
  # pins, which the router reaches anew, and those left bare broke the
  # minimum area on a tie net. They are cut as well, on a net to branch; a
  # net kept whole keeps them.
  for {set node 0} {$node < $wire_count && $kind eq "branch"} {incr node} {
    set group [lindex $node_groups $node]
    if {[dict exists $wire_anchors $group] || $group ni $groups} {
      continue
    }
    foreach layer [layers_of [lindex $kept_nodes $node]] {
      if {![dict exists $allowed $layer]} {
        utl::error FLW 416 "net $name: a pad to cut on its pins reaches $layer"
      }
    }
    lappend cut [lindex $kept_index $node]
  }

  dict set plan $name kind $kind
  dict set plan $name cut [lsort -integer $cut]
  dict set plan $name groups $group_count
  dict set plan $name anchors [expr {$kind eq "branch" ? $anchors : {}}]
  dict set plan $name wire_anchors [expr {$kind eq "branch" ? [dict values $wire_anchors] : {}}]
}

puts "metal_route: net                                      given    plan    wire  cut  groups  lost / gained / anchors"
dict for {name entry} $plan {
  set lists {}
  foreach key {lost gained} {
    lappend lists [expr {[dict size [dict get $entry $key]] == 0 ? "-" : [join [dict keys [dict get $entry $key]] ,]}]
  }
  lappend lists [expr {[llength [dict get $entry anchors]] == 0 ? "-" : [join [dict get $entry anchors] ,]}]
  puts [format "metal_route: %-40s %-8s %-7s %4d %4d  %6d  %s" $name [dict get $given $name] \
    [dict get $entry kind] [llength [dict get $entry statements]] [llength [dict get $entry cut]] \
    [dict get $entry groups] [join $lists " / "]]
}

# =============================================================================
# Held nets
# =============================================================================

# Every other net becomes special, with its exact shapes as special wires,
# so that the router neither routes nor moves it. Left regular, every net
# came under the layer limit: global routing stopped on the macros' M4 pins
# under M2-M3 (GRT-0029), and under M2-M4 the detail router began to route
# again each net with wire on M5 or M6 and had not ended after 30 minutes.
set shape [odb::dbShape]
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

# A touched net's old wiring, less its cut, is held the same way under its
# own name. A net to branch keeps only its gained pins and anchors, so that
# the router draws the new branches alone, and its other pins wait on no net.
set to_route 0
dict for {name entry} $plan {
  set net [dict get $touched $name]
  if {[dict get $entry kind] eq "new"} {
    incr to_route
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set index 0
  foreach found [dict get $entry shapes] {
    if {$index ni [dict get $entry cut]} {
      foreach shape $found {
        lassign $shape kind boxes place
        if {$kind eq "via"} {
          lassign $place via x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          lassign [lindex $boxes 0] layer x0 y0 x1 y1
          odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
        incr held_boxes
      }
    }
    incr index
  }
  odb::dbWire_destroy [$net getWire]
  if {[dict get $entry kind] eq "kept"} {
    $net setSpecial
    continue
  }
  set keep [concat [dict keys [dict get $entry gained]] [dict get $entry anchors]]
  foreach iterm [$net getITerms] {
    if {[pin_name $iterm] ni $keep && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  set port_index 0
  foreach boxes [dict get $entry wire_anchors] {
    set port [odb::dbBTerm_create $net metal_route_anchor_${to_route}_$port_index]
    $port setIoType INOUT
    set port_pin [odb::dbBPin_create $port]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $port_pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $port_pin setPlacementStatus FIRM
    incr port_index
  }
  incr to_route
}
puts [format "metal_route: %d nets held with %d shapes, %d nets to route on %s" \
  $held_nets $held_boxes $to_route $::env(METAL_ROUTE_LAYERS)]

# =============================================================================
# Routing
# =============================================================================

set vias_before {}
foreach via [$block getVias] {
  dict set vias_before [$via getName] 1
}

if {$to_route > 0} {
  set_routing_layers -signal $low_layer-$high_layer
  global_route
  metal_route_detail $low_layer $high_layer
  metal_route_check
}

write_def $scratch

# =============================================================================
# Splice
# =============================================================================

# The output is the input DEF, line for line, with the touched nets' entries
# rebuilt: old statements less the cut, then the router's new ones. Generated
# vias that the new wiring uses, and that the input lacks, join its VIAS
# section.
proc entry_connections {text} {
  set text [lindex [split $text +] 0]
  set pairs {}
  foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $text] {
    if {$inst eq "PIN" && [string match metal_route_anchor_* $pin]} {
      continue
    }
    lappend pairs "[def_name $inst]/$pin"
  }
  return [lsort $pairs]
}

set routed_entries [read_entries $scratch [dict filter $plan script {name entry} {
  expr {[dict get $entry kind] in {new branch}}
}]]

set via_text {}
set section ""
set handle [open $scratch]
while {[gets $handle line] >= 0} {
  if {[regexp {^VIAS } $line]} {
    set section VIAS
  } elseif {$line eq "END VIAS"} {
    break
  } elseif {$section eq "VIAS" && [regexp {^\s*- (\S+)} $line -> via]} {
    set current $via
    dict append via_text $via "$line\n"
  } elseif {$section eq "VIAS"} {
    dict append via_text $current "$line\n"
  }
}
close $handle

set entries {}
set new_vias {}
set added 0
dict for {name entry} $plan {
  set old_text [dict get $old_entries $name]
  set kind [dict get $entry kind]
  set new_statements {}
  if {$kind in {new branch}} {
    if {![dict exists $routed_entries $name]} {
      utl::error FLW 408 "net $name is missing from the router's output"
    }
    set text [dict get $routed_entries $name]
    set expected [entry_connections $old_text]
    if {$kind eq "branch"} {
      set expected [lsort [concat [dict keys [dict get $entry gained]] [dict get $entry anchors]]]
    }
    if {[entry_connections $text] ne $expected} {
      utl::error FLW 407 "net $name: the router changed its connections"
    }
    lassign [split_entry $name $text] - new_statements
    if {[llength $new_statements] == 0} {
      utl::error FLW 407 "net $name: the router drew no wire"
    }
  }
  set statements {}
  set index 0
  foreach statement [dict get $entry statements] {
    if {$index ni [dict get $entry cut]} {
      lappend statements $statement
    }
    incr index
  }
  foreach statement $new_statements {
    foreach word [regexp -all -inline {\S+} $statement] {
      if {[regexp {^[A-Za-z_]} $word] && [$tech findVia $word] eq "NULL" && [$tech findLayer $word] eq "NULL" &&
          $word ni {RECT MASK} && ![dict exists $vias_before $word]} {
        if {![dict exists $via_text $word]} {
          utl::error FLW 406 "via $word of the new wiring is defined nowhere"
        }
        dict set new_vias $word 1
      }
    }
    lappend statements $statement
    incr added
  }
  dict set entries $name [join_entry [dict get $entry head] $statements]
}

set written {}
set section ""
set skipping 0
set input_handle  [open $input]
set output_handle [open $output w]
while {[gets $input_handle line] >= 0} {
  if {$skipping} {
    if {[string match "*;" [string trimright $line]]} {
      set skipping 0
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
    puts $output_handle [dict get $entries $name]
    dict set written $name 1
    set skipping [expr {![string match "*;" [string trimright $line]]}]
    continue
  }
  puts $output_handle $line
}
close $input_handle
close $output_handle

if {[dict size $written] != [dict size $touched]} {
  utl::error FLW 408 "[expr {[dict size $touched] - [dict size $written]}] touched nets not written to $output"
}
set cut 0
dict for {name entry} $plan {
  incr cut [llength [dict get $entry cut]]
}
puts [format "metal_route: %d nets written, %d statements cut, %d added, %d vias added, %.1f s" \
  [dict size $written] $cut $added [dict size $new_vias] [expr {([clock milliseconds] - $started) / 1000.0}]]
