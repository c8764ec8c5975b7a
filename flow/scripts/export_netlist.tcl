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

# Spare cells have no partner in the RTL. With its spare flops in, the
# equivalence tool paired no register and left the slice undecided (exit
# 2), so this copy drops every spare and closes each spare flop's place in
# its scan chain. Sign-off's own equivalence checks read the layout with
# its spares.
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst $spares {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set chain_in  [[$inst findITerm SI] getNet]
    set chain_out [[$inst findITerm QN] getNet]
    if {$chain_out ne "NULL"} {
      foreach iterm [$chain_out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $chain_in
        }
      }
    }
  }
  odb::dbInst_destroy $inst
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
