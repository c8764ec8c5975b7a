# =============================================================================
# spare_areas.tcl : slice areas kept free of spares
# =============================================================================

# The rows under the north pins hold the output buffers.
set core_box [[ord::get_db_block] getCoreArea]
set core_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::spare_keepout [list \
  [expr {[$core_box xMin] / double($core_dbu)}] [expr {[$core_box yMax] / double($core_dbu) - 1.08}] \
  [expr {[$core_box xMax] / double($core_dbu)}] [expr {[$core_box yMax] / double($core_dbu)}]]
