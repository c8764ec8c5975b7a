# =============================================================================
# final_def.tcl : the top's hand-off DEF, with the keep-out's obstructions
# =============================================================================

# The flow's final report deletes every routing obstruction before it
# writes its DEF, which the GDS merge reads. The DEF that sign-off and chip
# integration read is written again here from the final database, so that
# it keeps the monitor keep-out's obstructions on M1 to M7 and the
# corridor's on M6 (floorplan.tcl).
read_db $::env(TOP_LAYOUT)/final.odb

set kept 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  incr kept
}
if {$kept == 0} {
  utl::error FLW 297 "no routing obstruction in $::env(TOP_LAYOUT)/final.odb"
}
write_def $::env(TOP_LAYOUT)/final.def
utl::info FLW 298 "$::env(TOP_LAYOUT)/final.def written with $kept routing obstructions"
