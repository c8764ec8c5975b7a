# =============================================================================
# frame_reserve8_eco.tcl : eight-frame reserve as a metal-only spare patch
# =============================================================================

# The step takes out no wire. Each touched net is one line of <output>.nets
# with four fields, so that the router can cut the wiring at lost pins and
# join gained pins to the wiring that is left:
#
#   <net> <status> lost=<pins> gained=<pins>
#
# Status is new, gained, lost or changed. Pins are instance/pin, split at
# the last slash, or a port name, joined by commas, and "-" stands for none.

set output  $::env(ECO_OUTPUT)
set work    $::env(ECO_PATCH_DIR)
set reach   $::env(ECO_SPARE_REACH)

# Mapping onto the spare cells comes from the synthesis hook.
source $::env(ECO_SYNTH_TCL)
source $::env(SLICE_SCRIPTS)/libraries.tcl
read_slice_libraries {slow SS}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(SLICE_SCRIPTS)/eco_engine.tcl
set eco_prefix reserve8_eco
set spare_start [eco_spare_state]
set start_cells [eco_snapshot 1]
file mkdir $work

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Centre of a net's loads, or of its pins where it has none.
proc load_center {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [llength [$net getITerms]] == 1} {
      lappend places [eco_center [$iterm getInst]]
    }
  }
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / max(1, [llength $places])}] [expr {$y / max(1, [llength $places])}]]
}

# =============================================================================
# Changed points
# =============================================================================

set patterns 2040
set changed [eco_changed_points $::env(ECO_NETLIST) 8]

# =============================================================================
# Rectification
# =============================================================================

# The patch drives one base net anew, in place, with one new net that is
# built from base nets. Neither the base net nor its fanout may feed the
# patch. The base nets in the fan-in of every changed point are tried, each
# for the words that it must take, and every net of the new netlist's
# changed cones that takes them, or whose complement does, is costed by the
# cells of its cone. The search runs on 8,160 patterns, four times a round
# of the compare, so that the reserve's rare states are well covered.
set patterns 8160
eco_seed 1001
eco_simulate base
eco_simulate new
eco_index_signatures
eco_index_loads base

set common ""
set new_cone {}
foreach point $changed {
  set cone [eco_fanin base [dict get $base_points $point]]
  if {$common eq ""} {
    set common $cone
  } else {
    foreach name [dict keys $common] {
      if {![dict exists $cone $name]} {
        dict unset common $name
      }
    }
  }
  set new_cone [dict merge $new_cone [eco_fanin new [dict get $new_points $point]]]
}
utl::info FLW 320 "[dict size $common] base nets feed every changed point, [dict size $new_cone] nets in the new cones"

set candidates {}
foreach name [lsort -dictionary [dict keys $common]] {
  lassign $driver(base,$name) kind inst pin
  set net [$block findNet $name]
  if {[string match clknet* $name] || ($kind eq "cell" && [eco_spare $inst]) || $net eq "NULL" ||
      [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set cone [eco_fanout base $name 3000]
  if {$cone eq "over"} {
    continue
  }
  set required [eco_required_word $name $cone]
  if {$required eq ""} {
    continue
  }
  lassign $required ones zeros
  set barred [dict create $name 1]
  foreach other $cone {
    dict set barred $other 1
  }
  set target [load_center $net]
  foreach new_net [dict keys $new_cone] {
    set word [eco_signature new $new_net]
    foreach inverted {0 1} {
      set offered [expr {$inverted ? ~$word & $mask : $word}]
      if {($offered & $ones) != $ones || ($offered & $zeros) != 0} {
        continue
      }
      set plan [eco_plan_cone $new_net $target $barred 1]
      if {$plan ne ""} {
        lappend candidates [list [expr {[llength [dict get $plan cells]] + $inverted}] [llength $cone] $name $new_net $inverted]
      }
    }
  }
}
set candidates [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $candidates]]]
utl::info FLW 321 "[llength $candidates] rectifications found"
if {[llength $candidates] == 0} {
  utl::error FLW 322 "no base net can be re-driven by one new net to match every changed point"
}

