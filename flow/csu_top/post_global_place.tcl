# =============================================================================
# post_global_place.tcl : top spares, then scan chains
# =============================================================================

# Spares gather where late changes land: the record store, the fill path
# and the register port.
set ::spare_focus {
  record  {^u_record_store\.}  5
  fill    {^u_fill\.}          4
  regport {^u_reg_port\.}      3
}
set ::spare_pitch 30
set ::spare_cover 28

# The register port's flops on clk and reg_clk lie interleaved, so each of
# its clusters gets a spare flop on each clock, for a chain of each.
set ::spare_flop_clocks {regport {clk reg_clk}}

source $::env(TOP_SCRIPTS)/spare_areas.tcl
source $::env(SLICE_SCRIPTS)/spares.tcl
source $::env(TOP_SCRIPTS)/scan_stitch.tcl
