# =============================================================================
# reserve8_finish.tcl : revision 3's routed slice to database and parasitics
# =============================================================================

# The metal route writes a DEF. This session reads it into a database and
# writes the stage results that the views and the hand-off take, as the
# ECO and closure stages do.
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(STAGE_ROUTE_TCL)
source $::env(SLICE_SCRIPTS)/libraries.tcl
source $::env(SLICE_SCRIPTS)/eco_engine.tcl
read_slice_libraries {slow SS fast FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FINISH_DEF)
set ::block [ord::get_db_block]

# The constraints' port budgets count from a reference register picked by
# its clock arrival when they are read, so they are read on extracted wires.
source $::env(SLICE_SCRIPTS)/wire_rc.tcl
source $::env(SLICE_SCRIPTS)/setup_slack.tcl
set rcx_rules $platform/rcx_patterns.rules
route_extract_for_timing $rcx_rules
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
write_stage_results $::env(FINISH_OUTPUT) $rcx_rules

# Routed timing, and the refusal flags that the change drives
stage_report finish routed
set refuse_pins {}
foreach inst [$::block getInsts] {
  if {[string match {u_stack.refuse_q*} [$inst getName]]} {
    lappend refuse_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
  }
}
foreach {delay corner} {max slow min fast} {
  report_checks -path_delay $delay -corner $corner -to $refuse_pins -fields {cap slew fanout} -digits 1
}
