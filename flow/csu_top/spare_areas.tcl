# =============================================================================
# spare_areas.tcl : top areas kept free of spares
# =============================================================================

# The monitor's corridor, beside its hole, which a hard blockage covers.
set die_box  [[ord::get_db_block] getDieArea]
set die_dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set corridor_half [expr {$::env(CORRIDOR_TRACKS) * 0.064 / 2.0}]
set ::spare_keepout [list \
  [expr {$::env(KEEPOUT_X) + $::env(KEEPOUT_SIDE) / 2.0}] [expr {$::env(CORRIDOR_Y) - $corridor_half}] \
  [expr {[$die_box xMax] / double($die_dbu)}] [expr {$::env(CORRIDOR_Y) + $corridor_half}]]