# The best twenty are checked again on the compare's eight rounds, on
# which every changed point was seen to differ, and the cheapest that holds
# on all of them is taken.
set patterns 2040
set alive [lrange $candidates 0 19]
for {set round 0} {$round < 8} {incr round} {
  eco_seed [expr {1 + $round}]
  eco_simulate base
  eco_simulate new
  set kept {}
  foreach candidate $alive {
    lassign $candidate cost size name new_net inverted
    set cone [eco_fanout base $name 3000]
    set word [eco_signature new $new_net]
    set required [eco_required_word $name $cone]
    if {$required ne ""} {
      lassign $required ones zeros
      set offered [expr {$inverted ? ~$word & $mask : $word}]
      if {($offered & $ones) == $ones && ($offered & $zeros) == 0} {
        lappend kept $candidate
      }
    }
  }
  set alive $kept
}
if {[llength $alive] == 0} {
  utl::error FLW 323 "every rectification found fails on further patterns"
}
lassign [lindex $alive 0] cost size rectified new_net inverted
set rectified_net [$block findNet $rectified]
utl::info FLW 324 "rectified net $rectified ([llength [$rectified_net getITerms]] pins, fanout cone of $size nets) re-driven by [expr {$inverted ? "the complement of " : ""}]$new_net of the new netlist"

# The cone is planned again on the search patterns with every join checked.
set patterns 8160
eco_seed 1001
eco_simulate base
eco_simulate new
set barred [dict create $rectified 1]
foreach other [eco_fanout base $rectified 3000] {
  dict set barred $other 1
}
# The net is driven anew in place, so its old wiring starts at its old
# driver, and the patch is planned and placed about that driver. About the
# loads' centre, its gates took three clusters 40 um apart and the
# refusal path missed setup by 145.9 ps.
set target [load_center $rectified_net]
foreach iterm [$rectified_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set target [eco_center [$iterm getInst]]
  }
}
set plan [eco_plan_cone $new_net $target $barred 0]
if {$plan eq ""} {
  utl::error FLW 325 "the cone of $new_net can't be built from base nets"
}
utl::info FLW 326 "patch cone: [llength [dict get $plan cells]] cells of the new netlist over [dict size [dict get $plan joins]] base nets"

# =============================================================================
# Mapping onto the spare kinds
# =============================================================================

set free [eco_free_spares]

set spare_masters [lsort -unique [lmap inst $free {[$inst getMaster] getName}]]
utl::info FLW 327 "[llength $free] free spare gates of [llength $spare_masters] cells: $spare_masters"

