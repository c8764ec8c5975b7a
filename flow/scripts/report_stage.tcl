# =============================================================================
# report_stage.tcl : timing, Vt mix and loop paths of one stage
# =============================================================================

# STAGE names the saved database (3_place, 4_cts, 5_route, 6_final). Setup is
# read at SS and hold at SS and FF. Placed stages take placement parasitics,
# routed ones are extracted.
set stage $::env(STAGE)
source $::env(SLICE_SCRIPTS)/libraries.tcl
read_slice_libraries {slow SS fast FF}

read_db $::env(RESULTS_DIR)/$stage.odb

# =============================================================================
# Constraints and parasitics
# =============================================================================

set routed [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SLICE_SCRIPTS)/wire_rc.tcl
# Extracted values reach the timer only through a SPEF file. The final
# stage has its own, other routed stages are extracted here.
if {$routed} {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {![file exists $spef]} {
    set spef $::env(RESULTS_DIR)/${stage}_report.spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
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

# =============================================================================
# Vt mix and area
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set count {L 0 R 0 SL 0}
array set flops {L 0 R 0 SL 0}
array set clock_cells {L 0 R 0 SL 0}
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
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    continue
  }
  incr cells
  incr count($vt)
  if {[regexp {^(S?DFF|SDF|ICG|DHL|DLL)} $name]} {
    incr flops($vt)
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_cells($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "cells %d  area %.0f um2  macros %.0f um2  utilization %.1f%%" \
  $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts [format "Vt of cells: LVT %d  RVT %d  SLVT %d (%.1f%%)" \
  $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / max($cells, 1)}]]
puts "Vt of flops and clock gates: LVT $flops(L)  RVT $flops(R)  SLVT $flops(SL)"
puts "Vt of cells on clock nets: LVT $clock_cells(L)  RVT $clock_cells(R)  SLVT $clock_cells(SL)"

# =============================================================================
# Loops and worst paths
# =============================================================================

# The grouper's loop ends on its remaining mask, the return merge's on the
# stack top entries and the depth counters behind them.
puts "== grouper loop"
report_checks -path_delay max -corner slow -to [get_pins {u_grouper.remaining_q*/D}] -format end -group_path_count 3
puts "== return merge"
report_checks -path_delay max -corner slow -from [get_pins {u_stack.ret_hot_q*/CLK u_stack.check_hot_q*/CLK}] \
  -format end -group_path_count 3

puts "== SRAM inputs"
report_checks -path_delay min -corner fast -format end -group_path_count 3 \
  -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*" *] -filter "direction == input"]

report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# =============================================================================
# Clock arrival at port registers
# =============================================================================

# Sign-off holds the registers on port paths near the mean clock arrival of
# all registers. Arrivals here are the late ones at SS.
if {[string index $stage 0] >= 4} {
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] ne "input"} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set arrivals {}
  foreach name [lsort -unique $port_registers] {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {[llength $clock_pin] == 1 && ![string match ICG* [get_property [get_cells $name] ref_name]]} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  set mean [mean_clock_arrival clk slow]
  puts [format "port registers: %d, clock arrival %.1f to %.1f ps, mean of all registers %.1f ps" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  report_clock_skew -corner slow
  report_clock_skew -corner fast
}
