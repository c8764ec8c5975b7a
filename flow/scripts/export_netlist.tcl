# =============================================================================
# export_netlist.tcl : netlist of a saved stage for equivalence
# =============================================================================

# The scan outputs are removed, because the RTL ties them low and they are
# compared in shift mode by the scan simulation instead. Taps carry no logic.
read_db $::env(STAGE_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