set leaves [eco_write_patch $plan $new_net $inverted reserve8_patch $work/patch.v]
if {[llength [dict get $plan cells]] == 0 && !$inverted} {
  set gates {}
  eco_clear patch
} else {
  set libraries [eco_spare_liberty $spare_masters $work/liberty]

  # Each input arrives when its base net does at SS on placement estimates,
  # so that the synthesis puts the late free decode near the output. Mapped
  # for area, the decode passed all five gates of the patch and the
  # refusal path missed setup by 13.0 ps.
  read_sdc $::env(SLICE_SDC_FILE)
  estimate_parasitics -placement
  set handle [open $work/patch.sdc w]
  puts $handle "create_clock -name patch -period 1250"
  set index 0
  foreach leaf $leaves {
    set arrival 0.0
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        foreach {- late} [regexp -all -inline {\(clk [\^v]\) [rf] [-0-9.]+:([-0-9.]+)} $text] {
          set arrival [expr {max($arrival, $late)}]
        }
      }
    }
    puts $handle [format "set_input_delay -clock patch %.1f \[get_ports in_%d\]" $arrival $index]
    utl::info FLW 342 [format "patch input in_%d (%s) arrives at %.1f ps" $index $leaf $arrival]
    if {$index == 0 || $arrival > $latest_arrival} {
      set latest in_$index
      set latest_arrival $arrival
    }
    incr index
  }
  puts $handle "set_output_delay -clock patch 0 \[get_ports out\]"
  close $handle
  patch_synthesize $work/patch.v reserve8_patch $libraries $work/patch_mapped.v $work/patch_synth.log $work/patch.sdc

  # The patch drives the old driver's whole net through a spare BUFx4, since
  # an x1 gate on it (22.6 fF, five loads) reached 282 ps of slew and the
  # refusal path missed setup by 82.5 ps.
  set output_buffered 0
  set load_pins [llength [lmap iterm [$rectified_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set handle [open $work/patch_mapped.v]
  set text [read $handle]
  close $handle
  if {$load_pins >= 3 && [regexp -all {\.Y\(out\)} $text] == 1 && "BUFx4_ASAP7_75t_L" in $spare_masters} {
    regsub {\.Y\(out\)} $text {.Y(_out_driver_)} text
    regsub {\nendmodule} $text "\n  wire _out_driver_;\n  BUFx4_ASAP7_75t_L _out_buffer_ (\n    .Y(out),\n    .A(_out_driver_)\n  );\nendmodule" text
    set handle [open $work/patch_mapped.v w]
    puts -nonewline $handle $text
    close $handle
    set output_buffered 1
    utl::info FLW 341 "patch output buffered with a spare BUFx4 for $load_pins loads"
  }

  # The latest input is taken from further back where the base drives it
  # through inverters. Where its base net comes out of an inverter pair,
  # such as revision 2's repair leaves, it is taken from the net in front
  # of the pair, of the same sense, and the patch's own gates follow it
  # there. Otherwise, where it enters the patch through a patch inverter
  # alone and a single base inverter drives it, it is taken from that
  # inverter's input, its complement, and the patch's inverter goes. On
  # release 1.2's base the free decode came out of a pair (an INVx1 and an
  # INVx2 of revision 2's repair) and the patch inverted it again: the
  # refusal path missed setup by 71.2 ps in the finishing session, by
  # 30.5 ps with the complement taken from between the pair, where the
  # pair's INVx1 (RVT) drove the patch's wire. Earlier inputs are left as
  # they are: taking one more away moved a gate to a spare whose pin the
  # router could not reach (DRT-0073). The function check below simulates
  # the patch as it is then.
  proc base_inverter_input {net} {
    lassign $::driver(base,$net) kind inst pin
    if {$kind ne "cell" || ![string match INVx* $::master(base,$inst)] || [eco_spare $inst] ||
        ![dict exists $::pins(base,$inst) A]} {
      return ""
    }
    set input [dict get $::pins(base,$inst) A]
    if {[string match clknet* $input] || [dict exists $::barred $input] ||
        [lindex $::driver(base,$input) 0] ne "cell"} {
      return ""
    }
    return [list $inst $input]
  }
  set index 0
  foreach leaf $leaves {
    set port in_$index
    incr index
    if {$port ne $latest} {
      continue
    }
    set first [base_inverter_input $leaf]
    if {[llength $first] == 0} {
      continue
    }
    lassign $first first_inverter complement
    set second [base_inverter_input $complement]
    if {[llength $second] > 0} {
      lassign $second second_inverter same
      lset leaves [expr {$index - 1}] $same
      utl::info FLW 347 "patch input $port taken as $same, in front of base inverters $second_inverter and $first_inverter that drive $leaf"
      continue
    }
    set uses [regexp -all "\\.\[A-Z0-9\]+\\($port\\)" $text]
    set inverter [regexp -inline "\\n  INVx1_ASAP7_75t_L (\\S+) \\(\\n    \\.Y\\((\\S+)\\),\\n    \\.A\\($port\\)\\n  \\);" $text]
    if {$uses != 1 || [llength $inverter] == 0} {
      continue
    }
    lassign $inverter inverter_text gate inverted_wire
    set text [string map [list $inverter_text ""] $text]
    set text [string map [list "\n  wire $inverted_wire;" ""] $text]
    set text [string map [list "($inverted_wire)" "($port)"] $text]
    lset leaves [expr {$index - 1}] $complement
    utl::info FLW 343 "patch input $port taken as $complement, the complement of $leaf in front of base inverter $first_inverter, without patch inverter $gate"
  }
  set handle [open $work/patch_mapped.v w]
  puts -nonewline $handle $text
  close $handle
  eco_read_verilog patch $work/patch_mapped.v
  set gates $instances(patch)
}

# The mapped patch is simulated from the base words of its inputs and must
# give the new net's words.
if {[llength $gates] > 0} {
  set saved [list $words $chunks $exact]
  array unset ::patch_word
  eco_words ::patch_word $chunks 1
  set index 0
  foreach leaf $leaves {
    set ::patch_word(in_$index) $value(base,$leaf)
    incr index
  }
  array unset ::patch_value
  eco_evaluate patch out ::patch_value
  set expected [expr {$inverted ? ~[eco_signature new $new_net] & $mask : [eco_signature new $new_net]}]
  if {($::patch_value(patch,out) & $mask) != $expected} {
    utl::error FLW 328 "the mapped patch differs from $new_net of the new netlist"
  }
  eco_words {*}$saved
}

# =============================================================================
# Spare allocation
# =============================================================================

# Each gate goes to the free spare of its kind nearest the mean of its pins.
# The pins of an input are the base net's pin nearest the rectified loads,
# the output's those loads, and a net between gates the other gates' places.
# The gate whose spare lies nearest is placed first, and the places of the
# rest are found again with it, until every gate has its spare.
set fixed [dict create out $target]
set index 0
foreach leaf $leaves {
  set net [$block findNet $leaf]
  set best ""
  foreach iterm [$net getITerms] {
    lassign [eco_center [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [list $x $y]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {abs([lindex $place 0] - [lindex $target 0]) + abs([lindex $place 1] - [lindex $target 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place]
    }
  }
  dict set fixed in_$index [lindex $best 1]
  incr index
}

# Where the patch drives the rectified net through its output buffer, the
# gates on the paths from the latest input to the output, the buffer
# included, are placed at that input's pin, so that the buffer drives the
# way to the rectified net and the late input crosses no long wire on an x1
# gate. Placed by the mean of all their pins, the gates of the free decode
# stood 20 to 60 um from it, and its own x1 inverter and an x1 AOI21 drove
# those wires: the refusal path missed setup by 51.1 to 71.2 ps in the
# finishing session.
set pinned {}
if {[info exists latest] && $output_buffered} {
  set frontier [list $latest]
  while {[llength $frontier] > 0} {
    set next {}
    foreach gate $gates {
      if {[dict exists $pinned $gate]} {
        continue
      }
      set model [eco_cell_model $master(patch,$gate)]
      set gate_outputs [dict keys [dict get $model functions]]
      set feeds 0
      dict for {pin net} $::pins(patch,$gate) {
        if {$pin ni $gate_outputs && $net in $frontier} {
          set feeds 1
        }
      }
      if {$feeds} {
        dict set pinned $gate [dict get $fixed $latest]
        foreach pin $gate_outputs {
          if {[dict exists $::pins(patch,$gate) $pin]} {
            lappend next [dict get $::pins(patch,$gate) $pin]
          }
        }
      }
    }
    set frontier $next
  }
  utl::info FLW 346 "gates placed at the latest input $latest: [dict keys $pinned]"
}

# Logic gates take a spare of their function whatever its drive, and
# buffers one of their own size, since a buffer is there for its drive.
proc patch_kind {master} {
  return [expr {[string match BUF* $master] ? $master : [eco_family $master]}]
}

set pool {}
foreach inst $free {
  dict lappend pool [patch_kind [[$inst getMaster] getName]] $inst
}

proc gate_places {gates fixed placed} {
  set places {}
  foreach gate $gates {
    if {[dict exists $placed $gate]} {
      dict set places $gate [dict get $placed $gate]
    } elseif {[dict exists $::pinned $gate]} {
      dict set places $gate [dict get $::pinned $gate]
    } else {
      dict set places $gate [dict get $fixed out]
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach gate $gates {
      if {[dict exists $placed $gate] || [dict exists $::pinned $gate]} {
        continue
      }
      set points {}
      dict for {pin net} $::pins(patch,$gate) {
        if {[dict exists $fixed $net]} {
          lappend points [dict get $fixed $net]
          continue
        }
        foreach other $gates {
          if {$other ne $gate && $net in [dict values $::pins(patch,$other)]} {
            lappend points [dict get $places $other]
          }
        }
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      if {[llength $points] > 0} {
        dict set places $gate [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
  return $places
}

set placed {}
set allocation {}
set taken {}

# A patch whose gates take spares of several clusters runs x1 cells over
# long wires, so the whole patch goes to the one cluster that holds a
# free spare of every kind it needs and lies nearest the gates' places,
# where one lies within the reach of every gate; the gates are spread over
# clusters, as below, only where none does.
set places [gate_places $gates $fixed $placed]
set clusters {}
foreach inst $free {
  if {[regexp {^spare_(.+)_[a-z0-9]+x[0-9]+_[0-9]+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set best_cluster ""
dict for {cluster members} $clusters {
  set left $members
  set picks {}
  set cost 0
  set farthest 0
  foreach gate $gates {
    set family [patch_kind $master(patch,$gate)]
    lassign [dict get $places $gate] x y
    set pick ""
    foreach spare $left {
      if {[patch_kind [[$spare getMaster] getName]] ne $family} {
        continue
      }
      lassign [eco_center $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$pick eq "" || $distance < [lindex $pick 0]} {
        set pick [list $distance $spare $x $y]
      }
    }
    if {$pick eq ""} {
      set cost -1
      break
    }
    set left [lsearch -all -inline -not -exact $left [lindex $pick 1]]
    dict set picks $gate $pick
    set cost [expr {$cost + [lindex $pick 0]}]
    set farthest [expr {max($farthest, [lindex $pick 0])}]
  }
  if {$cost >= 0 && $farthest <= $reach * $dbu && ($best_cluster eq "" || $cost < [lindex $best_cluster 1])} {
    set best_cluster [list $cluster $cost $picks]
  }
}
if {$best_cluster ne ""} {
  lassign $best_cluster cluster cost picks
  dict for {gate pick} $picks {
    lassign $pick distance spare x y
    dict set allocation $gate [list $spare $distance $x $y]
    dict set taken [$spare getName] 1
    dict set placed $gate [eco_center $spare]
  }
  utl::info FLW 340 [format "patch of %d gates taken whole from cluster %s, %.1f um from the gates' places in all" \
    [llength $gates] $cluster [um $cost]]
}

while {[dict size $allocation] < [llength $gates]} {
  set places [gate_places $gates $fixed $placed]
  set best ""
  foreach gate $gates {
    if {[dict exists $allocation $gate]} {
      continue
    }
    set family [patch_kind $master(patch,$gate)]
    lassign [dict get $places $gate] x y
    set nearest ""
    foreach spare [expr {[dict exists $pool $family] ? [dict get $pool $family] : {}}] {
      if {[dict exists $taken [$spare getName]]} {
        continue
      }
      lassign [eco_center $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $spare]
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 329 [format "no free spare %s for patch gate %s %s at (%.2f, %.2f) um" \
        $family $gate $master(patch,$gate) [um $x] [um $y]]
    }
    if {$best eq "" || [lindex $nearest 0] < [lindex $best 0]} {
      set best [list [lindex $nearest 0] $gate [lindex $nearest 1] $x $y]
    }
  }
  lassign $best distance gate spare x y
  if {$distance > $reach * $dbu} {
    utl::error FLW 330 [format "the nearest free spare %s for patch gate %s %s lies %.2f um from its place (%.2f, %.2f) um, beyond the reach of %.1f um" \
      [$spare getName] $gate $master(patch,$gate) [um $distance] [um $x] [um $y] $reach]
  }
  dict set allocation $gate [list $spare $distance $x $y]
  dict set taken [$spare getName] 1
  dict set placed $gate [eco_center $spare]
}

# =============================================================================
# Edit
# =============================================================================

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

set before {}
foreach name [concat [list $rectified] $leaves] {
  dict set before $name [net_pins [$block findNet $name]]
}
dict for {gate entry} $allocation {
  foreach iterm [[lindex $entry 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $before [$net getName]]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
}
set start_wires {}
foreach name [dict keys $before] {
  dict set start_wires $name [wire_shapes [$block findNet $name]]
}

set rectified_loads {}
set old_outputs {}
foreach iterm [$rectified_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend rectified_loads $iterm
  } elseif {[$iterm isOutputSignal]} {
    lappend old_outputs $iterm
  }
}
if {[llength $old_outputs] != 1} {
  utl::error FLW 335 "rectified net $rectified has [llength $old_outputs] cell outputs, not one"
}
set old_output [lindex $old_outputs 0]
set old_driver "[[$old_output getInst] getName]/[[$old_output getMTerm] getName]"

set nets [dict create]
set index 0
foreach leaf $leaves {
  dict set nets in_$index [$block findNet $leaf]
  incr index
}

# Re-drive in place
if {[llength $gates] == 0} {
  set out_net [$block findNet [lindex $leaves 0]]
  foreach iterm $rectified_loads {
    eco_reconnect $iterm $out_net
  }
} else {
  eco_reconnect $old_output NULL
  set out_net $rectified_net
}
dict set nets out $out_net

set used {}
foreach gate $gates {
  set spare [lindex [dict get $allocation $gate] 0]
  lappend used [$spare getName]
  dict for {pin name} $pins(patch,$gate) {
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block ${eco_prefix}_net_[string trim $name _]]
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 331 "spare [$spare getName] has no pin $pin of patch gate $gate"
    }
    eco_reconnect $iterm [dict get $nets $name]
  }
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [eco_tie_net $net])} {
      utl::error FLW 332 "input [[$iterm getMTerm] getName] of spare [$spare getName] is left tied"
    }
  }
}

set new_drivers {}
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend new_drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $gates] > 0 && ([llength $new_drivers] != 1 || ![eco_spare [lindex [split [lindex $new_drivers 0] /] 0]])} {
  utl::error FLW 336 "rectified net $rectified is driven by '$new_drivers', not by one spare output"
}

# =============================================================================
# Checks
# =============================================================================

set patterns 2040
eco_check_function "function after the patch" 101

set end_cells [eco_snapshot 1]
set differ {}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    lappend differ $name
  }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} {
    lappend differ $name
  }
}
if {[llength $differ] > 0} {
  utl::error FLW 333 "cells added, removed, moved or resized: [lrange $differ 0 9]"
}
eco_check_spares $used

set rewired {}
dict for {name shapes} $start_wires {
  if {[wire_shapes [$block findNet $name]] ne $shapes} {
    lappend rewired $name
  }
}
if {[llength $rewired] > 0} {
  utl::error FLW 337 "wiring changed on touched nets: [lrange $rewired 0 9]"
}
utl::info FLW 338 "wiring of [dict size $start_wires] touched nets unchanged, [llength [join [dict values $start_wires]]] shapes"

# =============================================================================
# Touched nets
# =============================================================================

proc pin_field {pins} {
  return [expr {[llength $pins] ? [join $pins ,] : "-"}]
}

set touched {}
dict for {name start_pins} $before {
  set after [net_pins [$block findNet $name]]
  set lost   [lmap pin $start_pins {expr {$pin in $after ? [continue] : $pin}}]
  set gained [lmap pin $after {expr {$pin in $start_pins ? [continue] : $pin}}]
  if {[llength $lost] && [llength $gained]} {
    dict set touched $name [list changed $lost $gained]
  } elseif {[llength $lost]} {
    dict set touched $name [list lost $lost {}]
  } elseif {[llength $gained]} {
    dict set touched $name [list gained {} $gained]
  }
}
dict for {name net} $nets {
  if {![dict exists $before [$net getName]]} {
    dict set touched [$net getName] [list new {} [net_pins $net]]
  }
}

# A name holding a blank, comma or equals sign would break the file's
# fields, so it stops the step.
dict for {name entry} $touched {
  foreach token [list $name {*}[lindex $entry 1] {*}[lindex $entry 2]] {
    if {[regexp {[\s,=]} $token]} {
      utl::error FLW 339 "touched net $name: '$token' can't be written to $output.nets"
    }
  }
}
set channel [open $output.nets w]
puts $channel "# net status lost=pins gained=pins"
dict for {name entry} $touched {
  lassign $entry change lost gained
  puts $channel [format "%-28s %-8s lost=%s gained=%s" $name $change [pin_field $lost] [pin_field $gained]]
}
close $channel

# =============================================================================
# Results
# =============================================================================

write_db $output.odb
write_def $output.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach lib_master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$lib_master getName]]} {
      lappend physical_cells [$lib_master getName]
    }
  }
}
write_verilog $output.v -remove_cells $physical_cells

