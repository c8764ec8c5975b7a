# =============================================================================
# post_global_place.tcl : slice spares, then scan chains
# =============================================================================

# Spares gather where late changes land: the allocator, the call intake and
# the stack's refusal flags.
set ::spare_focus {
  alloc  {^u_alloc\.}          4
  intake {^u_intake\.}         4
  refuse {^u_stack\.refuse_q}  4
}
set ::spare_pitch 24
set ::spare_cover 20
set ::spare_margin_um 6
set ::spare_tile_cells 20

set ::spare_flop_clocks {}

source $::env(SLICE_SCRIPTS)/spare_areas.tcl
source $::env(SLICE_SCRIPTS)/spares.tcl
source $::env(SLICE_SCRIPTS)/scan_stitch.tcl
