# =============================================================================
# post_cts.tcl : bank and slice clocks, repair after the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# Hooks are sourced inside a proc, so what the procs below share is global.
global slice_latency slice_power
source $::env(SLICE_LATENCY_FILE)
set db [ord::get_db]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Record banks on the register tree
# =============================================================================

# A bank is clocked with the registers that feed it: its clock pin gets a
# buffer of its own beside it, driven from the same net as the leaf buffer
# of the nearest flop on clk. Hung on that leaf itself, the bank's 25 fF
# pin took the leaf's flops to 69 ps of slew at TT, and to 79 ps where two
# banks shared a leaf.
set slice_pins {}
set bank 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name term
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $term]
  if {[[$inst getMaster] getName] eq "csu_slice"} {
    lappend slice_pins $iterm
    continue
  }
  lassign [centre [$iterm getBBox]] x y
  set nearest ""
  set best 0
  foreach flop_name $::core_flops {
    set flop [$block findInst $flop_name]
    lassign [centre [$flop getBBox]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set parent ""
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$parent eq ""} {
    utl::error FLW 261 "no leaf buffer drives [$nearest getName]"
  }
  set net [odb::dbNet_create $block clk_bank_$bank]
  $net setSigType CLOCK
  $iterm connect $net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] clkbuf_bank_$bank]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells clkbuf_bank_$bank]
  incr bank
}
if {[llength $slice_pins] != 4} {
  utl::error FLW 256 "found [llength $slice_pins] slice clock pins, expected 4"
}

# =============================================================================
# Trunk and slice branches
# =============================================================================

# The slices are clocked ahead of the top's registers by their own insertion
# delay. The port drives one buffer beside it and one in the middle of the
# band. There the clock splits into a buffer beside each slice pin and a
# chain of delay buffers ahead of the register tree. All four pin buffers
# stand the same distance from the split, so that the slices are reached
# within a few ps, and each drives only the stub to its own pin, so that
# the slice's clock pin gets a sharp edge.
set root_net [[$block findBTerm clk] getNet]
set tree_inputs {}
foreach iterm [$root_net getITerms] {
  lappend tree_inputs $iterm
}

proc add_buffer {name master_name net_in net_out x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set port_y   [lindex [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] 1]
set trunk_y  [expr {$port_y / double($dbu)}]
set middle_x [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]

foreach iterm $tree_inputs {
  $iterm disconnect
}
set trunk_net [add_net clk_trunk]
set split_net [add_net clk_split]
set clock_buffers {}
lappend clock_buffers [add_buffer clk_trunk_port  BUFx12_ASAP7_75t_L $root_net  $trunk_net 1.5 $trunk_y]
lappend clock_buffers [add_buffer clk_trunk_split BUFx12_ASAP7_75t_L $trunk_net $split_net $middle_x $trunk_y]

# A pin buffer stands 1.5 um inside the band from its slice's edge, in the
# gap between a record bank and the slice where the pin lies over a bank.
# Buffers and nets take different names, because a netlist module holds
# both in one name space.
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  lassign [centre [$iterm getBBox]] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set y [expr {$y > $trunk_y ? $y - 1.5 : $y + 1.5}]
  set net [add_net clk_[$inst getName]]
  $iterm connect $net
  lappend clock_buffers [add_buffer clkbuf_[$inst getName] BUFx12_ASAP7_75t_L $split_net $net $x $y]
}

# =============================================================================
# Register tree delay
# =============================================================================

# The top's tree is far shallower than a slice's, so its registers are
# delayed by a chain of LVT buffers between the split and the tree's root.
# The chain is of the slice tree's own kind of cell, so that it scales with
# the slice's insertion delay from SS to FF. The slice's mean register
# arrival is its pin's arrival plus the latency measured on the routed
# slice. The chain's length, and the size of its last buffer, put the
# slices' registers SLICE_CLOCK_LEAD_SS ps ahead of the top's at SS, and
# the result is printed for both corners. Weaker last buffers are left out,
# because they slow far more at SS than at FF.
set register_net [add_net clk_registers]
foreach iterm $tree_inputs {
  $iterm connect $register_net
}
set ::delay_buffers {}

proc set_delay_chain {length split_net register_net x y {last_master BUFx4_ASAP7_75t_L} {stage_master BUFx4_ASAP7_75t_L}} {
  foreach inst $::delay_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $register_net} {
      odb::dbNet_destroy $output
    }
  }
  set ::delay_buffers {}
  set net_in $split_net
  for {set stage 0} {$stage < $length} {incr stage} {
    if {$stage == $length - 1} {
      set net_out $register_net
    } else {
      set net_out [add_net clk_delay_$stage]
    }
    set master [expr {$stage == $length - 1 ? $last_master : $stage_master}]
    lappend ::delay_buffers [add_buffer clkbuf_delay_$stage $master $net_in $net_out \
      [expr {$x + 1.0 * $stage}] [expr {$y - 2.2}]]
    set net_in $net_out
  }
  if {$length == 0} {
    foreach iterm [$register_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $split_net
      }
    }
  } else {
    foreach iterm [$split_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni [lmap inst $::delay_buffers {$inst getName}] &&
          ![string match clkbuf_u_slice* [[$iterm getInst] getName]]} {
        $iterm connect $register_net
      }
    }
  }
}

