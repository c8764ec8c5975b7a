# =============================================================================
# ir_drop.tcl : static drop of the top's rails from the bumps
# =============================================================================

# Typical corner, as sign-off's drop check takes it. Cells take their power
# at the default activity, the record banks and the slices' SRAMs their
# analysis power, and each slice its cells' power read on its own routed
# database.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(SLICE_ABSTRACT_DIR)/csu_slice_typical.lib

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source $::env(TOP_SCRIPTS)/pre_final_report.tcl
source $::env(SLICE_LATENCY_FILE)

# =============================================================================
# Macro power
# =============================================================================

set bank_watts  0.005
set slice_srams [expr {4 * 0.004 + 2 * 0.002}]
foreach inst [[ord::get_db_block] getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      set_pdnsim_inst_power -inst [$inst getName] -power $bank_watts
    }
    csu_slice {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power(typical) + $slice_srams}]
    }
  }
}
report_power

# =============================================================================
# Drop from the bumps
# =============================================================================

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(RESULTS_DIR)/bumps_$net_name.vsrc \
    -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv
}
