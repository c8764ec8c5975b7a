# =============================================================================
# frame_reserve_eco.tcl : frame reserve change on the routed slice
# =============================================================================

set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set output    $::env(ECO_OUTPUT)

# Extraction and route mending come from the layout tool's own hook.
source $::env(STAGE_ROUTE_TCL)
source $::env(SLICE_SCRIPTS)/libraries.tcl
read_slice_libraries {slow SS fast FF}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

source $::env(SLICE_SCRIPTS)/wire_rc.tcl
source $::env(SLICE_SCRIPTS)/setup_slack.tcl
source $::env(SLICE_SCRIPTS)/call_sizing.tcl
source $::env(SLICE_SCRIPTS)/eco_engine.tcl
set_dont_use $::env(ECO_DONT_USE)
set eco_prefix reserve_eco
eco_hold_spares

# =============================================================================
# Timing before
# =============================================================================

# The constraints are read once the wires are extracted. Their port budgets
# count from a reference register picked by its clock arrival when they are
# read, and picked before extraction it read the base slice's hold at FF
# 9 ps worse than sign-off (-0.7 ps on u_issue.response_q[21], run
# csu_slice_route_25), so that the stage failed on a path that it had not
# touched.
route_extract_for_timing $rcx_rules
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
stage_report eco before
puts [format "eco before: worst call path into a register %.1f ps at SS" [call_sizing::worst_slack]]

# =============================================================================
# Changed registers
# =============================================================================

set patterns 2040
set changed [eco_changed_points $::env(ECO_NETLIST) 8]

set start_cells [eco_snapshot 0]
set changed_pins [lmap point $changed {get_pins [string map {[ \\[ ] \\]} $point]}]
eco_endpoint_slack before $changed_pins

# =============================================================================
# New cones
# =============================================================================

eco_index_signatures
set added_cells {}
set joined_nets {}
set removed_cells {}
set touched_nets {}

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

eco_seed_places $added_cells 4
eco_index_fill
eco_place $added_cells
set isolated [eco_buffer_far_loads 25.0]
utl::info FLW 279 "$spacers_removed fillers and decaps give way to the new cells, $isolated base nets buffered for far loads"

set added_names {}
foreach cell $added_cells {
  dict set added_names [$cell getName] [[$cell getMaster] getName]
}
set locked [eco_lock_others $added_names]
detailed_placement
if {[llength [eco_moved_cells]] > 0} {
  utl::error FLW 280 "legalization moved locked cells: [lrange [eco_moved_cells] 0 9]"
}

eco_check_function "function after the edit" 101

# =============================================================================
# Route
# =============================================================================

eco_strip_wires [dict keys $touched_nets]
global_route -end_incremental
detailed_route
route_extract_for_timing $rcx_rules
stage_report eco routed
eco_endpoint_slack routed $changed_pins

# =============================================================================
# Repair of the changed cones
# =============================================================================

eco_keep_base $added_names
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design

# A base net that the edit joins may overload its own driver: on the slice
# with spares an INVxp33 took three new loads beside it to 461 ps of slew.
# Such drivers, and their nets, are opened to a second repair, which sizes
# them in place.
set base_drivers [dict create]
foreach name [dict keys $joined_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && $inst in $::kept_cells && ![string match spare_* [$inst getName]]} {
      dict set base_drivers [$inst getName] [list [[$inst getMaster] getName] $net]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
    }
  }
}
repair_design
set drivers_sized {}
dict for {name entry} $base_drivers {
  lassign $entry driver_master driver_net
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  $driver_net setDoNotTouch 1
  if {[[$inst getMaster] getName] ne $driver_master} {
    lappend drivers_sized $inst
    utl::info FLW 308 "base driver $name sized $driver_master to [[$inst getMaster] getName]"
  }
}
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

set call_swapped [lsort -unique [concat $call_swapped [eco_size_slowed_paths $::env(ECO_DONT_USE)]]]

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

eco_strip_cell_wires [concat $repair_cells $resized_cells $call_swapped $drivers_sized]
global_route -end_incremental
detailed_route
route_extract_for_timing $rcx_rules
stage_report eco repaired
eco_endpoint_slack repaired $changed_pins
puts [format "eco repaired: worst call path into a register %.1f ps at SS" [call_sizing::worst_slack]]
eco_release_base

# =============================================================================
# Finish
# =============================================================================

route_finish
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
eco_restore_status $locked
eco_release_spares
global_connect
check_placement
route_check_wiring
eco_check_spares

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

write_stage_results $output $rcx_rules
stage_report eco after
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
