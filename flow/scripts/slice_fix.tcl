# =============================================================================
# slice_fix.tcl : routed slice closure fixes for ports, slew and clock
# =============================================================================

set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set results   $::env(RESULTS_DIR)
set output    $results/$::env(FIX_OUTPUT)

# Extraction, the repair on extracted wires and route mending come from
# the layout tool's own hook.
source $::env(STAGE_ROUTE_TCL)
source $::env(SLICE_SCRIPTS)/libraries.tcl
read_slice_libraries {slow SS fast FF}

read_db $results/$::env(FIX_INPUT).odb
set block [ord::get_db_block]

source $::env(SLICE_SCRIPTS)/wire_rc.tcl
source $::env(SLICE_SCRIPTS)/port_clock.tcl
source $::env(SLICE_SCRIPTS)/setup_slack.tcl
source $::env(SLICE_SCRIPTS)/eco_engine.tcl
source $::env(SLICE_SCRIPTS)/call_sizing.tcl
set_dont_use $::env(FIX_DONT_USE)
eco_hold_spares

# =============================================================================
# Checks, before and after
# =============================================================================

proc fix_report {label} {
  stage_report fix $label
  port_skew "fix $label"
  return $::port_skew_over
}

# The constraints are read after the first extraction, as in the ECO stage,
# so that the port budgets' reference register is picked on extracted clock
# arrivals.
route_extract_for_timing $rcx_rules
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
fix_report before

# =============================================================================
# Port buffers
# =============================================================================

# A repair after global routing took call_data[41]'s buffer away together
# with the hold buffer ahead of it. Every input that drives logic gets a
# buffer back, and all port buffers are kept from later repairs.
remove_fillers
global_route -start_incremental

set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name fix_input -net_name fix_input_net]
  set_dont_touch [get_full_name $buffer]
  utl::info FLW 190 "buffer [get_full_name $buffer] on input [get_full_name $port]"
  incr port_buffers
}
utl::info FLW 191 "$port_buffers input buffers put back"

foreach port [all_outputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      utl::warn FLW 192 "output [get_full_name $port] is driven by [[$iterm getInst] getName]"
    }
  }
}

# =============================================================================
# call_ready's feedthrough
# =============================================================================

# The decode from the call inputs to call_ready has about 154 ps at SS and
# follows synthesis's mapping: with the return inputs' lateness raised from
# 15 to 32 ps, synthesis mapped it one gate deeper, and sign-off read
# -0.8 ps on it where the slice before had +7.3 ps (first try of run
# signoff_clean_35). The cells of the worst path into call_ready are swapped
# for faster ones of the same function, in place, as in the ECO stage's
# call sizing, until the path reads feedthrough_aim in the layout tool's
# timer, and the placer then makes room for the wider ones. That timer
# reads the path some 35 ps worse than sign-off (setup_slack.tcl): 34.8 ps
# on run csu_slice_route_29's slice and 36.3 ps on the try above, so an aim
# of -26 ps asks sign-off for about 9 ps. Hold may fall to 0 ps here, since
# the repair below pads hold again. On that try's slice one swap gained (the
# input buffer of call_data[0], -37.1 to -32.9 ps in the timer), and
# sign-off then read +3.1 ps; no other swap gained 0.3 ps, judged on the
# worst path of all or on each input's own path.
set feedthrough_aim -26.0
set call_sizing::sinks [get_ports call_ready]
set call_sizing::legalize 1
set feedthrough_cells [call_sizing::run $feedthrough_aim $::env(FIX_DONT_USE) 0.0]
set call_sizing::sinks {}
set call_sizing::legalize 0
if {[llength $feedthrough_cells] > 0} {
  detailed_placement
}
utl::info FLW 197 "[llength $feedthrough_cells] cells swapped on call_ready's feedthrough"

# =============================================================================
# Slew and capacitance
# =============================================================================

# The timer leaves out the limits on nets that case analysis holds
# constant, and sign-off does not, so scan_en's tree is repaired and
# counted with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# =============================================================================
# Clock tree
# =============================================================================

# The gated branches of the depth counters ended up to 80 ps after the
# mean, and the tree builder's own repair on the routed tree was undone for
# hold. Late leaves are lifted, and the branch rerouted, until no port
# register is within 10 ps of the limit. With a margin of 20 ps, a layout
# whose worst register stood 44 ps from the mean (18.5 ps inside the limit)
# had leaves lifted onto far branches, and 114 registers ended over the
# limit (run csu_slice_fix_11).
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[lift_late_leaves "fix clock pass $pass" 10.0] == 0} {
    break
  }
  global_route -end_incremental
  detailed_route
  route_extract_for_timing $rcx_rules
  global_route -start_incremental
}
global_route -end_incremental
detailed_route

# =============================================================================
# Timing repair and route
# =============================================================================

route_repair_routed $rcx_rules

# Hold padding resizes drivers down after the round's own design repair,
# so limits are counted once more on exact parasitics.
route_extract_for_timing $rcx_rules
unset_case_analysis [get_ports scan_en]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  detailed_route
}
set_case_analysis 0 [get_ports scan_en]

route_finish
filler_placement $::env(FILL_CELLS)
eco_release_spares
global_connect
check_placement
route_check_wiring
eco_check_spares

# =============================================================================
# Results
# =============================================================================

write_stage_results $output $rcx_rules
set over [fix_report after]
report_clock_skew -corner slow
report_clock_skew -corner fast

# =============================================================================
# Verdict
# =============================================================================

set faults {}
if {[lindex [setup_slack slow] 0] < 0} {
  lappend faults "setup at SS"
}
if {[worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  lappend faults "hold"
}
if {$::limit_violations > 0} {
  lappend faults "slew or capacitance"
}
if {$over > 0} {
  lappend faults "port register clock arrival"
}
if {[llength $faults] > 0} {
  utl::error FLW 195 "closure fixes leave misses: [join $faults {, }]"
}
utl::info FLW 196 "closure fixes done: $output"
