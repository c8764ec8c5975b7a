# =============================================================================
# report_stage.tcl : top timing at SS and FF, slice port paths
# =============================================================================

# STAGE names the saved database (3_place, 4_cts, 5_1_grt, 6_final). Setup
# is read at SS and hold at SS and FF. Routed stages are extracted.
set stage    $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $::env(SLICE_ABSTRACT_DIR)/csu_slice_$corner.lib
}

read_db $::env(RESULTS_DIR)/$stage.odb

# =============================================================================
# Constraints and parasitics
# =============================================================================

set routed [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Summary
# =============================================================================

report_units
puts "setup SS: wns [format %.1f [worst_slack -max -corner slow]] tns [format %.1f [total_negative_slack -max -corner slow]]"
puts "hold SS:  worst [format %.1f [worst_slack -min -corner slow]]"
puts "hold FF:  worst [format %.1f [worst_slack -min -corner fast]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set count {L 0 R 0 SL 0}
set cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set name [$master getName]
  if {[string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr cells
    incr count($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "cells %d  area %.0f um2  macros %.0f um2  utilization %.1f%%" \
  $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts [format "Vt of cells: LVT %d  RVT %d  SLVT %d (%.1f%%)" \
  $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / max($cells, 1)}]]

# =============================================================================
# Slice port paths
# =============================================================================

# Worst setup at SS and worst hold at SS and FF through each group of slice
# pins: the record channel, the register bus and the scheduler ports.
proc worst_through {pins delay corner} {
  set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

foreach prefix {rec_req_ rec_rsp_ csr_ call_ ret_ issue_ frame_} {
  set pins [get_pins -quiet u_slice*/${prefix}*]
  if {[llength $pins] == 0} {
    puts "port $prefix: no slice pins"
    continue
  }
  puts [format "port %-9s setup SS %8s  hold SS %8s  hold FF %8s" $prefix \
    [worst_through $pins max slow] [worst_through $pins min slow] [worst_through $pins min fast]]
}

# The port strip's part of each scheduler path: from an input port to its
# slice pin, or from a slice pin to its output port, through the port's
# buffer and both wires. Slowest at SS and fastest at FF, by channel.
proc strip_delays {} {
  set channels {call ret issue frame}
  set worst_slew ""
  foreach channel [concat all $channels] {
    foreach key {in_slow out_slow in_fast out_fast} {
      set worst($channel,$key) ""
    }
  }
  foreach port [get_ports -quiet -regexp {(call|ret|issue|frame)_.*_q[0-3](\[[0-9]+\])?}] {
    set buffer [get_cells -quiet port_buffer_[regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]]
    if {[llength $buffer] == 0} {
      continue
    }
    # An input's net to the slice pin may run through hold cells, which
    # are followed to the pin.
    set slice_pin ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer]]] {
      if {[get_property [get_property $pin instance] ref_name] eq "csu_slice"} {
        set slice_pin $pin
      }
    }
    set cells [list $buffer]
    for {set hop 0} {$hop < 8 && $slice_pin eq ""} {incr hop} {
      set next {}
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]] {
        set cell [get_property $pin instance]
        if {[get_property $cell ref_name] eq "csu_slice"} {
          set slice_pin $pin
        } elseif {[get_property $pin direction] eq "input" && [string match hold* [get_full_name $cell]]} {
          lappend next $cell
        }
      }
      if {[llength $next] == 0} {
        break
      }
      set cells $next
    }
    if {$slice_pin eq ""} {
      continue
    }
    regexp {^(call|ret|issue|frame)_} [get_full_name $port] -> channel
    set direction [get_property $port direction]
    lassign [expr {$direction eq "input" ? [list $port $slice_pin in] : [list $slice_pin $port out]}] from to side
    if {$side eq "out"} {
      set slew [get_property $slice_pin slew_max]
      if {$slew ne "" && ($worst_slew eq "" || $slew > [lindex $worst_slew 0])} {
        set worst_slew [list $slew [get_full_name $slice_pin]]
      }
    }
    foreach {corner bound} {slow max fast min} {
      foreach edge {rise fall} {
        set start [get_property $from arrival_${bound}_$edge]
        set end   [get_property $to arrival_${bound}_$edge]
        if {$start eq "" || $end eq ""} {
          continue
        }
        set delay [expr {$end - $start}]
        set key ${side}_$corner
        foreach group [list all $channel] {
          set old $worst($group,$key)
          if {$old eq "" || ($bound eq "max" && $delay > $old) || ($bound eq "min" && $delay < $old)} {
            set worst($group,$key) $delay
          }
        }
      }
    }
  }
  foreach {key label} {in_slow "inputs, slowest at SS" out_slow "outputs, slowest at SS" in_fast "inputs, fastest at FF" out_fast "outputs, fastest at FF"} {
    puts [format "port strip %-22s %s ps" $label [expr {$worst(all,$key) eq "" ? "none" : [format %.1f $worst(all,$key)]}]]
  }
  if {$worst_slew ne ""} {
    puts [format "port strip slice output slew, slowest %.1f ps at %s" {*}$worst_slew]
  }
  foreach channel $channels {
    set figures {}
    foreach key {in_slow out_slow in_fast out_fast} {
      lappend figures [expr {$worst($channel,$key) eq "" ? "-" : [format %.1f $worst($channel,$key)]}]
    }
    puts [format "port strip %-6s in SS %6s  out SS %6s  in FF %6s  out FF %6s ps" $channel {*}$figures]
  }
}
strip_delays

# Each record bank input asks 50 ps of hold in its view.
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"]
puts [format "bank inputs    setup SS %8s  hold SS %8s  hold FF %8s" \
  [worst_through $bank_pins max slow] [worst_through $bank_pins min slow] [worst_through $bank_pins min fast]]

# =============================================================================
# Slice clocks against the top's registers
# =============================================================================

if {[string index $stage 0] >= 4} {
  source $::env(SLICE_LATENCY_FILE)
  foreach corner {slow fast} {
    set registers [mean_clock_arrival clk $corner]
    set pins {}
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $slice/clk]]
      set at [string first "(clk ^) r " $text]
      scan [string range $text [expr {$at + 10}] end] %f:%f early late
      lappend pins [expr {($early + $late) / 2.0}]
    }
    set slice [expr {[tcl::mathop::+ {*}$pins] / 4.0 + $::slice_latency($corner)}]
    puts [format "slice clocks %s: top registers %.1f ps, slice pins %s ps, slice registers %.1f ps, offset %+.1f ps" \
      $corner $registers [join [lmap pin $pins {format %.1f $pin}] /] $slice [expr {$slice - $registers}]]
  }
  report_clock_skew -corner slow
  report_clock_skew -corner fast
}

# =============================================================================
# Worst paths
# =============================================================================

report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
