# =============================================================================
# eco_engine.tcl : shared procedures of the slice's late stages
# =============================================================================

# The procedures keep their state in globals, as the stages did before they
# shared them, so a stage must not take the names of the netlist arrays
# (value, pins, master, driver, instances, loads) for variables of its own.
# eco_prefix names the cells and nets that a stage adds.

set eco_prefix reserve_eco

# =============================================================================
# Timing reports
# =============================================================================

proc stage_report {prefix label} {
  lassign [setup_slack slow] setup_ss feedthrough
  puts [format "%s %s: setup SS %.1f ps, setup FF %.1f ps, hold SS %.1f ps, hold FF %.1f ps, call_ready feedthrough SS %s ps" \
    $prefix $label $setup_ss [lindex [setup_slack fast] 0] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [expr {$feedthrough eq "" ? "-" : [format %.1f $feedthrough]}]]
  unset_case_analysis [get_ports scan_en]
  set ::limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "%s %s: slew violations %d, capacitance violations %d" $prefix $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators
  set_case_analysis 0 [get_ports scan_en]
}

# Worst setup and hold at the changed registers' inputs, both corners.
proc eco_endpoint_slack {label pins} {
  set ::endpoint_setup 1e9
  set ::endpoint_hold 1e9
  foreach corner {slow fast} {
    foreach {delay name} {max endpoint_setup min endpoint_hold} {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count [llength $pins]] {
        set slack [get_property $path slack]
        if {$slack < [set ::$name]} {
          set ::$name $slack
        }
      }
    }
  }
  puts [format "eco %s: changed registers %d, worst setup %.1f ps, worst hold %.1f ps" $label \
    [llength $pins] $::endpoint_setup $::endpoint_hold]
  report_checks -path_delay max -corner slow -to $pins -fields {cap slew fanout} -digits 1
}

# Endpoint of the worst failing setup path at SS but the feedthrough, or "".
proc worst_setup_endpoint {} {
  set path [lindex [worst_setup_path slow] 0]
  if {$path eq "" || [get_property $path slack] >= 0} {
    return ""
  }
  return [get_property $path endpoint]
}

# =============================================================================
# Spare cells
# =============================================================================

# Spare gates (spare_*) and their tie cells (spare_tie_*) belong to the
# metal-only changes. Every stage holds them in place and keeps them from
# repair, sizing and the sweep by name, whatever their own settings.
proc eco_spare {name} {
  return [string match spare_* [string trimleft $name "\\"]]
}

proc eco_spare_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[eco_spare [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Master, place, status and the net of every pin, by spare.
proc eco_spare_state {} {
  set state {}
  foreach inst [eco_spare_cells] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins [[$iterm getMTerm] getName] [list [expr {$net eq "NULL" ? "" : [$net getName]}] \
        [expr {[$iterm isOutputSignal] ? "out" : "in"}]]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $state
}

# Spares and their tie nets are made untouchable and fixed in place for the
# stage, and get their own settings back from eco_release_spares.
proc eco_hold_spares {} {
  set ::spare_start [eco_spare_state]
  set ::spare_held {}
  foreach inst [eco_spare_cells] {
    lappend ::spare_held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
    if {[string match spare_tie_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend ::spare_nets $net
        }
      }
    }
  }
  if {[llength $::spare_held] > 0} {
    utl::info FLW 300 "[llength $::spare_held] spare and tie cells held"
  }
}
set spare_held {}
set spare_nets {}
set spare_start {}

proc eco_release_spares {} {
  foreach held $::spare_held {
    lassign $held inst dont_touch status
    $inst setDoNotTouch $dont_touch
    $inst setPlacementStatus $status
  }
  foreach net $::spare_nets {
    $net setDoNotTouch 0
  }
  set ::spare_held {}
  set ::spare_nets {}
}

# Every spare but those in USED must be as the stage found it: the same
# master, place and status, and its outputs and tied inputs on the same
# nets. Another input that a repair moved behind a new buffer is reported
# only, since the spare itself is unchanged.
proc eco_check_spares {{used {}}} {
  set now [eco_spare_state]
  set faults {}
  dict for {name before} $::spare_start {
    if {$name in $used} {
      continue
    }
    if {![dict exists $now $name]} {
      lappend faults "$name removed"
      continue
    }
    lassign $before master location orient status pins
    lassign [dict get $now $name] now_master now_location now_orient now_status now_pins
    if {$now_master ne $master || $now_location ne $location || $now_orient ne $orient || $now_status ne $status} {
      lappend faults "$name changed from $master at $location to $now_master at $now_location"
    }
    dict for {pin connection} $pins {
      lassign $connection net direction
      set now_net [lindex [dict get $now_pins $pin] 0]
      if {$now_net eq $net} {
        continue
      }
      if {$direction eq "out" || [string match spare_tie* $net] || $net eq ""} {
        lappend faults "$name/$pin moved from net '$net' to '$now_net'"
      } else {
        utl::warn FLW 301 "spare input $name/$pin moved from $net to $now_net"
      }
    }
  }
  foreach name [dict keys $now] {
    if {![dict exists $::spare_start $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 302 "spare cells changed: [lrange $faults 0 9]"
  }
  return [dict size $::spare_start]
}

# =============================================================================
# Cell functions
# =============================================================================

# Each output of a combinational cell becomes a lambda over its inputs on
# integers, one bit a pattern. An output whose function names no input
# (a flop's state, a clock gate) or has none (a macro) is a leaf.
proc eco_cell_model {master} {
  if {[info exists ::cell_model($master)]} {
    return $::cell_model($master)
  }
  set inputs {}
  set outputs {}
  set functions {}
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL" && $cell ne ""} {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      set direction [sta::liberty_port_direction $port]
      if {$direction eq "input"} {
        lappend inputs [$port bus_name]
      } elseif {$direction eq "output"} {
        lappend outputs [$port bus_name]
        set function [$port function]
        dict set functions [$port bus_name] [expr {$function eq "NULL" ? "" : $function}]
      }
    }
    $ports finish
  }
  set kind comb
  set lambdas {}
  foreach pin $outputs {
    set function [dict get $functions $pin]
    set state 0
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$name ni $inputs} {
        set state 1
      }
    }
    if {$function eq "" || $state} {
      set kind [expr {"D" in $inputs && "CLK" in $inputs ? "flop" : "leaf"}]
      break
    }
    set body [string map {! ~ * & + |} $function]
    set body [regsub -all {\m1\M} $body {(-1)}]
    set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$\0}]
    set lambda [list $inputs "expr {$body}"]
    if {[catch {apply $lambda {*}[lrepeat [llength $inputs] 0]}]} {
      error "eco: function of $master/$pin is not understood: $function"
    }
    dict set lambdas $pin $lambda
  }
  if {$cell eq "NULL" || $cell eq ""} {
    set kind leaf
  }
  set ::cell_model($master) [dict create kind $kind inputs $inputs outputs $outputs lambdas $lambdas \
    functions $functions]
  return $::cell_model($master)
}

