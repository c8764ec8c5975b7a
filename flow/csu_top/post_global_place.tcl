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

# The band's rows between the slices' edges and the record banks lie within
# 6 um of a blockage, and with that margin their tiles' clusters settled
# 57 um away. Spares that the legalizer puts in a blockage are moved out
# after it, so 2 um is kept.
set ::spare_margin_um 2

# The rows along the band's edges hold few cells at global placement and
# many repair buffers later, which ended up to 53 um from a cluster when
# tiles of fewer than 20 cells got none.
set ::spare_tile_cells 5

# The register port's flops on clk and reg_clk lie interleaved, so each of
# its clusters gets a spare flop on each clock, for a chain of each.
set ::spare_flop_clocks {regport {clk reg_clk}}

source $::env(TOP_SCRIPTS)/spare_areas.tcl
source $::env(SLICE_SCRIPTS)/spares.tcl
source $::env(TOP_SCRIPTS)/scan_stitch.tcl

# The spare flops are kept from repair until the tree is built, since the
# repair after global placement sized two of them up to drive their scan
# hops. The tree hook frees them for the tree builder and keeps them again
# before its own repair.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
  }
}
