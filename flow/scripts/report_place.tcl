# =============================================================================
# report_place.tcl : setup and hold of the placed slice at SS
# =============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# =============================================================================
# Summary
# =============================================================================

report_units
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# =============================================================================
# Worst paths
# =============================================================================

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