# Registers, macro pins and ports are named as in the Verilog, without the
# database's escapes.
proc eco_plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# =============================================================================
# Netlists
# =============================================================================

# A netlist is kept in arrays under its tag: the cell of each instance, its
# pins by net, each net's driver, and the output ports.
proc eco_clear {tag} {
  array unset ::master $tag,*
  array unset ::pins $tag,*
  array unset ::driver $tag,*
  array unset ::value $tag,*
  set ::outputs($tag) {}
  set ::instances($tag) {}
}

proc eco_add_pin {tag inst pin net} {
  set model [eco_cell_model $::master($tag,$inst)]
  dict set ::pins($tag,$inst) $pin $net
  if {$pin in [dict get $model outputs]} {
    set ::driver($tag,$net) [list cell $inst $pin]
  }
}

proc eco_read_database {tag block} {
  eco_clear $tag
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set ::driver($tag,[$net getName]) [list port [$bterm getName]]
    } else {
      lappend ::outputs($tag) [list [$bterm getName] [$net getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [eco_plain [$inst getName]]
    set ::master($tag,$name) [[$inst getMaster] getName]
    set ::pins($tag,$name) {}
    lappend ::instances($tag) $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      eco_add_pin $tag $name [[$iterm getMTerm] getName] [$net getName]
    }
  }
}

# Structural Verilog as synthesis writes it: one instance a statement, named
# connections, buses as concatenations from the most significant bit.
proc eco_read_verilog {tag file} {
  eco_clear $tag
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$} $statement -> direction - high low names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        set bits [expr {$high eq "" ? [list $name] : [lmap bit [eco_range $high $low] {string cat $name "\[$bit\]"}]}]
        foreach bit $bits {
          if {$direction eq "input"} {
            set ::driver($tag,$bit) [list port $bit]
          } else {
            lappend ::outputs($tag) [list $bit $bit]
          }
        }
      }
      continue
    }
    if {[regexp {^(module|wire|endmodule|assign)\M} $statement]} {
      if {[string match assign* $statement]} {
        error "eco: continuous assignment in $file is not read: $statement"
      }
      continue
    }
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst connections]} {
      error "eco: statement in $file is not read: [string range $statement 0 80]"
    }
    set inst [string trimleft $inst "\\"]
    set ::master($tag,$inst) $master
    set ::pins($tag,$inst) {}
    lappend ::instances($tag) $inst
    foreach {- pin nets} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
      if {$nets eq ""} {
        continue
      }
      if {[string index $nets 0] eq "\{"} {
        set bits [lmap net [split [string trim $nets "{} "] ","] {string trim $net}]
        set bit [llength $bits]
        foreach net $bits {
          incr bit -1
          eco_add_pin $tag $inst "$pin\[$bit\]" [eco_net_name $net]
        }
      } else {
        eco_add_pin $tag $inst $pin [eco_net_name $nets]
      }
    }
  }
}

proc eco_range {high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits $bit
  }
  return $bits
}

