# =============================================================================
# frame_reserve_eco.tcl : frame reserve change on the routed slice
# =============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set rcx_rules $platform/rcx_patterns.rules
set output    $::env(ECO_OUTPUT)

# Extraction and route mending come from the layout tool's own hook.
source $::env(ECO_ROUTE_TCL)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(SLICE_SCRIPTS)/wire_rc.tcl
source $::env(SLICE_SCRIPTS)/setup_slack.tcl
source $::env(SLICE_SCRIPTS)/call_sizing.tcl
set_dont_use $::env(ECO_DONT_USE)

# =============================================================================
# Timing, before and after
# =============================================================================

proc eco_report {label} {
  lassign [setup_slack slow] setup_ss feedthrough
  puts [format "eco %s: setup SS %.1f ps, setup FF %.1f ps, hold SS %.1f ps, hold FF %.1f ps, call_ready feedthrough SS %s ps" $label \
    $setup_ss [lindex [setup_slack fast] 0] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [expr {$feedthrough eq "" ? "-" : [format %.1f $feedthrough]}]]
  unset_case_analysis [get_ports scan_en]
  set ::limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco %s: slew violations %d, capacitance violations %d" $label \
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

# The constraints are read once the wires are extracted. Their port budgets
# count from a reference register picked by its clock arrival when they are
# read, and picked before extraction it read the base slice's hold at FF
# 9 ps worse than sign-off (-0.7 ps on u_issue.response_q[21], run
# csu_slice_route_25), so that the stage failed on a path that it had not
# touched.
eco_extract_for_timing $rcx_rules
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
eco_report before
puts [format "eco before: worst call path into a register %.1f ps at SS" [call_sizing::worst_slack]]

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
  set ::cell_model($master) [dict create kind $kind inputs $inputs outputs $outputs lambdas $lambdas]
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

# Points compared: every flop's D input, every other input of a flop or
# macro but its clock, and every output port but the scan outputs, which the
# RTL ties low.
proc eco_points {tag} {
  set points {}
  foreach inst $::instances($tag) {
    set model [eco_cell_model $::master($tag,$inst)]
    set kind [dict get $model kind]
    if {$kind eq "comb"} {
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

# =============================================================================
# Changed registers
# =============================================================================

set patterns 2040
eco_read_database base $block
eco_read_verilog new $::env(ECO_NETLIST)

set base_points [eco_points base]
set new_points  [eco_points new]
set base_only [lmap point [dict keys $base_points] {expr {[dict exists $new_points $point] ? [continue] : $point}}]
set new_only  [lmap point [dict keys $new_points] {expr {[dict exists $base_points $point] ? [continue] : $point}}]
if {[llength $base_only] > 0 || [llength $new_only] > 0} {
  utl::error FLW 271 "registers or pins differ by name: base only [lrange $base_only 0 9], new only [lrange $new_only 0 9]"
}

set changed [lsort -dictionary [eco_differ base 8 1]]
utl::info FLW 272 "[dict size $new_points] points compared on 8 rounds of $patterns patterns, [llength $changed] changed"
foreach point $changed {
  utl::info FLW 273 "changed: $point"
}
if {[llength $changed] == 0} {
  utl::error FLW 274 "the new netlist changes no register, macro input or output"
}

# =============================================================================
# Start state
# =============================================================================

set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set changed_pins [lmap point $changed {get_pins [string map {[ \\[ ] \\]} $point]}]
eco_endpoint_slack before $changed_pins

# =============================================================================
# New cones
# =============================================================================

# A net of the new netlist is joined to a base net with the same signature.
# Where none is equal, its driver is copied and its inputs are taken in turn.
array unset by_signature
foreach name [array names ::value base,*] {
  lappend by_signature([eco_signature base [string range $name 5 end]]) [string range $name 5 end]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets are never joined. Of the other equal base nets, ports and hold
# buffer outputs come last, and otherwise the one whose driver is nearest
# the changed register is taken.
proc eco_choose {nets target} {
  set best ""
  set best_cost 0
  foreach name $nets {
    lassign $::driver(base,$name) kind inst pin
    if {[string match clknet* $name]} {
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

set added_cells {}
set joined_nets {}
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
  set cell [odb::dbInst_create $::block $master reserve_eco_$index]
  lappend ::added_cells $cell
  set model [eco_cell_model $::master(new,$inst)]
  foreach output [dict get $model outputs] {
    if {[dict exists $::pins(new,$inst) $output]} {
      set new_net [odb::dbNet_create $::block reserve_eco_net_${index}_$output]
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
# registers, macros and cells kept from repairs.
set removed_cells {}
set touched_nets {}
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
  if {[$driver isDoNotTouch] || [dict get [eco_cell_model [[$driver getMaster] getName]] kind] ne "comb"} {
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

global_route -start_incremental

foreach point $changed {
  regexp {^(.*)/([^/]+)$} $point -> name pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set iterm [$inst findITerm $pin]
  set source [eco_build [dict get $new_points $point] [eco_center $inst]]
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [$block findNet $source]
  dict set touched_nets $old 1
  dict set touched_nets $source 1
  eco_sweep $old
}
foreach name [dict keys $joined_nets] {
  dict set touched_nets $name 1
}
utl::info FLW 276 "[llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $joined_nets] base nets joined"
foreach cell $added_cells {
  utl::info FLW 277 "added [$cell getName] [[$cell getMaster] getName]"
}
foreach name $removed_cells {
  utl::info FLW 278 "removed $name [lindex [dict get $start_cells $name] 2]"
}

# =============================================================================
# Placement
# =============================================================================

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

for {set round 0} {$round < 4} {incr round} {
  foreach cell $added_cells {
    set places [eco_pin_places $cell]
    if {[llength $places] > 0} {
      set x 0
      set y 0
      foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
      }
      set cell_place([$cell getName]) [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    }
  }
}

# Each new cell takes the nearest run of fillers and decaps in a row that
# is wide enough for it and two sites on each side, and only those give
# way, so that the rest of the fill stays as it was.
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [list [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [lindex [dict get $rows [lindex $row_ys 0]] 1]
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y list} $spacers {
  dict set spacers $y [lsort -integer -index 0 $list]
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
set guides {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend guides [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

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

eco_place $added_cells

# A base net that would run far to its new loads gets a buffer beside its
# driver, which takes the new loads, so that the base net keeps its own
# wire and the new part can be repaired with the rest of the change.
set reach [expr {round(25.0 * $dbu)}]
set isolated 0
foreach name [dict keys $joined_nets] {
  set net [$block findNet $name]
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
    if {[$iterm isInputSignal] && [string match reserve_eco_* [[$iterm getInst] getName]]} {
      lassign [eco_center [$iterm getInst]] x y
      if {abs($x - $source_x) + abs($y - $source_y) > $reach} {
        lappend far $iterm
      }
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set index [expr {[llength $added_cells] + 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] reserve_eco_$index]
  set buffer_net [odb::dbNet_create $block reserve_eco_net_${index}_Y]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  lappend added_cells $buffer
  set cell_place(reserve_eco_$index) [list $source_x $source_y]
  eco_place [list $buffer]
  incr isolated
}
utl::info FLW 279 "$spacers_removed fillers and decaps give way to the new cells, $isolated base nets buffered for far loads"

# Every other cell, fill too, is locked while the new ones are legalized and
# repaired, and gets its own status back at the end.
set added_names {}
foreach cell $added_cells {
  dict set added_names [$cell getName] [[$cell getMaster] getName]
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    dict set locked [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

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

if {[llength [eco_moved_cells]] > 0} {
  utl::error FLW 280 "legalization moved locked cells: [lrange [eco_moved_cells] 0 9]"
}

# =============================================================================
# Function of the changed database
# =============================================================================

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

eco_check_function "function after the edit" 101

# =============================================================================
# Route
# =============================================================================

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route
eco_extract_for_timing $rcx_rules
eco_report routed
eco_endpoint_slack routed $changed_pins

# =============================================================================
# Repair of the changed cones
# =============================================================================

# Only the new cells and their own nets may change. Every other cell and net
# is kept from the repairs and gets its own setting back afterwards.
set kept_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && ![$inst isDoNotTouch] &&
      [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![string match reserve_eco_net_* [$net getName]] && ![$net isDoNotTouch] &&
      [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# call_ready's feedthrough, from the call inputs through the decode, holds
# base cells alone, which the stage may not change, and the layout tool's
# timer reads it some 40 ps worse than sign-off (setup_slack.tcl). Left in,
# it stays the worst path, and the repair, which weighs its steps by what
# they gain on the worst path, stopped with the edit's own paths into
# refuse_q 13.4 ps short (run csu_slice_route_25). The setup repair
# therefore leaves that one path out; it is timed whole again right after
# and in every report below.
set feedthrough_inputs [get_ports {call_valid call_data[*]}]
set_false_path -setup -from $feedthrough_inputs -to [get_ports call_ready]
repair_timing -setup -setup_margin 20
unset_path_exceptions -setup -from $feedthrough_inputs -to [get_ports call_ready]
repair_timing -hold -hold_margin 8

# The call paths into registers carry the edit's new loads and are sped up
# in place (call_sizing.tcl).
set call_swapped [call_sizing::run $::env(ECO_CALL_TARGET) $::env(ECO_DONT_USE) 8.0]

# The changed registers' own inputs get the same treatment. On the slice of
# release 1.1 the reset's path into refuse_q kept 25.8 ps before the edit,
# and the edit's two gates took it to -22 ps, which the repair, kept off the
# base cells and with no room to widen its own, could not mend.
set call_sizing::sinks $changed_pins
set call_swapped [lsort -unique [concat $call_swapped \
  [call_sizing::run $::env(ECO_CALL_TARGET) $::env(ECO_DONT_USE) 8.0]]]
set call_sizing::sinks {}

# Paths of the base slice that the edit slowed (its new loads, and its new
# wires beside base wires) get the same in-place treatment, worst endpoint
# first. On the re-closed slice of release 1.1 the base kept +2.5 ps in
# this timer and a path outside the changed registers ended at -0.4 ps
# after the repair, which cannot change base cells (run
# csu_slice_route_25).
proc eco_worst_setup_endpoint {} {
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $from]] && [llength [get_ports -quiet $to]]} {
      continue
    }
    if {[get_property $path slack] >= 0} {
      return ""
    }
    return [get_property $path endpoint]
  }
  return ""
}
set sized_endpoints {}
for {set round 1} {$round <= 10} {incr round} {
  set endpoint [eco_worst_setup_endpoint]
  if {$endpoint eq "" || [get_full_name $endpoint] in $sized_endpoints} {
    break
  }
  lappend sized_endpoints [get_full_name $endpoint]
  set call_sizing::sinks [list $endpoint]
  set swapped [call_sizing::run 3.0 $::env(ECO_DONT_USE) 8.0]
  set call_sizing::sinks {}
  utl::info FLW 299 "base path into [get_full_name $endpoint]: [llength $swapped] cells swapped"
  set call_swapped [lsort -unique [concat $call_swapped $swapped]]
}

set repair_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added_names $name]} {
    set before [[ord::get_db] findMaster [dict get $added_names $name]]
    if {[[$inst getMaster] getName] ne [$before getName]} {
      lappend resized_cells $inst
      if {[[$inst getMaster] getWidth] > [$before getWidth] + 4 * $site_width} {
        set cell_place($name) [eco_center $inst]
        eco_place [list $inst]
      }
    }
  } elseif {![dict exists $start_cells $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend repair_cells $inst
    set cell_place($name) [eco_center $inst]
  }
}
eco_place $repair_cells
lappend added_cells {*}$repair_cells
utl::info FLW 284 "repair: [llength $repair_cells] cells added, [llength $resized_cells] resized"
detailed_placement
if {[llength [eco_moved_cells]] > 0} {
  utl::error FLW 285 "legalization after the repair moved locked cells: [lrange [eco_moved_cells] 0 9]"
}

foreach cell [concat $repair_cells $resized_cells $call_swapped] {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route
eco_extract_for_timing $rcx_rules
eco_report repaired
eco_endpoint_slack repaired $changed_pins
puts [format "eco repaired: worst call path into a register %.1f ps at SS" [call_sizing::worst_slack]]

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# =============================================================================
# Finish
# =============================================================================

eco_finish_route
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
dict for {name status} $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
global_connect
check_placement
eco_check_wiring

set moved_cells [eco_moved_cells]
set resized_base {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $state 2]} {
    lappend resized_base $name
  }
}

# =============================================================================
# Results
# =============================================================================

# The database and DEF are written before the extraction, which drops the
# router's patches.
write_db $output.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $output.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach lib_cell [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$lib_cell getName]]} {
      lappend physical_cells [$lib_cell getName]
    }
  }
}
write_verilog $output.v -remove_cells $physical_cells
write_sdc $output.sdc

eco_extract $rcx_rules
write_spef $output.spef
read_spef $output.spef
eco_report after
eco_endpoint_slack after $changed_pins
puts [format "eco after: worst call path into a register %.1f ps at SS, %d base cells swapped on call paths" \
  [call_sizing::worst_slack] [llength $call_swapped]]
eco_check_function "function as written" 201

puts [format "eco cells: %d added, %d removed, %d resized, %d moved" \
  [llength $added_cells] [llength $removed_cells] [expr {[llength $resized_cells] + [llength $resized_base]}] [llength $moved_cells]]
puts [format "eco base cells: %d resized, %d moved, %d fillers and decaps given way" \
  [llength $resized_base] [llength $moved_cells] $spacers_removed]

# =============================================================================
# Verdict
# =============================================================================

set faults {}
if {[lindex [setup_slack slow] 0] < 0 || [lindex [setup_slack fast] 0] < 0} {
  lappend faults "setup"
}
if {[worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  lappend faults "hold"
}
if {$::limit_violations > 0} {
  lappend faults "slew or capacitance"
}
if {[llength $added_cells] + [llength $moved_cells] > 250} {
  lappend faults "more than 250 cells added or moved"
}
if {[llength $faults] > 0} {
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 1
  report_checks -path_delay min -corner fast -group_path_count 1 -fields {cap slew fanout} -digits 1
  utl::error FLW 286 "frame reserve ECO leaves misses: [join $faults {, }]"
}
utl::info FLW 287 "frame reserve ECO done: $output"