# The constraints' own helper gives the registers' mean arrival, as the
# port budgets count it. The flow's saved constraints do not load it.
source /opt/signoff/sdc.tcl

# Arrival at a pin, midway between early and late, at one corner.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    utl::error FLW 257 "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc slice_offsets {slice_pins} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set result {}
  foreach corner {slow fast} {
    set registers [mean_clock_arrival clk $corner]
    set pins {}
    foreach iterm $slice_pins {
      lappend pins [pin_arrival [get_pins [[$iterm getInst] getName]/clk] $corner]
    }
    set slice [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $::slice_latency($corner)}]
    dict set result $corner [list $registers $slice [expr {$slice - $registers}] $pins]
  }
  return $result
}

global_connect
set chain_x [expr {$middle_x - 12.0}]
set_delay_chain 0 $split_net $register_net $chain_x $trunk_y
set offsets [slice_offsets $slice_pins]
set late [lindex [dict get $offsets slow] 2]
utl::info FLW 258 [format "without delay, slices' registers at SS are %.1f ps after the top's" $late]

# The stage delay is measured on a first chain. The two lengths either
# side of the aim and one more are then tried with each of seven sizes of
# the last buffer, which drives the tree's root net, and a chain of two or
# more also with each of those sizes for the stages ahead of it. A weak
# buffer slows far more at SS than at FF, and a chain of strong buffers
# less so. With only BUFx4 ahead of the last, the top whose register port
# takes its core-side reset from the reg_clk side found no try in the range
# below earlier than 0.4 ps after its own registers at FF, and its call
# strips took 1,037 hold cells and overflowed at global route. With only
# BUFx4 or the last's size ahead, the top with the reset pin's second
# synchronizer found none earlier than 0.6 ps after, took 1,067 and
# overflowed, since two equal stages step some 10 ps at SS from one size to
# the next. Routing later moves the slices 16 to 25 ps later at SS, so a
# lead from the aim to twice the aim ends within a few ps of the top after
# routing, and of the tries in that range the one that puts the slices' registers
# earliest at FF is taken, since the top pads every input strip for hold
# at FF. With the try nearest the aim of four sizes and two lengths, the
# top with spares had the slices' registers 4.4 ps after its own at FF,
# and its strips took 1,113 hold cells and overflowed at global route.
set aim [expr {-$::env(SLICE_CLOCK_LEAD_SS)}]
set trial [expr {max(1, round(($late - $aim) / 30.0))}]
set_delay_chain $trial $split_net $register_net $chain_x $trunk_y
global_connect
set stage_delay [expr {($late - [lindex [dict get [slice_offsets $slice_pins] slow] 2]) / $trial}]
set exact [expr {($late - $aim) / $stage_delay}]
set best ""
set sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
           BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach length [lsort -unique [list [expr {max(1, int(floor($exact)))}] [expr {max(1, int(ceil($exact)))}] \
                                     [expr {max(1, int(ceil($exact))) + 1}]]] {
  foreach last $sizes {
    set firsts [expr {$length > 1 ? $sizes : "BUFx4_ASAP7_75t_L"}]
    foreach first $firsts {
      set_delay_chain $length $split_net $register_net $chain_x $trunk_y $last $first
      global_connect
      set trial_offsets [slice_offsets $slice_pins]
      set miss [expr {abs([lindex [dict get $trial_offsets slow] 2] - $aim)}]
      set fast_offset [lindex [dict get $trial_offsets fast] 2]
      utl::info FLW 309 [format "delay chain of %d, stages %s, last %s: offset %+.1f ps at SS, %+.1f ps at FF" \
        $length $first $last [lindex [dict get $trial_offsets slow] 2] $fast_offset]
      set slow_offset [lindex [dict get $trial_offsets slow] 2]
      set inside [expr {$slow_offset <= $aim + 3.0 && $slow_offset >= 2 * $aim}]
      if {$best eq "" || ($inside && (!$best_inside || $fast_offset < $best_fast)) ||
          (!$inside && !$best_inside && $miss < $best_miss)} {
        set best_inside $inside
        set best [list $length $last $first]
        set best_miss $miss
        set best_fast $fast_offset
      }
    }
  }
}
set_delay_chain [lindex $best 0] $split_net $register_net $chain_x $trunk_y [lindex $best 1] [lindex $best 2]
global_connect
utl::info FLW 259 [format "delay chain of %d buffers, stages %s, the last %s, %.1f ps a stage at SS" \
  [lindex $best 0] [lindex $best 2] [lindex $best 1] $stage_delay]

foreach inst [concat $clock_buffers $::delay_buffers] {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
set offsets [slice_offsets $slice_pins]
foreach corner {slow fast} {
  lassign [dict get $offsets $corner] registers slice offset pins
  utl::info FLW 260 [format "%s: top registers %.1f ps, slice pins %s ps, slice registers %.1f ps, offset %+.1f ps" \
    $corner $registers [join [lmap pin $pins {format %.1f $pin}] /] $slice $offset]
}

# =============================================================================
# Spare flops
# =============================================================================

# The spare flops are on their leaves now and are kept from the repair below
# and from every later stage.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
    incr spare_flops
  }
}
utl::info FLW 305 "$spare_flops spare flops kept from repair"

# =============================================================================
# Repair with the built tree
# =============================================================================

# The flow's own repair in this stage is skipped, so that it runs here on
# the finished tree with the constraints read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