proc eco_net_name {net} {
  set net [string trim $net]
  switch -regexp -- $net {
    {^1'[bh]0$} { return "const:0" }
    {^1'[bh]1$} { return "const:1" }
  }
  return [string trimleft $net "\\"]
}

# Loads of every net of TAG, as lists of instance and pin.
proc eco_index_loads {tag} {
  array unset ::loads $tag,*
  foreach inst $::instances($tag) {
    set model [eco_cell_model $::master($tag,$inst)]
    dict for {pin net} $::pins($tag,$inst) {
      if {$pin ni [dict get $model outputs]} {
        lappend ::loads($tag,$net) [list $inst $pin]
      }
    }
  }
}

# =============================================================================
# Simulation by random patterns
# =============================================================================

# Every leaf takes a random word, keyed by register, macro pin or port, so
# that the same leaf has the same word in both netlists. Flops keep their
# state under the instance's name, and QN reads its complement. scan_en is
# held at 0, as in functional mode. The words are kept in the array that
# ::words names, with ::chunks times 30 bits, or given beforehand where
# ::exact is set.
#
# The chunks of 30 patterns take turns at densities of 1/2, 1/4, 3/4, 1/16,
# 15/16, 1/256 and 255/256, alike for every leaf, so that states with nearly
# every register at 0 or at 1 are tried too. A join that was right on
# uniform patterns alone was seen to fail the equivalence proof in such a
# state.
proc eco_leaf_word {key} {
  upvar #0 $::words words
  if {![info exists words($key)]} {
    if {$::exact} {
      error "eco: leaf $key is outside the cone being checked"
    }
    set word 0
    for {set chunk 0} {$chunk < $::chunks} {incr chunk} {
      set draws [lindex {1 1 2 -2 4 -4 8 -8} [expr {$chunk % 8}]]
      set bits [expr {int(rand() * 0x40000000)}]
      for {set draw 1} {$draw < abs($draws)} {incr draw} {
        if {$draws > 0} {
          set bits [expr {$bits & int(rand() * 0x40000000)}]
        } else {
          set bits [expr {$bits | int(rand() * 0x40000000)}]
        }
      }
      set word [expr {($word << 30) | $bits}]
    }
    set words($key) $word
  }
  return $words($key)
}

proc eco_words {name chunks exact} {
  set ::words $name
  set ::chunks $chunks
  set ::exact $exact
  set ::mask [expr {(1 << (30 * $chunks)) - 1}]
  upvar #0 $name words
  set words(scan_en) 0
}

proc eco_seed {seed} {
  array unset ::leaf_word
  expr {srand($seed)}
  eco_words ::leaf_word [expr {$::patterns / 30}] 0
}

proc eco_simulate {tag} {
  array unset ::value $tag,*
  foreach name [array names ::driver $tag,*] {
    set net [string range $name [string length $tag,] end]
    if {![info exists ::value($tag,$net)]} {
      eco_evaluate $tag $net ::value
    }
  }
}

# Depth first without recursion, since chains of buffers run deep.
proc eco_evaluate {tag net values} {
  upvar #0 $values value
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    if {[info exists value($tag,$net)]} {
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    if {[string match const:* $net]} {
      set value($tag,$net) [expr {[string index $net end] ? -1 : 0}]
      continue
    }
    if {![info exists ::driver($tag,$net)]} {
      error "eco: net $net of the $tag netlist has no driver"
    }
    lassign $::driver($tag,$net) kind inst pin
    if {$kind eq "port"} {
      set value($tag,$net) [eco_leaf_word $inst]
      continue
    }
    set model [eco_cell_model $::master($tag,$inst)]
    switch [dict get $model kind] {
      flop {
        set word [eco_leaf_word $inst]
        set value($tag,$net) [expr {$pin eq "QN" ? ~$word : $word}]
        continue
      }
      leaf {
        set value($tag,$net) [eco_leaf_word "$inst/$pin"]
        continue
      }
    }
    set missing {}
    set arguments {}
    foreach input [dict get $model inputs] {
      if {![dict exists $::pins($tag,$inst) $input]} {
        error "eco: input $input of $inst in the $tag netlist is not connected"
      }
      set source [dict get $::pins($tag,$inst) $input]
      if {[info exists value($tag,$source)]} {
        lappend arguments $value($tag,$source)
      } else {
        if {[info exists ::open($tag,$source)]} {
          error "eco: combinational loop through $source in the $tag netlist"
        }
        lappend missing $source
      }
    }
    if {[llength $missing] > 0} {
      set ::open($tag,$net) 1
      lappend stack {*}$missing
      continue
    }
    unset -nocomplain ::open($tag,$net)
    dict for {output lambda} [dict get $model lambdas] {
      if {[dict exists $::pins($tag,$inst) $output]} {
        set value($tag,[dict get $::pins($tag,$inst) $output]) [apply $lambda {*}$arguments]
      }
    }
  }
}

# Leaves of a net's cone, or nothing once there are more than LIMIT.
proc eco_support {tag net limit} {
  set leaves {}
  set seen {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[dict exists $seen $net] || [string match const:* $net]} {
      continue
    }
    dict set seen $net 1
    lassign $::driver($tag,$net) kind inst pin
    set key ""
    if {$kind eq "port"} {
      set key $inst
    } else {
      switch [dict get [eco_cell_model $::master($tag,$inst)] kind] {
        flop { set key $inst }
        leaf { set key "$inst/$pin" }
        comb {
          foreach input [dict get [eco_cell_model $::master($tag,$inst)] inputs] {
            lappend stack [dict get $::pins($tag,$inst) $input]
          }
        }
      }
    }
    if {$key ne "" && $key ne "scan_en"} {
      dict set leaves $key 1
      if {[dict size $leaves] > $limit} {
        return {}
      }
    }
  }
  return [dict keys $leaves]
}

# Two nets of equal signature are compared again before they are joined,
# because a difference that shows only in rare states can pass the first
# patterns. Their cones must have the same leaves, up to 5,000 of them.
# Over at most 16 leaves every row of the truth table is tried, and larger
# cones get 65,520 more patterns, kept from one comparison to the next.
# Signoff's equivalence check gives the proof.
proc eco_equal_again {new_net base_net} {
  set new_all [eco_support new $new_net 5000]
  set base_all [eco_support base $base_net 5000]
  if {[lsort $new_all] ne [lsort $base_all]} {
    return 0
  }
  set saved [list $::words $::chunks $::exact]
  set new_leaves [eco_support new $new_net 16]
  set base_leaves [eco_support base $base_net 16]
  set leaves [lsort -unique [concat $new_leaves $base_leaves]]
  if {[llength $new_leaves] > 0 && [llength $base_leaves] > 0 && [llength $leaves] <= 16} {
    set rows [expr {1 << [llength $leaves]}]
    array unset ::exact_word
    eco_words ::exact_word [expr {($rows + 29) / 30}] 1
    set column 0
    foreach leaf $leaves {
      set half [expr {1 << $column}]
      set word [expr {((1 << $half) - 1) << $half}]
      for {set length [expr {2 * $half}]} {$length < $rows} {set length [expr {2 * $length}]} {
        set word [expr {$word | ($word << $length)}]
      }
      set ::exact_word($leaf) $word
      incr column
    }
    set ::mask [expr {(1 << $rows) - 1}]
    array unset ::table
    set values ::table
  } else {
    eco_words ::deep_word 2184 0
    set values ::deep
  }
  eco_evaluate new $new_net $values
  eco_evaluate base $base_net $values
  upvar #0 $values value
  set equal [expr {($value(new,$new_net) & $::mask) == ($value(base,$base_net) & $::mask)}]
  eco_words {*}$saved
  return $equal
}

# =============================================================================
# Compare
# =============================================================================

# Points compared: every flop's D input, every other input of a flop or
# macro but its clock, and every output port but the scan outputs, which the
# RTL ties low. Spare flops are not points.
proc eco_points {tag} {
  set points {}
  foreach inst $::instances($tag) {
    set model [eco_cell_model $::master($tag,$inst)]
    set kind [dict get $model kind]
    if {$kind eq "comb" || [eco_spare $inst]} {
      continue
    }
    foreach pin [dict get $model inputs] {
      if {$pin in {CLK clk} || ($kind eq "flop" && $pin ne "D")} {
        continue
      }
      if {[dict exists $::pins($tag,$inst) $pin]} {
        dict set points "$inst/$pin" [dict get $::pins($tag,$inst) $pin]
      }
    }
  }
  foreach output $::outputs($tag) {
    lassign $output port net
    if {![string match scan_out* $port]} {
      dict set points $port $net
    }
  }
  return $points
}

proc eco_signature {tag net} {
  return [expr {$::value($tag,$net) & $::mask}]
}

# Points whose words in TAG differ from the new netlist's, over several
# rounds of patterns. The reserve term shows only in rare states (a low
# count, an empty stack and no reset together), which one round of 2,040
# patterns was seen to miss for one warp.
proc eco_differ {tag rounds seed} {
  set points [eco_points $tag]
  set differ {}
  for {set round 0} {$round < $rounds} {incr round} {
    eco_seed [expr {$seed + $round}]
    eco_simulate $tag
    eco_simulate new
    dict for {point net} $::new_points {
      if {![dict exists $points $point] ||
          [eco_signature new $net] != [eco_signature $tag [dict get $points $point]]} {
        dict set differ $point 1
      }
    }
  }
  return [dict keys $differ]
}

# Reads the database as base and the netlist as new, and returns the points
# that differ over ROUNDS rounds of ::patterns patterns.
proc eco_changed_points {netlist rounds} {
  eco_read_database base $::block
  eco_read_verilog new $netlist
  set ::base_points [eco_points base]
  set ::new_points  [eco_points new]
  set base_only [lmap point [dict keys $::base_points] {expr {[dict exists $::new_points $point] ? [continue] : $point}}]
  set new_only  [lmap point [dict keys $::new_points] {expr {[dict exists $::base_points $point] ? [continue] : $point}}]
  if {[llength $base_only] > 0 || [llength $new_only] > 0} {
    utl::error FLW 271 "registers or pins differ by name: base only [lrange $base_only 0 9], new only [lrange $new_only 0 9]"
  }
  set changed [lsort -dictionary [eco_differ base $rounds 1]]
  utl::info FLW 272 "[dict size $::new_points] points compared on $rounds rounds of $::patterns patterns, [llength $changed] changed"
  foreach point $changed {
    utl::info FLW 273 "changed: $point"
  }
  if {[llength $changed] == 0} {
    utl::error FLW 274 "the new netlist changes no register, macro input or output"
  }
  return $changed
}

# The edited database is simulated again on other patterns and must match
# the new netlist at every point. Signoff's equivalence check gives the proof.
proc eco_check_function {label seed} {
  eco_read_database changed $::block
  set differ [eco_differ changed 8 $seed]
  utl::info FLW 281 "$label: [dict size $::new_points] points simulated, [llength $differ] differ from the new netlist"
  if {[llength $differ] > 0} {
    utl::error FLW 282 "the changed database differs from the new netlist at [lrange $differ 0 9]"
  }
}

# =============================================================================
# Cone building
# =============================================================================

# Base nets by signature, from the last simulation of the base netlist.
proc eco_index_signatures {} {
  array unset ::by_signature
  foreach name [array names ::value base,*] {
    lappend ::by_signature([eco_signature base [string range $name 5 end]]) [string range $name 5 end]
  }
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets, nets of spare cells and nets in BARRED are never joined. Of
# the other equal base nets, ports and hold buffer outputs come last, and
# otherwise the one whose driver is nearest the changed register is taken.
proc eco_choose {nets target {barred {}}} {
  set best ""
  set best_cost 0
  foreach name $nets {
    lassign $::driver(base,$name) kind inst pin
    if {[string match clknet* $name] || ($kind eq "cell" && [eco_spare $inst]) || [dict exists $barred $name]} {
      continue
    }
    if {$kind eq "port"} {
      set cost 1e12
    } else {
      set db_inst [$::block findInst [string map {[ \\[ ] \\]} $inst]]
      lassign [eco_center $db_inst] x y
      set cost [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
      if {[string match HB* $::master(base,$inst)]} {
        set cost [expr {$cost + 1e9}]
      }
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  return $best
}

# A net of the new netlist is joined to a base net with the same signature.
# Where none is equal, its driver is copied and its inputs are taken in turn.
proc eco_build {net target} {
  if {[info exists ::built($net)]} {
    return $::built($net)
  }
  set signature [eco_signature new $net]
  if {[info exists ::by_signature($signature)]} {
    set candidates [lmap name $::by_signature($signature) {expr {[eco_equal_again $net $name] ? $name : [continue]}}]
    set match [eco_choose $candidates $target]
    if {$match ne ""} {
      set ::built($net) $match
      dict set ::joined_nets $match 1
      return $match
    }
  }
  lassign $::driver(new,$net) kind inst pin
  if {$kind ne "cell" || [dict get [eco_cell_model $::master(new,$inst)] kind] ne "comb"} {
    utl::error FLW 275 "net $net of the new netlist has no equal in the base and is driven by no logic"
  }
  set index [expr {[llength $::added_cells] + 1}]
  set master [[ord::get_db] findMaster $::master(new,$inst)]
  set cell [odb::dbInst_create $::block $master ${::eco_prefix}_$index]
  lappend ::added_cells $cell
  set model [eco_cell_model $::master(new,$inst)]
  foreach output [dict get $model outputs] {
    if {[dict exists $::pins(new,$inst) $output]} {
      set new_net [odb::dbNet_create $::block ${::eco_prefix}_net_${index}_$output]
      [$cell findITerm $output] connect $new_net
      set ::built([dict get $::pins(new,$inst) $output]) [$new_net getName]
    }
  }
  foreach input [dict get $model inputs] {
    set source [eco_build [dict get $::pins(new,$inst) $input] $target]
    [$cell findITerm $input] connect [$::block findNet $source]
  }
  return $::built($net)
}

# Cells left without loads are removed, back along their inputs, but for
# registers, macros, spare and tie cells and cells kept from repairs.
proc eco_sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]] > 0 || $driver eq ""} {
    return
  }
  if {[eco_spare [$driver getName]] || [$driver isDoNotTouch] ||
      [dict get [eco_cell_model [[$driver getMaster] getName]] kind] ne "comb"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          return
        }
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  lappend ::removed_cells [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset ::touched_nets [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set ::touched_nets $input 1
    eco_sweep $input
  }
}

# =============================================================================
# Placement
# =============================================================================

# Name, place, orientation and cell of every instance, fill too where FILL
# is set.
proc eco_snapshot {fill} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {$fill || [[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  return $cells
}

proc eco_moved_cells {} {
  set moved {}
  dict for {name state} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && ([$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1])} {
      lappend moved $name
    }
  }
  return $moved
}

# Each new cell starts at the mean of the pins that it connects to. Cells
# that only meet other new cells take their places from the rounds before.
proc eco_pin_places {cell} {
  set places {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} {
        continue
      }
      if {[info exists ::cell_place([$inst getName])]} {
        lappend places $::cell_place([$inst getName])
      } elseif {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        lappend places [eco_center $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

proc eco_seed_places {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $cells {
      set places [eco_pin_places $cell]
      if {[llength $places] > 0} {
        set x 0
        set y 0
        foreach place $places {
          set x [expr {$x + [lindex $place 0]}]
          set y [expr {$y + [lindex $place 1]}]
        }
        set ::cell_place([$cell getName]) [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
      }
    }
  }
}

# Rows, fill by row and placement guides, as they stand.
proc eco_index_fill {} {
  set ::rows {}
  foreach row [$::block getRows] {
    dict set ::rows [lindex [$row getOrigin] 1] [list [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::row_ys [lsort -integer [dict keys $::rows]]
  set ::site_width [lindex [dict get $::rows [lindex $::row_ys 0]] 1]
  set ::spacers {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      dict lappend ::spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y list} $::spacers {
    dict set ::spacers $y [lsort -integer -index 0 $list]
  }
  set ::guides {}
  foreach group [$::block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      foreach box [[$group getRegion] getBoundaries] {
        lappend ::guides [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc eco_runs {list} {
  set runs {}
  set start ""
  foreach spacer $list {
    lassign $spacer low high
    if {$start ne "" && $low == $end} {
      set end $high
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $end]
    }
    set start $low
    set end $high
  }
  if {$start ne ""} {
    lappend runs [list $start $end]
  }
  return $runs
}

# A new cell whose place falls in a placement guide joins the guide's group,
# since the legalizer keeps every other cell out of it.
proc eco_guide {x0 y0 x1 y1} {
  foreach guide $::guides {
    lassign $guide group low_x low_y high_x high_y
    if {$x0 >= $low_x && $x1 <= $high_x && $y0 >= $low_y && $y1 <= $high_y} {
      return $group
    }
    if {$x1 > $low_x && $x0 < $high_x && $y1 > $low_y && $y0 < $high_y} {
      return partial
    }
  }
  return ""
}

# Each new cell takes the nearest run of fillers and decaps in a row that
# is wide enough for it and two sites on each side, and only those give
# way, so that the rest of the fill stays as it was.
set spacers_removed 0
proc eco_place {cells} {
  foreach cell $cells {
    lassign $::cell_place([$cell getName]) center_x center_y
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set group [eco_guide $center_x $center_y $center_x $center_y]
    set best ""
    foreach y $::row_ys {
      set row_cost [expr {abs($y - $center_y)}]
      if {$best ne "" && $row_cost >= [lindex $best 0]} {
        continue
      }
      if {![dict exists $::spacers $y]} {
        continue
      }
      set site [lindex [dict get $::rows $y] 1]
      foreach run [eco_runs [dict get $::spacers $y]] {
        lassign $run low high
        set low [expr {$low + 2 * $site}]
        set high [expr {$high - 2 * $site}]
        if {$high - $low < $width} {
          continue
        }
        set x [expr {$low + round(($center_x - $width / 2 - $low) / double($site)) * $site}]
        set x [expr {max($low, min($x, $high - $width))}]
        if {[eco_guide $x $y [expr {$x + $width}] [expr {$y + $height}]] ne $group} {
          continue
        }
        set cost [expr {$row_cost + abs($x + $width / 2 - $center_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 283 "no room in the fill for [$cell getName]"
    }
    lassign $best cost x y
    set site [lindex [dict get $::rows $y] 1]
    set kept {}
    foreach spacer [dict get $::spacers $y] {
      lassign $spacer low high inst
      if {$high > $x - 2 * $site && $low < $x + $width + 2 * $site} {
        odb::dbInst_destroy $inst
        incr ::spacers_removed
      } else {
        lappend kept $spacer
      }
    }
    dict set ::spacers $y $kept
    if {$group ne "" && [$cell getGroup] eq "NULL"} {
      $group addInst $cell
    }
    $cell setOrient [lindex [dict get $::rows $y] 0]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# A base net that would run far to its new loads gets a buffer beside its
# driver, which takes the new loads, so that the base net keeps its own
# wire and the new part can be repaired with the rest of the change.
# Returns the number of nets buffered.
proc eco_buffer_far_loads {reach_um} {
  set reach [expr {round($reach_um * [$::block getDbUnitsPerMicron])}]
  set isolated 0
  foreach name [dict keys $::joined_nets] {
    set net [$::block findNet $name]
    set source ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      continue
    }
    lassign [eco_center $source] source_x source_y
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${::eco_prefix}_* [[$iterm getInst] getName]]} {
        lassign [eco_center [$iterm getInst]] x y
        if {abs($x - $source_x) + abs($y - $source_y) > $reach} {
          lappend far $iterm
        }
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set index [expr {[llength $::added_cells] + 1}]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${::eco_prefix}_$index]
    set buffer_net [odb::dbNet_create $::block ${::eco_prefix}_net_${index}_Y]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    lappend ::added_cells $buffer
    set ::cell_place(${::eco_prefix}_$index) [list $source_x $source_y]
    eco_place [list $buffer]
    incr isolated
  }
  return $isolated
}

# Every cell but those named in ADDED, fill too, is locked while the new ones
# are legalized and repaired. Returns the statuses to put back.
proc eco_lock_others {added} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set locked [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

proc eco_restore_status {locked} {
  dict for {name status} $locked {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# =============================================================================
# Repair
# =============================================================================

# Only the cells named in ADDED and the stage's own nets may change. Every
# other cell and net is kept from the repairs, and eco_release_base gives
# them their own setting back.
proc eco_keep_base {added} {
  set ::kept_cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch] &&
        [[$inst getMaster] getType] ne "CORE_SPACER"} {
      $inst setDoNotTouch 1
      lappend ::kept_cells $inst
    }
  }
  set ::kept_nets {}
  foreach net [$::block getNets] {
    if {![string match ${::eco_prefix}_net_* [$net getName]] && ![$net isDoNotTouch] &&
        [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend ::kept_nets $net
    }
  }
}

proc eco_release_base {} {
  foreach inst $::kept_cells {
    $inst setDoNotTouch 0
  }
  foreach net $::kept_nets {
    $net setDoNotTouch 0
  }
}

# Paths of the base slice that the edit slowed (its new loads, and its new
# wires beside base wires) are sped up in place with the call sizing's
# rules, worst endpoint first, for up to ten endpoints. On the re-closed
# slice of release 1.1 the base kept +2.5 ps in this timer and a path
# outside the changed registers ended at -0.4 ps after the repair, which
# cannot change base cells (run csu_slice_route_25). Returns the swapped
# cells.
proc eco_size_slowed_paths {dont_use} {
  set swapped_all {}
  set sized_endpoints {}
  for {set round 1} {$round <= 10} {incr round} {
    set endpoint [worst_setup_endpoint]
    if {$endpoint eq "" || [get_full_name $endpoint] in $sized_endpoints} {
      break
    }
    lappend sized_endpoints [get_full_name $endpoint]
    set call_sizing::sinks [list $endpoint]
    set swapped [call_sizing::run 3.0 $dont_use 8.0]
    set call_sizing::sinks {}
    utl::info FLW 299 "base path into [get_full_name $endpoint]: [llength $swapped] cells swapped"
    set swapped_all [lsort -unique [concat $swapped_all $swapped]]
  }
  return $swapped_all
}

# =============================================================================
# Route
# =============================================================================

proc eco_strip_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_strip_cell_wires {cells} {
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# =============================================================================
# Results
# =============================================================================

# The database and DEF are written before the extraction, which drops the
# router's patches. The DEF is written without routing obstructions.
proc write_stage_results {output rules} {
  write_db $output.odb
  foreach obstruction [$::block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $output.def
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog $output.v -remove_cells $physical_cells
  write_sdc $output.sdc

  route_extract $rules
  write_spef $output.spef
  read_spef $output.spef
}

# =============================================================================
# Metal-only patches
# =============================================================================

# Nets of a net's combinational fan-in in TAG, the net and the leaves' nets
# included.
proc eco_fanin {tag net} {
  set seen {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[dict exists $seen $net] || [string match const:* $net] || ![info exists ::driver($tag,$net)]} {
      continue
    }
    dict set seen $net 1
    lassign $::driver($tag,$net) kind inst pin
    if {$kind eq "cell" && [dict get [eco_cell_model $::master($tag,$inst)] kind] eq "comb"} {
      foreach input [dict get [eco_cell_model $::master($tag,$inst)] inputs] {
        lappend stack [dict get $::pins($tag,$inst) $input]
      }
    }
  }
  return $seen
}

# Nets that a net reaches through combinational cells in TAG, the net
# aside, or "over" once there are more than LIMIT. Needs eco_index_loads.
proc eco_fanout {tag net limit} {
  set seen {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {![info exists ::loads($tag,$net)]} {
      continue
    }
    foreach load $::loads($tag,$net) {
      set inst [lindex $load 0]
      set model [eco_cell_model $::master($tag,$inst)]
      if {[dict get $model kind] ne "comb"} {
        continue
      }
      foreach output [dict get $model outputs] {
        if {![dict exists $::pins($tag,$inst) $output]} {
          continue
        }
        set next [dict get $::pins($tag,$inst) $output]
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          if {[dict size $seen] > $limit} {
            return over
          }
          lappend stack $next
        }
      }
    }
  }
  return [dict keys $seen]
}

# Words at POINTS (point to net) of the base netlist with NET forced to
# WORD. CONE is the net's fanout. The base words are put back afterwards.
proc eco_forced {net word cone points} {
  set saved {}
  foreach name [concat [list $net] $cone] {
    if {[info exists ::value(base,$name)]} {
      dict set saved $name $::value(base,$name)
      unset ::value(base,$name)
    }
  }
  set ::value(base,$net) $word
  set words {}
  dict for {point point_net} $points {
    eco_evaluate base $point_net ::value
    dict set words $point $::value(base,$point_net)
  }
  foreach name [concat [list $net] $cone] {
    unset -nocomplain ::value(base,$name)
  }
  dict for {name word} $saved {
    set ::value(base,$name) $word
  }
  return $words
}

# The base words that NET must take, pattern by pattern, for every point in
# its fanout to match the new netlist: a list of the bits that must be 1
# and those that must be 0, or "" where no word of NET can do it.
proc eco_required_word {net cone} {
  set members [dict create $net 1]
  foreach name $cone {
    dict set members $name 1
  }
  set points {}
  dict for {point point_net} $::base_points {
    if {[dict exists $members $point_net]} {
      dict set points $point $point_net
    }
  }
  set low  [eco_forced $net 0 $cone $points]
  set high [eco_forced $net -1 $cone $points]
  set low_fits  $::mask
  set high_fits $::mask
  dict for {point point_net} $points {
    set target [eco_signature new [dict get $::new_points $point]]
    set low_fits  [expr {$low_fits & ~(([dict get $low $point] & $::mask) ^ $target)}]
    set high_fits [expr {$high_fits & ~(([dict get $high $point] & $::mask) ^ $target)}]
  }
  if {($low_fits | $high_fits) != $::mask} {
    return ""
  }
  return [list [expr {~$low_fits & $::mask}] [expr {~$high_fits & $::mask}]]
}

# The cone of a new net as it would be built, without touching the
# database: the new netlist's cells to copy and the base nets joined, by
# signature alone where QUICK is set. Returns "" where a net has no equal
# and no logic drives it.
proc eco_plan_cone {net target barred quick} {
  set plan [dict create cells {} joins {}]
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[string match const:* $net]} {
      return ""
    }
    set signature [eco_signature new $net]
    if {[info exists ::by_signature($signature)]} {
      set candidates $::by_signature($signature)
      if {!$quick} {
        set candidates [lmap name $candidates {expr {[eco_equal_again $net $name] ? $name : [continue]}}]
      }
      set match [eco_choose $candidates $target $barred]
      if {$match ne ""} {
        dict set plan joins $net $match
        continue
      }
    }
    lassign $::driver(new,$net) kind inst pin
    if {$kind ne "cell" || [dict get [eco_cell_model $::master(new,$inst)] kind] ne "comb"} {
      return ""
    }
    if {$inst ni [dict get $plan cells]} {
      dict lappend plan cells $inst
    }
    foreach input [dict get [eco_cell_model $::master(new,$inst)] inputs] {
      lappend stack [dict get $::pins(new,$inst) $input]
    }
  }
  return $plan
}

# A planned cone as a Verilog module of assignments, from the cells' Liberty
# functions, with the joined base nets as inputs in_0, in_1 and so on and
# the cone's net, complemented where INVERTED is set, as output out.
# Returns the base nets in the order of the inputs.
proc eco_write_patch {plan net inverted module file} {
  set names {}
  set leaves {}
  dict for {new_net base_net} [dict get $plan joins] {
    dict set names $new_net in_[llength $leaves]
    lappend leaves $base_net
  }
  set assigns {}
  set wires {}
  foreach inst [dict get $plan cells] {
    set model [eco_cell_model $::master(new,$inst)]
    dict for {output function} [dict get $model functions] {
      if {![dict exists $::pins(new,$inst) $output]} {
        continue
      }
      set out_net [dict get $::pins(new,$inst) $output]
      if {![dict exists $names $out_net]} {
        dict set names $out_net w_[llength $wires]
        lappend wires w_[llength $wires]
      }
      lappend assigns [list $inst $output $function]
    }
  }
  set lines [list "module $module ([join [concat [lrange [dict values $names] 0 [expr {[llength $leaves] - 1}]] out] {, }]);"]
  foreach leaf [lrange [dict values $names] 0 [expr {[llength $leaves] - 1}]] {
    lappend lines "  input $leaf;"
  }
  lappend lines "  output out;"
  foreach wire $wires {
    lappend lines "  wire $wire;"
  }
  foreach assign $assigns {
    lassign $assign inst output function
    set expression [string map {! ~ * & + |} $function]
    set expression [regsub -all {\m1\M} $expression {1'b1}]
    set expression [regsub -all {\m0\M} $expression {1'b0}]
    set mapped ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|1'b[01]|[^A-Za-z_]} $expression] {
      if {[regexp {^[A-Za-z_]} $token] && $token ne "b"} {
        append mapped [dict get $names [dict get $::pins(new,$inst) $token]]
      } else {
        append mapped $token
      }
    }
    lappend lines "  assign [dict get $names [dict get $::pins(new,$inst) $output]] = $mapped;"
  }
  lappend lines "  assign out = [expr {$inverted ? "~" : ""}][dict get $names $net];"
  lappend lines "endmodule"
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return $leaves
}

# Function of a cell from its name (NAND2 of NAND2x1_ASAP7_75t_L).
proc eco_family {master} {
  if {[regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family]} {
    return $family
  }
  return $master
}

# Spare gates whose inputs all hang on tie nets and whose outputs are open.
proc eco_free_spares {} {
  set free {}
  foreach inst [eco_spare_cells] {
    if {[string match spare_tie_* [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          set tied 0
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![eco_tie_net $net]} {
          set tied 0
        }
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}

# A pin moved to another net, or left open where NET is NULL. The database
# refuses to change the pins of a cell or net kept from repairs, so that
# setting is lifted for the move and put back.
proc eco_reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc eco_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match spare_tie_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Liberty files holding only the cells in MASTERS, one for each library of
# the slow corner that has any, written to DIR. Everything outside the
# cells, the licence and templates among it, is kept as it stands.
proc eco_spare_liberty {masters dir} {
  file mkdir $dir
  set files {}
  foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*]] {
    if {[string match *FAKE* $lib]} {
      continue
    }
    set channel [open [expr {[string match *.gz $lib] ? "|gzip -dc $lib" : $lib}] r]
    set text [read $channel]
    close $channel
    set kept {}
    set cell ""
    set depth 0
    set count 0
    foreach line [split $text \n] {
      if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell $name
        set body {}
      }
      if {$cell ne ""} {
        lappend body $line
      } else {
        lappend kept $line
      }
      set opened [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
      set closed [expr {[string length $line] - [string length [string map {"\}" ""} $line]]}]
      incr depth [expr {$opened - $closed}]
      if {$cell ne "" && $depth == 1} {
        if {$cell in $masters} {
          lappend kept {*}$body
          incr count
        }
        set cell ""
      }
    }
    if {$count > 0} {
      set file $dir/[file rootname [file tail [string map {.gz ""} $lib]]]_spares.lib
      set channel [open $file w]
      puts $channel [join $kept \n]
      close $channel
      lappend files $file
    }
  }
  return $files
}
