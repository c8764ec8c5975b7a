# =============================================================================
# flat_timing.tcl : port and boundary slack across both levels
# =============================================================================

set level     $::env(FLAT_LEVEL)
set corner    $::env(FLAT_CORNER)
set mode      [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set instances [expr {[info exists ::env(FLAT_INSTANCES)] ? $::env(FLAT_INSTANCES) : {u_slice0 u_slice1 u_slice2 u_slice3}}]
set report    $::env(FLAT_REPORT)
set failures  0

proc result {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  global failures level corner
  if {$failures > 0} {
    puts "flat_timing: $level $corner, $failures failed"
    exit 1
  }
  puts "flat_timing: $level $corner, all passed"
  exit 0
}

proc input_file {name} {
  if {[info exists ::env($name)] && [file exists $::env($name)]} {
    return $::env($name)
  }
  result 0 input "$name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}]) is missing"
  return ""
}

# A missing netlist or constraint file ends the run. A missing parasitics
# file fails, and the run goes on without it, so that the rest is seen.
set slice_netlist [input_file SLICE_NETLIST]
set sdc           [input_file FLAT_SDC]
set top_netlist   [expr {$level eq "csu_top" ? [input_file TOP_NETLIST] : ""}]
if {$failures > 0} {
  finish
}
set slice_spef [input_file SLICE_SPEF]
set top_spef   [expr {$level eq "csu_top" ? [input_file TOP_SPEF] : ""}]

# =============================================================================
# Libraries of one corner
# =============================================================================

set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}

# The SRAMs have a typical view only, which stands in at every corner.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# =============================================================================
# Netlists and parasitics
# =============================================================================

read_verilog $slice_netlist
if {$level eq "csu_top"} {
  read_verilog $top_netlist
}
# The hierarchy is kept where the tool can, so that each slice's parasitics
# join the top's nets at the slice pins. A flat link drops the module ports
# and leaves the wire behind each slice pin apart from its driver.
if {[llength [info commands read_lef]] > 0} {
  link_design -hier $level
} else {
  link_design $level
}

if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$slice_spef ne "" && $level eq "csu_top"} {
  foreach instance $instances {
    read_spef -path $instance $slice_spef
  }
} elseif {$slice_spef ne ""} {
  read_spef $slice_spef
}

# Outputs that drive nothing (unused carry outputs, SRAM read bits past the
# stored word) have no wire to extract, so they are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing  0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$loads > 0} {
    incr missing
  } else {
    incr unloaded
  }
}
if {![regexp {Found \d+ unannotated} $annotation]} {
  result 0 parasitics "annotation report not understood"
} else {
  result [expr {$missing == 0}] parasitics "$missing loaded drivers without parasitics, $unloaded outputs that drive nothing"
}

# =============================================================================
# Constraints
# =============================================================================

# The constraints read the mean clock arrival of the registers, so they come
# after the parasitics, with the tree marked as built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints derate only its own record banks. The slices' banks
# have the same typical-only view, so they get the same 10% here.
if {$level eq "csu_top"} {
  set slice_srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64}]
  set_timing_derate -early 0.90 -cell_delay $slice_srams
  set_timing_derate -late  1.10 -cell_delay $slice_srams
}

# =============================================================================
# Path groups
# =============================================================================

# Scheduler channels by quadrant at the top, and the same channels without
# the suffix on a slice alone
set groups {}
set suffixes [expr {$level eq "csu_top" ? {_q0 _q1 _q2 _q3} : {""}}]
foreach suffix $suffixes {
  set quadrant [expr {$suffix eq "" ? "" : "[string range $suffix 1 end]/"}]
  foreach channel {call ret issue frame} {
    set inputs  [get_ports -quiet "${channel}_*${suffix}" -filter "direction == input"]
    set outputs [get_ports -quiet "${channel}_*${suffix}" -filter "direction == output"]
    lappend groups "${quadrant}${channel}/in"  [list -from $inputs]
    lappend groups "${quadrant}${channel}/out" [list -to $outputs]
    # call_ready's decode is the worst call path at both ends, so the call
    # inputs' paths into registers are read apart as well.
    if {$channel eq "call"} {
      lappend groups "${quadrant}call/reg" [list -from $inputs -to [all_registers -data_pins]]
    }
  }
}

# Paths across each slice's edge toward the top. A slice alone has its record,
# register bus and reset ports there. At the top they run between the top's
# own registers and macros and those of the slice.
if {$level eq "csu_top"} {
  set own {}
  foreach cell [concat [all_registers -cells] [get_cells -hierarchical -quiet -filter "is_macro == 1"]] {
    set name [get_full_name $cell]
    if {![regexp {^u_slice[0-3]/} $name]} {
      lappend own $cell
    }
  }
  foreach instance $instances {
    set inside {}
    foreach cell [all_registers -cells] {
      if {[string match "$instance/*" [get_full_name $cell]]} {
        lappend inside $cell
      }
    }
    lappend groups "$instance/from_top" [list -from $own -to $inside]
    lappend groups "$instance/to_top"   [list -from $inside -to $own]
  }
} else {
  lappend groups "top/in"  [list -from [get_ports {rst_n rec_req_ready rec_rsp_* csr_req csr_write csr_addr* csr_wdata*}]]
  lappend groups "top/out" [list -to [get_ports {rec_req_valid rec_req_index* csr_rdata* csr_ack}]]
}

# =============================================================================
# Slack
# =============================================================================

set worst {max {} min {}}
foreach {name selection} $groups {
  foreach {check delay} {setup max hold min} {
    set selected 1
    foreach {option objects} $selection {
      if {[llength $objects] == 0} {
        set selected 0
      }
    }
    if {!$selected} {
      result 0 "$check/$name" "nothing matches"
      continue
    }
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      result 0 "$check/$name" "no constrained path"
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set from  [get_full_name [get_property $path startpoint]]
    set to    [get_full_name [get_property $path endpoint]]
    result [expr {$slack >= 0}] "$check/$name" [format "%+8.1f ps  %s -> %s" $slack $from $to]
    set previous [dict get $worst $delay]
    if {$previous eq "" || $slack < [lindex $previous 0]} {
      dict set worst $delay [list $slack $selection]
    }
  }
}

# Full paths of the worst setup and hold for the run record
file mkdir [file dirname $report]
set handle [open $report w]
foreach delay {max min} {
  set entry [dict get $worst $delay]
  if {$entry ne ""} {
    set selection [lindex $entry 1]
    with_output_to_variable text {
      report_checks {*}$selection -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    }
    puts $handle $text
  }
}
close $handle

finish