set lines {}
lappend lines "Rectified net     $rectified ([llength $rectified_loads] loads, [expr {[llength $gates] ? "driven in place" : "moved to [$out_net getName]"}])"
lappend lines "Old driver        $old_driver ([[[$old_output getInst] getMaster] getName])[expr {[llength $gates] ? ", output left open" : ""}]"
lappend lines "New driver        [expr {[llength $new_drivers] ? [join $new_drivers ,] : "-"}]"
lappend lines "New function      [expr {$inverted ? "complement of " : ""}]$new_net of the new netlist"
lappend lines "Changed points    [llength $changed]"
lappend lines "Base nets joined  [llength $leaves]: $leaves"
lappend lines "Spare reach       $reach um"
lappend lines ""
lappend lines "Gates by kind"
set kinds {}
foreach gate $gates {
  dict incr kinds [eco_family $master(patch,$gate)]
}
dict for {kind count} $kinds {
  lappend lines [format "  %-8s %d" $kind $count]
}
lappend lines [format "  %-8s %d" total [llength $gates]]
lappend lines ""
lappend lines [format "%-8s %-22s %-28s %-22s %9s %9s %9s" Gate Cell Spare "Spare cell" "x um" "y um" "Dist. um"]
foreach gate $gates {
  lassign [dict get $allocation $gate] spare distance
  lassign [eco_center $spare] x y
  lappend lines [format "%-8s %-22s %-28s %-22s %9.3f %9.3f %9.2f" $gate $master(patch,$gate) [$spare getName] \
    [[$spare getMaster] getName] [um $x] [um $y] [um $distance]]
}
lappend lines ""
lappend lines "Touched nets      [dict size $touched], no wire taken out"
lappend lines [format "  %-28s %-8s %s" Net Status Pins]
dict for {name entry} $touched {
  lassign $entry change lost gained
  set first 1
  foreach pin $lost {
    lappend lines [format "  %-28s %-8s - %s" [expr {$first ? $name : ""}] [expr {$first ? $change : ""}] $pin]
    set first 0
  }
  foreach pin $gained {
    lappend lines [format "  %-28s %-8s + %s" [expr {$first ? $name : ""}] [expr {$first ? $change : ""}] $pin]
    set first 0
  }
}
set channel [open $output.rpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "patch $line"
}

utl::info FLW 334 "metal-only patch done: [llength $gates] spare gates used, [dict size $touched] nets touched, $output"
