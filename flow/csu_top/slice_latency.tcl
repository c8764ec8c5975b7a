# =============================================================================
# slice_latency.tcl : slice clock insertion delay at one corner
# =============================================================================

# The slice's routed database is timed alone with its extracted wires, as
# its views were written: no port driver and no source latency.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(SLICE_LAYOUT)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
read_spef $::env(SLICE_LAYOUT)/final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# =============================================================================
# Register clock arrivals
# =============================================================================

# The latency is the mean arrival as the port budgets count it. The spread
# is over every clock pin of a register, clock gate or SRAM.
set latency [mean_clock_arrival clk]
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock == 1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set count [llength $arrivals]
set low   [tcl::mathfunc::min {*}$arrivals]
set high  [tcl::mathfunc::max {*}$arrivals]

puts [format "slice latency %s: mean %.1f ps, %d clock pins from %.1f to %.1f ps" \
  $corner $latency $count $low $high]

# =============================================================================
# Logic power
# =============================================================================

# Power of the slice's cells at the default activity, without its SRAMs,
# whose analysis power is counted from the specification instead. The
# top's drop analysis takes it for each slice.
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set macro_total [lindex [sta::design_power [sta::cmd_scene]] 19]
set logic [expr {$total - $macro_total}]
puts [format "slice power %s: %.1f mW of cells, %.1f mW of SRAMs by their views" \
  $corner [expr {$logic * 1e3}] [expr {$macro_total * 1e3}]]

set out [open $::env(LATENCY_FILE) a]
puts $out [format "set slice_latency(%s) %.1f" $corner $latency]
puts $out [format "set slice_power(%s) %.5f" $corner $logic]
close $out
